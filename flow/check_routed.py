#!/usr/bin/env python3
"""Hold a routed level's items to zero faults, or to the rows of signoff/pending."""
import argparse
import fnmatch
import re
import sys

DESIGNS = {"tile": "kab_tile", "top": "kamsack_abe"}
CORNERS = ("slow", "fast")

# Each class of items, its keys, and what a key counts. A "fault" key must be
# zero, a "done" key must be 1, a "slack" key must not be negative, and a
# "count" key only says how much was looked at. A row of signoff/pending
# whose key is route_CLASS_LEVEL lets the class fail only within the figures
# that the row states (see read_figures). Where extraction was refused, the
# slack comes from placement estimates.
CLASSES = {
    "sdc": {"warnings": "fault"},
    "unconstrained": {
        "unconstrained_endpoints": "fault",
        "no_clock": "fault",
        "no_input_delay": "fault",
        "no_output_delay": "fault",
        "multiple_clock": "fault",
        "loops": "fault",
        "generated_clocks": "fault",
    },
    "macros": {"checked": "count", "not_fixed": "fault", "outside_die": "fault", "off_grid": "fault",
               "overlaps": "fault"},
    "supply": {"checked": "count", "unconnected": "fault", "wrong_net": "fault", "unwired_nets": "fault",
               "macro_pins_unreached": "fault"},
    "unrouted": {"checked": "count", "no_wire": "fault", "pins_not_reached": "fault"},
    "drc": {"violations": "fault"},
    "parasitics": {"extracted": "done"},
    "setup": {f"{corner}_{figure}_ns": "slack" for corner in CORNERS for figure in ("slack", "tns")},
    "hold": {f"{corner}_{figure}_ns": "slack" for corner in CORNERS for figure in ("slack", "tns")},
}

# These say whether the measurement itself worked, so no pending row covers
# them. A level with no supply pins or no nets was not read.
REQUIRED = {
    ("design", "name"): None,
    ("supply", "checked"): lambda value: value > 0,
    ("unrouted", "checked"): lambda value: value > 0,
}

NUMBER = re.compile(r"^-?\d+(\.\d+)?$")

# The router's markers come as detail lines "COUNT TYPE PLACE", one for
# each type and place, and must add up to the class's total.
PLACES = ("at notch pins", "at port pins", "away from the pins")
MARKER = re.compile(r"^(\d+) (\S.*?) (" + "|".join(PLACES) + r")$")

# A row's figures lead its reason: "covers FIGURE, FIGURE and FIGURE;"
# where a figure is "VALUE NAME", NAME being a key of the row's class or,
# for the router's markers, "TYPE PLACE" as in the report.
COVERS = re.compile(r"^covers (.+?);")
FIGURE_SEPARATOR = re.compile(r",\s*(?:and\s+)?|\s+and\s+(?=-?\d)")
FIGURE = re.compile(r"^(-?\d+(?:\.\d+)?) (\S.*)$")


class Unreadable(Exception):
    pass


def read_report(path, design):
    """The items as {(class, key): value} and the detail lines of each class.

    Each line is "CLASS KEY VALUE" or "detail CLASS TEXT", and a line that
    starts with # is a comment.
    """
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not lines:
        raise Unreadable(f"{path}: empty")

    items = {}
    details = {}
    known_classes = set(CLASSES) | {name for name, _ in REQUIRED}
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) >= 3 and fields[0] == "detail" and fields[1] in known_classes:
            details.setdefault(fields[1], []).append(line.split(None, 2)[2])
            continue
        if len(fields) != 3:
            raise Unreadable(f"{where}: cannot read '{line}'")
        name, key, value = fields
        if (name, key) == ("design", "name"):
            if value != design:
                raise Unreadable(f"{where}: the report is of {value}, not {design}")
        elif not (name in CLASSES and key in CLASSES[name] or (name, key) in REQUIRED):
            raise Unreadable(f"{where}: unknown item '{name} {key}'")
        elif not NUMBER.match(value):
            raise Unreadable(f"{where}: '{value}' is not a number")
        else:
            value = float(value) if "." in value else int(value)
        if (name, key) in items:
            raise Unreadable(f"{where}: '{name} {key}' given twice")
        items[(name, key)] = value

    if ("design", "name") not in items:
        raise Unreadable(f"{path}: no item design name")
    return items, details


def read_markers(details, items, path):
    """The router's markers as {"TYPE PLACE": count}, checked against the total."""
    markers = {}
    for text in details.get("drc", []):
        match = MARKER.match(text)
        if not match:
            raise Unreadable(f"{path}: cannot read the marker line 'detail drc {text}'")
        count, kind, place = match.groups()
        name = f"{kind} {place}"
        if name in markers:
            raise Unreadable(f"{path}: markers '{name}' given twice")
        markers[name] = int(count)
    total = items.get(("drc", "violations"))
    if total is not None and sum(markers.values()) != total:
        raise Unreadable(f"{path}: the marker lines add up to {sum(markers.values())}, not to drc violations {total}")
    return markers


