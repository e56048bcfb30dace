#!/usr/bin/env python3
"""Cells that each layout stage adds or removes, by cause, from the stages' DEFs."""

import argparse
import collections
import re
import sys

# Cause of a new cell, from the name that the stage gives it
CAUSES = [
    ("fill and taps", lambda name, master: master.startswith(("FILLER", "TAPCELL", "DECAP"))),
    ("clock trunk, taps and pads", lambda name, master: name.startswith(("clock_trunk", "clock_tap", "clock_pad", "clock_delay"))),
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


# Cells that a scan link's delay may pass through
REPEATER = re.compile(r"^(BUF|HB)")


def sections(path):
    text = open(path).read()
    found = {}
    for name in ("COMPONENTS", "NETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            sys.exit(f"cell_growth: no {name} in {path}")
        found[name] = match.group(1)
    return found


def read_components(text, path):
    found = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", text, re.M)
    if not found:
        sys.exit(f"cell_growth: no cells read from {path}")
    return {name.replace("\\", ""): master for name, master in found}


def read_nets(text, path):
    """Pins of each net, and the net on each pin."""
    on_pin = {}
    pins_of = {}
    for entry in text.split(";"):
        if not entry.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            sys.exit(f"cell_growth: unreadable net in {path}: {entry.strip()[:80]}")
        net, rest = match.groups()
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0])]
        pins_of[net] = pins
        for pin in pins:
            on_pin[pin] = net
    return on_pin, pins_of


def scan_link_holds(cells, nets, path):
    """Hold cells whose output reaches, through buffers and hold cells only,
    nothing but SI pins."""
    on_pin, pins_of = nets

    def reaches_scan_only(inst, seen):
        net = on_pin.get((inst, "Y"))
        if net is None:
            sys.exit(f"cell_growth: {inst} drives no net in {path}")
        loads = [pin for pin in pins_of[net] if pin != (inst, "Y")]
        if not loads:
            return False
        for load, pin in loads:
            if pin == "SI":
                continue
            if load == "PIN" or pin != "A" or load in seen or not REPEATER.match(cells.get(load, "")):
                return False
            seen.add(load)
            if not reaches_scan_only(load, seen):
                return False
        return True

    return {name for name, master in cells.items()
            if "hold buffers" in cause(name, master) and reaches_scan_only(name, {name})}


def components(path):
    """Cells by name, and the names of the hold cells on scan links."""
    found = sections(path)
    cells = read_components(found["COMPONENTS"], path)
    return cells, scan_link_holds(cells, read_nets(found["NETS"], path), path)


# A functional ECO names its cells with this prefix, the repair's cells
# before their own names.
ECO_PREFIX = "eco12_"


def cause(name, master, scan_holds=frozenset()):
    leaf = name.split(".")[-1]
    if leaf.startswith(ECO_PREFIX):
        rest = leaf[len(ECO_PREFIX):]
        for label, test in CAUSES:
            if test(rest, master):
                if label == "hold buffers":
                    label = "hold buffers on scan links" if name in scan_holds else "hold buffers, other"
                return f"ECO {label}"
        return "ECO patch and its isolation buffers"
    for label, test in CAUSES:
        if test(leaf, master):
            if label == "hold buffers":
                return "hold buffers on scan links" if name in scan_holds else "hold buffers, other"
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

    previous, previous_holds = components(args.defs[0])
    first = previous
    print(f"{names[0]}: {sum(1 for m in previous.values() if cause('', m) != 'fill and taps')} cells without fill and taps")
    for path, label in zip(args.defs[1:], names[1:]):
        current, holds = components(path)
        added = collections.Counter(cause(name, master, holds) for name, master in current.items()
                                    if name not in previous)
        removed = collections.Counter(cause(name, master, previous_holds) for name, master in previous.items()
                                      if name not in current)
        without = sum(1 for m in current.values() if cause("", m) != "fill and taps")
        print(f"{label}: {without} cells without fill and taps")
        for key in sorted(set(added) | set(removed), key=lambda k: -added[k]):
            print(f"  {key:48s} +{added[key]:<7d} -{removed[key]}")
        previous, previous_holds = current, holds

    # What stands in the last DEF that the first did not have
    last = previous
    standing = collections.Counter(cause(name, master, previous_holds) for name, master in last.items()
                                   if name not in first)
    gone = sum(1 for name, master in first.items() if name not in last and cause("", master) != "fill and taps")
    print(f"standing in {names[-1]} and not in {names[0]}:")
    for key, count in standing.most_common():
        print(f"  {key:48s} {count}")
    print(f"  {'cells of ' + names[0] + ' since removed':48s} -{gone}")


if __name__ == "__main__":
    main()
