#!/usr/bin/env python3
"""Hold buffers of two tops counted by the units that their paths join."""

import argparse
import collections
import re
import sys


def unit(name):
    """The unit of a path's start or end, by its instance or port name."""
    match = re.match(r"g_(spine|tile)\[(\d+)\]", name)
    if match:
        return ("stage_" if match.group(1) == "spine" else "tile_") + match.group(2)
    if name.startswith(("u_collector", "u_feeder")):
        return "corner"
    if name.startswith("u_stager"):
        return "sram" if ".u_macro" in name else "corner"
    if name.startswith("u_stream_in"):
        return "fifo" if ".u_macro" in name else "stream"
    if re.fullmatch(r"[a-z_]+(\[\d+\])?", name):
        return "port"
    return None


def kind(start, end):
    if start.startswith("stage") and end.startswith("stage"):
        return "stage to stage" if start != end else "within a stage"
    if {start[:5], end[:5]} == {"stage", "tile_"}:
        return "stage and its tile"
    if "port" in (start, end):
        other = end if start == "port" else start
        return "port and " + ("stream" if other in ("stream", "fifo") else other.rstrip("0123456789").rstrip("_"))
    if {start, end} == {"corner"}:
        return "within the corner"
    if {start, end} == {"corner", "sram"}:
        return "corner and SRAM"
    if "corner" in (start, end) and (start.startswith("stage") or end.startswith("stage")):
        return "corner and stage"
    if {start, end} <= {"stream", "fifo"}:
        return "stream unit and FIFO"
    return f"{start} to {end}"


def read(path):
    kinds = collections.Counter()
    pairs = collections.Counter()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"hold_kinds: {path}:{number}: unreadable line")
            _, start, end, _ = fields
            if start == "-":
                kinds["no timed path"] += 1
                continue
            units = (unit(start), unit(end))
            if None in units:
                sys.exit(f"hold_kinds: {path}:{number}: no unit for {start if units[0] is None else end}")
            kinds[kind(*units)] += 1
            if units[0].startswith("stage") or units[1].startswith("stage"):
                pairs[units] += 1
    if not kinds:
        sys.exit(f"hold_kinds: no hold buffers in {path}")
    return kinds, pairs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("traces", nargs=2, help="hold_paths.txt of each top")
    parser.add_argument("--names", nargs=2, required=True)
    args = parser.parse_args()
    (kinds_a, pairs_a), (kinds_b, pairs_b) = (read(path) for path in args.traces)
    width = max(len(name) for name in args.names) + 2
    print(f"{'kind of path':30s}{args.names[0]:>{width}}{args.names[1]:>{width}}")
    for name in sorted(set(kinds_a) | set(kinds_b), key=lambda name: -(kinds_a[name] + kinds_b[name])):
        print(f"{name:30s}{kinds_a[name]:>{width}}{kinds_b[name]:>{width}}")
    print(f"{'all':30s}{sum(kinds_a.values()):>{width}}{sum(kinds_b.values()):>{width}}")
    print()
    print(f"{'launch to capture, stages':30s}{args.names[0]:>{width}}{args.names[1]:>{width}}")
    for pair in sorted(set(pairs_a) | set(pairs_b), key=lambda pair: -(pairs_a[pair] + pairs_b[pair]))[:16]:
        print(f"{pair[0] + ' to ' + pair[1]:30s}{pairs_a[pair]:>{width}}{pairs_b[pair]:>{width}}")


if __name__ == "__main__":
    main()
