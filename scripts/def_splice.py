#!/usr/bin/env python3
# Splice routed nets into a DEF

import argparse
import sys


# Entries of a DEF's NETS section by net name, with the text before and after the section
def read_nets(path):
    with open(path) as file:
        lines = file.readlines()
    start = next((i for i, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None or end < start:
        sys.exit(f"def_splice: {path} has no NETS section")
    entries = {}
    order = []
    entry = None
    for line in lines[start + 1:end]:
        stripped = line.strip()
        if entry is None:
            if not stripped.startswith("- "):
                sys.exit(f"def_splice: cannot read line '{stripped[:60]}' of {path}")
            entry = [line]
        else:
            entry.append(line)
        if stripped.endswith(";"):
            name = entry[0].split()[1]
            entries[name] = entry
            order.append(name)
            entry = None
    if entry is not None:
        sys.exit(f"def_splice: the last net of {path} has no end")
    return lines, start, end, entries, order


# Connections of an entry: the pin pairs ahead of the first '+'
def connections(entry):
    text = " ".join(line.strip() for line in entry)
    head = text.split("+", 1)[0]
    return sorted(head.replace("(", " ( ").replace(")", " ) ").split()[2:])


def routed(entry):
    return any("ROUTED" in line for line in entry)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="DEF whose nets are replaced")
    parser.add_argument("--routed", required=True, help="DEF that holds the routed nets")
    parser.add_argument("--nets", required=True, help="file of the net names to take, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as file:
        names = [line.strip() for line in file if line.strip()]
    print(f"def_splice: {len(names)} nets to take from {args.routed}")
    lines, start, end, design, order = read_nets(args.design)
    _, _, _, routed_nets, _ = read_nets(args.routed)
    if sorted(design) != sorted(routed_nets):
        sys.exit(f"def_splice: {args.design} and {args.routed} hold different nets")

    taken = 0
    for name in names:
        if name not in design:
            sys.exit(f"def_splice: no net {name} in {args.design}")
        old = design[name]
        new = routed_nets[name]
        if connections(old) != connections(new):
            print(f"def_splice: net {name} takes its pins from {args.routed}")
        pins = connections(new).count("(")
        if pins > 1 and not routed(new):
            sys.exit(f"def_splice: net {name} has {pins} pins and no wiring in {args.routed}")
        design[name] = new
        taken += 1

    # Every other net must stand as it was in the design, with its pins
    for name in order:
        if name in names:
            continue
        if routed(routed_nets[name]):
            sys.exit(f"def_splice: {args.routed} routes net {name}, which is not to change")
        if connections(design[name]) != connections(routed_nets[name]):
            sys.exit(f"def_splice: net {name} connects other pins in {args.routed}, and is not to change")

    with open(args.out, "w") as file:
        file.writelines(lines[:start + 1])
        for name in order:
            file.writelines(design[name])
        file.writelines(lines[end:])
    print(f"def_splice: {taken} nets spliced into {args.out}")


if __name__ == "__main__":
    main()
