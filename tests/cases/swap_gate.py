#!/usr/bin/env python3
# Swap one gate of a netlist for another of the same pins
#
# Writes a broken copy of a gate-level netlist, for showing that the equivalence
# check fails on it. The n-th instance of the first cell becomes the second cell.

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--from-cell", default="sg13g2_nand2_1")
    parser.add_argument("--to-cell", default="sg13g2_nor2_1")
    parser.add_argument("--index", type=int, default=100)
    args = parser.parse_args()

    # Find the chosen instance
    pattern = re.compile(r"^(\s*)" + re.escape(args.from_cell) + r"(\s+)(\S+)", re.M)
    text = open(args.netlist).read()
    matches = list(pattern.finditer(text))
    if len(matches) <= args.index:
        sys.exit(f"only {len(matches)} instances of {args.from_cell}")
    match = matches[args.index]

    # Replace its cell
    start, end = match.span()
    swapped = match.group(1) + args.to_cell + match.group(2) + match.group(3)
    open(args.output, "w").write(text[:start] + swapped + text[end:])
    print(f"{match.group(3)}: {args.from_cell} -> {args.to_cell}")


if __name__ == "__main__":
    main()
