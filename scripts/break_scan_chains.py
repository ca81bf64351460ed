#!/usr/bin/env python3
"""Netlist copy with two scan chains broken."""

import argparse
import re
import sys
from collections import defaultdict

CELL = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|bufinv|clkinv|clkinvlp)_\d+$")


def read_cells(text):
    cells = {}
    readers = defaultdict(list)
    for match in CELL.finditer(text):
        name = match.group(2).strip()
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        cells[name] = {"master": match.group(1), "pins": pins, "span": match.span(3)}
        for pin in ("A", "SCD"):
            if pin in pins:
                readers[pins[pin]].append((name, pin))
    return cells, readers


# Scan inputs that a net reaches through buffers and inverters, with the parity of the inverters
def scan_readers(cells, readers, net, inverted=False):
    found = []
    for name, pin in readers.get(net, []):
        master = cells[name]["master"]
        # Antenna repair leaves inverters with no output net as loads on long nets
        if pin == "SCD":
            found.append((name, inverted))
        elif BUFFER.match(master) and "X" in cells[name]["pins"]:
            found += scan_readers(cells, readers, cells[name]["pins"]["X"], inverted)
        elif INVERTER.match(master) and "Y" in cells[name]["pins"]:
            found += scan_readers(cells, readers, cells[name]["pins"]["Y"], not inverted)
    return found


def trace_chain(cells, readers, chain):
    order = []
    net = f"scan_in[{chain}]"
    while True:
        found = scan_readers(cells, readers, net)
        if not found:
            return order
        if len(found) != 1:
            sys.exit(f"scan break: net {net} reaches {len(found)} scan inputs")
        name, inverted = found[0]
        if inverted:
            sys.exit(f"scan break: the scan input of {name} is inverted")
        if name in order:
            sys.exit(f"scan break: chain {chain} loops at {name}")
        order.append(name)
        net = cells[name]["pins"]["Q"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--expect", help="file that receives the numbers of the broken chains")
    args = parser.parse_args()

    with open(args.netlist) as file:
        text = file.read()
    cells, readers = read_cells(text)
    flops = sum(1 for cell in cells.values() if "SCD" in cell["pins"])
    print(f"scan break: {flops} scan flops in {args.netlist}")

    # Trace every chain from its scan input
    chains = [trace_chain(cells, readers, chain) for chain in range(args.chains)]
    for chain, order in enumerate(chains):
        print(f"scan break: chain {chain} traced through {len(order)} flops")
    if min(len(order) for order in chains) < 8:
        sys.exit("scan break: a chain is too short to break")

    # Bypass a flop of the shortest chain, so that it comes out one shorter still
    skipped = min(range(args.chains), key=lambda chain: len(chains[chain]))
    order = chains[skipped]
    middle = len(order) // 2
    edits = [(order[middle], cells[order[middle - 1]]["pins"]["SCD"])]
    print(f"scan break: chain {skipped} bypasses {order[middle - 1]}")

    # Feed the scan input of a flop in another chain from its own data input
    cut = max(chain for chain in range(args.chains) if chain != skipped)
    order = chains[cut]
    middle = len(order) // 2
    edits.append((order[middle], cells[order[middle]]["pins"]["D"]))
    print(f"scan break: chain {cut} feeds the scan input of {order[middle]} from its data input")

    # Rewrite the scan input pins from the end of the file back, so that earlier offsets hold.
    # The space after the net ends an escaped name.
    for name, net in sorted(edits, key=lambda edit: -cells[edit[0]]["span"][0]):
        start, end = cells[name]["span"]
        pins = text[start:end]
        scd = re.search(r"\.SCD\(\s*(\\\S+ |[^()\s]+)\s*\)", pins)
        pins = pins[:scd.start()] + f".SCD({net} )" + pins[scd.end():]
        text = text[:start] + pins + text[end:]

    with open(args.output, "w") as file:
        file.write(text)
    if args.expect:
        with open(args.expect, "w") as file:
            file.write(" ".join(str(chain) for chain in sorted([skipped, cut])) + "\n")
    print(f"scan break: wrote {args.output}")


if __name__ == "__main__":
    main()