def read_pending(path):
    """The rows of signoff/pending as (key, reason), with # for comments."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    rows = []
    for line in lines:
        if line.strip() and not line.lstrip().startswith("#"):
            fields = line.split(None, 1)
            rows.append((fields[0], fields[1].strip() if len(fields) > 1 else ""))
    return rows


def read_figures(name, row, reason, path):
    """The figures that a route row covers, as {NAME: value}, or None if it states none."""
    match = COVERS.match(reason)
    if not match:
        return None
    figures = {}
    for text in FIGURE_SEPARATOR.split(match.group(1)):
        figure = FIGURE.match(text.strip())
        if not figure:
            raise Unreadable(f"{path}: row {row}: cannot read the figure '{text.strip()}'")
        value, item = figure.groups()
        if name == "drc" and item != "violations":
            marker = MARKER.match(f"0 {item}")
            if not marker or "." in value or value.startswith("-"):
                raise Unreadable(f"{path}: row {row}: '{text.strip()}' is not a count of markers of a type and place")
        elif item not in CLASSES[name] or CLASSES[name][item] == "count":
            raise Unreadable(f"{path}: row {row}: '{item}' is not an item of the class {name}")
        if item in figures:
            raise Unreadable(f"{path}: row {row}: '{item}' given twice")
        figures[item] = float(value) if "." in value else int(value)
    return figures


def beyond(kind, value, figure):
    """Whether a failing item goes beyond the figure that a row covers."""
    if kind == "slack":
        return value < figure
    if kind == "done":
        return value != figure
    return value > figure


def judge(items):
    """The failing items of each class, as text."""
    failures = {}
    for (name, key), value in items.items():
        kind = CLASSES.get(name, {}).get(key)
        if kind == "fault" and value != 0 or kind == "done" and value != 1 or kind == "slack" and value < 0:
            failures.setdefault(name, []).append(f"{name} {key} {value}")
    return failures


def print_failures(name, failures, details):
    for text in failures.get(name, []):
        print(f"    {text}")
    for text in details.get(name, []):
        print(f"    {text}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--level", required=True, choices=sorted(DESIGNS))
    args = parser.parse_args()

    try:
        items, details = read_report(args.report, DESIGNS[args.level])
        markers = read_markers(details, items, args.report)
        pending = read_pending(args.pending)
    except Unreadable as error:
        print(f"route gate: could not read {error}")
        return 1

    # Every item must be there, and the measurement must have worked. What
    # was measured is still judged and printed below.
    problems = []
    wanted = [(name, key) for name, keys in CLASSES.items() for key in keys]
    missing = [f"{name} {key}" for name, key in wanted if (name, key) not in items]
    if missing:
        problems.append(f"{args.report}: no item {', '.join(missing)}")
    unread = [(name, key) for (name, key), test in REQUIRED.items()
              if test and (name, key) in items and not test(items[(name, key)])]
    problems.extend(f"{args.report}: {name} {key} is {items[(name, key)]}" for name, key in unread)

    failures = judge(items)
    failed = 0
    listed = []
    estimated = items.get(("parasitics", "extracted")) == 0
    for name, keys in CLASSES.items():
        key = f"route_{name}_{args.level}"
        if estimated and name in ("setup", "hold"):
            print(f"route gate: {name} slack below is on placement estimates, since extraction was refused")
        rows = [(row, reason) for row, reason in pending if fnmatch.fnmatchcase(key, row)]
        if any((name, item) not in items for item in keys):
            print(f"route gate: {name} not measured")
            continue
        if name not in failures:
            print(f"route gate: {name} clean")
            for row, _ in rows:
                print(f"route gate: note: nothing fails under the row {row} of {args.pending}")
            continue
        if not rows:
            failed += 1
            print(f"route gate: {name} failed; a row {key} in {args.pending} would list it")
            print_failures(name, failures, details)
            continue

        # The row covers the class only up to its figures. Each failing
        # item, and for the router each type and place of marker, needs a
        # figure that it stays within.
        row, reason = rows[0]
        try:
            figures = read_figures(name, row, reason, args.pending)
        except Unreadable as error:
            problems.append(str(error))
            print_failures(name, failures, details)
            continue
        if figures is None:
            failed += 1
            print(f"route gate: {name} failed; the row {row} of {args.pending} states no figure "
                  f"('covers VALUE NAME, ...;'), so it lists nothing")
            print_failures(name, failures, details)
            continue
        measured = {item: (CLASSES[name][item], items[(name, item)]) for item in keys
                    if (name, item) in items and CLASSES[name][item] != "count"}
        if name == "drc":
            measured.pop("violations")
            if "violations" in figures:
                measured["violations"] = ("fault", items[("drc", "violations")])
            measured.update({marker: ("fault", count) for marker, count in markers.items()})
        over = []
        for item, (kind, value) in measured.items():
            failing = kind == "fault" and value != 0 or kind == "done" and value != 1 or kind == "slack" and value < 0
            if not failing:
                continue
            if item not in figures:
                over.append(f"{value} {item}, which the row does not cover")
            elif beyond(kind, value, figures[item]):
                over.append(f"{value} {item}, beyond the row's {figures[item]}")
        for item, figure in figures.items():
            value = measured.get(item, (None, 0))[1]
            if value != figure:
                print(f"route gate: note: the row {row} covers {figure} {item}, and {value} was measured")
        if over:
            failed += 1
            print(f"route gate: {name} failed beyond the row {row} of {args.pending}:")
            for text in over:
                print(f"    {text}")
        else:
            listed.append(key)
            print(f"route gate: {name} failed within the row {row} of {args.pending}")
        print_failures(name, failures, details)

    if problems:
        print(f"route gate: could not read {'; '.join(problems)}")
        return 1
    if failed:
        print(f"route gate: {failed} failed")
        return 1
    note = f", {len(listed)} listed as pending" if listed else ""
    print(f"route gate: {args.level} passed{note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
