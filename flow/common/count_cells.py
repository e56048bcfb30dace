#!/usr/bin/env python3
"""Count the cells of a flat netlist by unit, from the instance path prefixes."""
import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--depth", type=int, default=1)
    args = parser.parse_args()

    counts = collections.Counter()
    flops = collections.Counter()
    in_top = False
    with open(args.netlist) as handle:
        for line in handle:
            if line.startswith("module "):
                in_top = line.split()[1].split("(")[0] == args.top
                continue
            if not in_top:
                continue
            match = CELL.match(line)
            if not match or match.group(1) in ("input", "output", "wire", "assign", "inout"):
                continue
            name = match.group(2).lstrip("\\")
            parts = name.split(".")
            unit = ".".join(parts[: args.depth]) if len(parts) > 1 else "(own)"
            counts[unit] += 1
            if re.match(r"^(S?DFF|SDF)", match.group(1)):
                flops[unit] += 1

    if not counts:
        sys.exit(f"count_cells: no cells of {args.top} in {args.netlist}")
    width = max(len(unit) for unit in counts)
    print(f"{'unit':<{width}}  {'cells':>7}  {'flops':>6}")
    for unit, count in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"{unit:<{width}}  {count:>7}  {flops[unit]:>6}")
    print(f"{'total':<{width}}  {sum(counts.values()):>7}  {sum(flops.values()):>6}")


if __name__ == "__main__":
    main()
