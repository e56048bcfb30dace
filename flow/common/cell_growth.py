#!/usr/bin/env python3
"""Cells that each layout stage adds or removes, by cause, from the stages' DEFs."""

import argparse
import collections
import re
import sys

# Cause of a new cell, from the name that the stage gives it
CAUSES = [
    ("fill and taps", lambda name, master: master.startswith(("FILLER", "TAPCELL", "DECAP"))),
    ("clock trunk, taps and pads", lambda name, master: name.startswith(("clock_trunk", "clock_tap", "clock_pad"))),
    ("SRAM clock buffers", lambda name, master: name.startswith("sram_clkbuf")),
    ("tile clock trim", lambda name, master: name.startswith("tile_clock_trim")),
    ("clock tree", lambda name, master: name.startswith("clkbuf") or name.startswith("clkload")),
    ("hold buffers", lambda name, master: name.startswith("hold")),
    ("port buffers", lambda name, master: name.startswith(("input", "output"))),
    ("ties", lambda name, master: master.startswith("TIE")),
    ("design repair (slew, load, wire length, fanout)",
     lambda name, master: name.startswith(("load_slew", "load", "max_", "max", "split", "wire"))),
    ("setup repair and placer buffering", lambda name, master: name.startswith("rebuffer")),
    ("rebuilt logic", lambda name, master: name.startswith("remap")),
]


def components(path):
    text = open(path).read()
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS")
    if start < 0 or end < 0:
        sys.exit(f"cell_growth: no COMPONENTS in {path}")
    found = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", text[start:end], re.M)
    if not found:
        sys.exit(f"cell_growth: no cells read from {path}")
    return {name.replace("\\", ""): master for name, master in found}


def cause(name, master):
    leaf = name.split(".")[-1]
    for label, test in CAUSES:
        if test(leaf, master):
            return label
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", help="DEFs of successive stages, first the reference")
    parser.add_argument("--names", nargs="+", help="a name for each DEF")
    args = parser.parse_args()
    names = args.names or args.defs
    if len(names) != len(args.defs):
        sys.exit("cell_growth: one name for each DEF")

    previous = components(args.defs[0])
    first = previous
    print(f"{names[0]}: {sum(1 for m in previous.values() if cause('', m) != 'fill and taps')} cells without fill and taps")
    totals = collections.Counter()
    for path, label in zip(args.defs[1:], names[1:]):
        current = components(path)
        added = collections.Counter(cause(name, master) for name, master in current.items() if name not in previous)
        removed = collections.Counter(cause(name, master) for name, master in previous.items() if name not in current)
        without = sum(1 for m in current.values() if cause("", m) != "fill and taps")
        print(f"{label}: {without} cells without fill and taps")
        for key in sorted(set(added) | set(removed), key=lambda k: -added[k]):
            print(f"  {key:48s} +{added[key]:<7d} -{removed[key]}")
            totals[key] += added[key] - removed[key]
        previous = current

    # What stands in the last DEF that the first did not have
    last = previous
    standing = collections.Counter(cause(name, master) for name, master in last.items() if name not in first)
    gone = sum(1 for name, master in first.items() if name not in last and cause("", master) != "fill and taps")
    print(f"standing in {names[-1]} and not in {names[0]}:")
    for key, count in standing.most_common():
        print(f"  {key:48s} {count}")
    print(f"  {'cells of ' + names[0] + ' since removed':48s} -{gone}")


if __name__ == "__main__":
    main()
