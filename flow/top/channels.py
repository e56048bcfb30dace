#!/usr/bin/env python3
"""Global-route overflow of the top, summed by channel of the floorplan."""
import argparse
import json
import os
import re
import sys

ENTRY = re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s+"
                   r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
TOTAL = re.compile(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s*\d+ /\s*(\d+)", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--outline", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True)
    args = parser.parse_args()

    with open(args.outline) as handle:
        channels = json.load(handle)["channels"]
    with open(args.log) as handle:
        totals = TOTAL.findall(handle.read())
    if not totals:
        sys.exit(f"channels: {args.log} has no final congestion table")
    total = int(totals[-1])

    entries = []
    if os.path.exists(args.report):
        with open(args.report) as handle:
            text = handle.read()
        entries = ENTRY.findall(text)
        if text.count("violation type:") != len(entries):
            sys.exit(f"channels: {args.report} has entries that this script cannot read")
    elif total:
        sys.exit(f"channels: {total} tracks overflow but {args.report} is missing")

    overflow = {name: 0 for name in channels}
    overflow["elsewhere"] = 0
    for entry in entries:
        x = (float(entry[3]) + float(entry[5])) / 2
        y = (float(entry[4]) + float(entry[6])) / 2
        for name, channel in channels.items():
            x0, y0, x1, y1 = channel["box"]
            if x0 <= x <= x1 and y0 <= y <= y1:
                overflow[name] += int(entry[2])
                break
        else:
            overflow["elsewhere"] += int(entry[2])

    print(f"{'channel':<10} {'wires':>6} {'overflow':>9}")
    for name, count in overflow.items():
        wires = channels[name]["wires"] if name in channels else ""
        print(f"{name:<10} {wires:>6} {count:>9}")
    print(f"{'total':<10} {'':>6} {total:>9}")


if __name__ == "__main__":
    main()
