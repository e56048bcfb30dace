#!/usr/bin/env python3
"""Check that the chain lengths of a scan run add up to every scan flop of the netlists."""

import argparse
import os
import re
import sys

MODULE = re.compile(r"^module\s+(\S+)\s*\((.*?)^endmodule", re.MULTILINE | re.DOTALL)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.MULTILINE)
CHAIN_LINE = re.compile(r"^chain (\d+): (\d+) flops$")
SCAN_OUT = re.compile(r"^\s*output\s+\[(\d+):0\]\s+scan_out\s*;", re.MULTILINE)
PLAIN_STORAGE = re.compile(r"^(DFF|DHL|DLL)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def flop_count(netlists, top, scan_cell):
    """The top's scan flops, counted through every module that the netlists define, and its chains."""
    modules = {}
    for path in netlists:
        if not os.path.isfile(path):
            raise SystemExit(f"chain_total: no netlist {path}")
        with open(path) as netlist:
            for match in MODULE.finditer(netlist.read()):
                modules[match.group(1)] = match.group(2)
    if top not in modules:
        raise SystemExit(f"chain_total: no module {top} in {' '.join(netlists)}")

    totals = {}

    def count(name):
        if name not in totals:
            total = 0
            for cell, instance in INSTANCE.findall(modules[name]):
                if cell in KEYWORDS:
                    continue
                if cell in modules:
                    total += count(cell)
                elif scan_cell.match(cell):
                    total += 1
                elif PLAIN_STORAGE.match(cell):
                    raise SystemExit(f"chain_total: {cell} {instance} in {name} is on no chain")
            totals[name] = total
        return totals[name]

    port = SCAN_OUT.search(modules[top])
    if port is None:
        raise SystemExit(f"chain_total: {top} has no scan_out port")
    return count(top), int(port.group(1)) + 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--scan-cell", default=r"^SDF")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    lengths = {}
    if not os.path.isfile(args.log):
        print(f"chain_total: no run log {args.log}", file=sys.stderr)
        return 1
    with open(args.log) as log:
        for line in log:
            match = CHAIN_LINE.match(line.strip())
            if match:
                lengths[int(match.group(1))] = int(match.group(2))

    flops, chains = flop_count(args.netlists, args.top, re.compile(args.scan_cell))
    missing = [chain for chain in range(chains) if chain not in lengths]
    if missing or len(lengths) != chains:
        print(f"chain_total: FAIL, {args.log} gives {len(lengths)} lengths for {chains} chains", file=sys.stderr)
        return 1
    total = sum(lengths.values())
    if total != flops:
        print(f"chain_total: FAIL, the chains hold {total} flops and {args.top} has {flops}", file=sys.stderr)
        return 1
    print(f"chain_total: {chains} chains hold all {flops} scan flops of {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
