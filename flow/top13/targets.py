#!/usr/bin/env python3
"""Release 1.3's own targets against release 1.2's figures.

Every figure must be read; one that is missing fails the check.
"""
import argparse
import re
import sys


def read(path, pattern, label):
    with open(path) as handle:
        text = handle.read()
    match = re.search(pattern, text, re.M)
    if not match:
        sys.exit(f"targets: no {label} in {path}")
    return float(match.group(1))


def standing(path, cause):
    with open(path) as handle:
        text = handle.read()
    if "standing in" not in text:
        sys.exit(f"targets: no standing cells in {path}")
    part = text.split("standing in", 1)[1]
    match = re.search(rf"^\s+{re.escape(cause)}\s+(\d+)$", part, re.M)
    return int(match.group(1)) if match else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--leakage", required=True)
    parser.add_argument("--leakage-max", type=float, required=True)
    parser.add_argument("--clock-cells", nargs=2, required=True, help="release 1.2's and 1.3's counts")
    parser.add_argument("--growth", nargs=2, required=True, help="release 1.2's and 1.3's cells by cause")
    args = parser.parse_args()

    results = []
    leakage = read(args.leakage, r"^own leakage SS ([0-9.]+) uW", "leakage at SS")
    typical = read(args.leakage, r"^own leakage TT ([0-9.]+) uW", "leakage at TT")
    results.append((leakage <= args.leakage_max,
                    f"own leakage {leakage:.1f} uW at SS ({typical:.1f} at TT), at most {args.leakage_max}"))

    counts = []
    for path in args.clock_cells:
        total = read(path, r"^total (\d+) cells", "clock cell total")
        gates = 0
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 6 and fields[1] == "clock" and fields[2] == "gate":
                    gates += int(fields[-2])
        counts.append(int(total) - gates)
    results.append((counts[1] < counts[0], f"clock buffers {counts[1]} against release 1.2's {counts[0]}"))

    for cause in ["hold buffers, other", "hold buffers on scan links"]:
        before = standing(args.growth[0], cause) + standing(args.growth[0], "ECO " + cause)
        after = standing(args.growth[1], cause)
        if before == 0:
            sys.exit(f"targets: no {cause} in {args.growth[0]}")
        results.append((after < before, f"{cause}: {after} against release 1.2's {before}"))

    failed = 0
    for passed, text in results:
        print(("PASS  " if passed else "FAIL  ") + text)
        failed += not passed
    print(f"targets: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
