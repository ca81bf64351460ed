#!/usr/bin/env python3
"""Scan chain lengths of a netlist, traced from each scan input."""

import argparse

from break_scan_chains import read_cells, trace_chain


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chains", type=int, default=8)
    args = parser.parse_args()

    with open(args.netlist) as file:
        cells, readers = read_cells(file.read())
    flops = sum(1 for cell in cells.values() if "SCD" in cell["pins"])
    lengths = [len(trace_chain(cells, readers, chain)) for chain in range(args.chains)]
    print(f"scan lengths: {flops} scan flops in {args.netlist}, chains of {', '.join(map(str, lengths))}")
    with open(args.output, "w") as file:
        file.write(",".join(map(str, lengths)) + "\n")
    print(f"scan lengths: wrote {args.output}")


if __name__ == "__main__":
    main()
