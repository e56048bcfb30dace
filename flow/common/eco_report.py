#!/usr/bin/env python3
"""Cells added, removed, resized and moved and nets routed again by an ECO, from the two DEFs."""
import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
SKIPPED = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def sections(path):
    with open(path) as handle:
        text = handle.read()
    parts = {}
    for name in ("COMPONENTS", "NETS"):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            sys.exit(f"eco_report: {path} has no {name} section")
        parts[name] = match.group(1)
    return parts


def components(text):
    cells = {}
    for statement in text.split(";\n"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        words = statement.split()
        name, master = words[1], words[2]
        place = PLACEMENT.search(statement)
        cells[name] = (master, place.groups() if place else None)
    return cells


def nets(text):
    routing = {}
    for statement in re.split(r";\s*\n", text):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement.split()[1]
        wiring = statement.find("+ ROUTED")
        routing[name] = statement[wiring:] if wiring >= 0 else ""
    return routing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = sections(args.start)
    final = sections(args.final)
    before = {name: cell for name, cell in components(start["COMPONENTS"]).items() if not SKIPPED.match(cell[0])}
    after = {name: cell for name, cell in components(final["COMPONENTS"]).items() if not SKIPPED.match(cell[0])}
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    common = set(before) & set(after)
    resized = sorted(name for name in common if before[name][0] != after[name][0])
    moved = sorted(name for name in common if before[name][1] != after[name][1])

    nets_before = nets(start["NETS"])
    nets_after = nets(final["NETS"])
    rerouted = sorted(name for name in nets_after if nets_before.get(name) != nets_after[name])
    nets_added = [name for name in rerouted if name not in nets_before]

    with open(args.out, "w") as handle:
        handle.write(f"cells added {len(added)}\n")
        handle.write(f"cells removed {len(removed)}\n")
        handle.write(f"cells resized {len(resized)}\n")
        handle.write(f"cells moved {len(moved)}\n")
        handle.write(f"nets routed again {len(rerouted)} ({len(nets_added)} of them new)\n")
        handle.write("taps, fill and decaps are left out of the cell counts\n")
        for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
            for name in names:
                handle.write(f"{label} {name} {(after.get(name) or before.get(name))[0]}\n")
    print("".join(open(args.out).readlines()[:6]), end="")


if __name__ == "__main__":
    main()
