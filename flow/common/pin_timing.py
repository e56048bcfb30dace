#!/usr/bin/env python3
"""Timing seen at a block's pins, read from its Liberty timing views."""
import argparse
import bisect
import re
import sys


class Unreadable(Exception):
    pass


# Liberty reader

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text, path):
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Unreadable(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        token = match.group(0)
        if token.strip() and token != "\\\n" and not token.startswith("/*"):
            yield token, line
        line += token.count("\n")
        position = match.end()


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: {error}")
    stream = list(tokens(text, path))
    stream.append(("", stream[-1][1] if stream else 1))
    index = 0

    def expect(wanted):
        nonlocal index
        token, line = stream[index]
        if token != wanted:
            raise Unreadable(f"{path}:{line}: expected '{wanted}', found '{token or 'end of file'}'")
        index += 1

    def arguments():
        nonlocal index
        expect("(")
        values = []
        while stream[index][0] not in (")", ""):
            if stream[index][0] != ",":
                values.append(unquote(stream[index][0]))
            index += 1
        expect(")")
        return values

    def body(group):
        nonlocal index
        while True:
            token, line = stream[index]
            if token == "}":
                index += 1
                return
            if token in ("", "(", ")", "{", ":", ";", ","):
                raise Unreadable(f"{path}:{line}: unexpected '{token or 'end of file'}' in {group.kind} at line {group.line}")
            index += 1
            following = stream[index][0]
            if following == ":":
                index += 1
                value = []
                while stream[index][0] not in (";", "}", ""):
                    value.append(unquote(stream[index][0]))
                    index += 1
                if not value:
                    raise Unreadable(f"{path}:{line}: attribute {token} has no value")
                if stream[index][0] == ";":
                    index += 1
                group.attributes[token] = " ".join(value)
            elif following == "(":
                values = arguments()
                if stream[index][0] == "{":
                    index += 1
                    child = Group(token, values, line)
                    body(child)
                    group.groups.append(child)
                else:
                    expect(";")
                    group.complex.setdefault(token, []).append(values)
            else:
                raise Unreadable(f"{path}:{line}: '{token}' is followed by '{following}'")

    token, line = stream[0]
    if token != "library":
        raise Unreadable(f"{path}:{line}: the file does not start with a library group")
    index = 1
    values = arguments()
    expect("{")
    library = Group("library", values, line)
    body(library)
    if stream[index][0]:
        raise Unreadable(f"{path}:{stream[index][1]}: text after the library group")
    return library


# Units and tables

def time_scale_ps(library):
    unit = library.attributes.get("time_unit", "1ns")
    scales = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}
    if unit not in scales:
        raise Unreadable(f"time_unit {unit} is not known")
    return scales[unit]


def capacitance_scale_ff(library):
    unit = library.complex.get("capacitive_load_unit")
    if not unit:
        raise Unreadable("the library has no capacitive_load_unit")
    value, name = unit[0]
    scales = {"ff": 1.0, "pf": 1000.0}
    if name.lower() not in scales:
        raise Unreadable(f"capacitive_load_unit {name} is not known")
    return float(value) * scales[name.lower()]


def numbers(text, where):
    try:
        return [float(value) for value in text.replace("\\", " ").replace(",", " ").split()]
    except ValueError:
        raise Unreadable(f"{where}: '{text[:40]}' is not a list of numbers")


def interpolate(axis, point):
    """Index and weight of the segment of axis that point falls in, extrapolated at both ends."""
    if len(axis) == 1:
        return 0, 0.0
    slot = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    return slot, (point - axis[slot]) / (axis[slot + 1] - axis[slot])


class Table:
    def __init__(self, group, templates, where):
        self.where = where
        if group.name() == "scalar":
            self.variables = []
            self.axes = []
        else:
            template = templates.get(group.name())
            if template is None:
                raise Unreadable(f"{where}: no template {group.name()}")
            self.variables = [template.attributes[key] for key in ("variable_1", "variable_2", "variable_3")
                              if key in template.attributes]
            self.axes = []
            for position in range(len(self.variables)):
                key = f"index_{position + 1}"
                source = group.complex.get(key) or template.complex.get(key)
                if not source:
                    raise Unreadable(f"{where}: no {key} for {self.variables[position]}")
                self.axes.append(numbers(",".join(source[0]), where))
        rows = group.complex.get("values")
        if not rows:
            raise Unreadable(f"{where}: table without values")
        self.rows = [numbers(row, where) for row in rows[0]]
        if len(self.axes) == 2 and len(self.rows) == 1 and len(self.rows[0]) == len(self.axes[0]) * len(self.axes[1]):
            flat = self.rows[0]
            width = len(self.axes[1])
            self.rows = [flat[start:start + width] for start in range(0, len(flat), width)]
        shape = [len(axis) for axis in self.axes]
        if len(self.axes) == 0 and (len(self.rows) != 1 or len(self.rows[0]) != 1):
            raise Unreadable(f"{where}: a scalar table holds more than one value")
        if len(self.axes) == 1 and (len(self.rows) != 1 or len(self.rows[0]) != shape[0]):
            raise Unreadable(f"{where}: {len(self.rows[0])} values for an index of {shape[0]}")
        if len(self.axes) == 2 and (len(self.rows) != shape[0] or any(len(row) != shape[1] for row in self.rows)):
            raise Unreadable(f"{where}: values do not match the {shape[0]} x {shape[1]} index")
        if len(self.axes) > 2:
            raise Unreadable(f"{where}: tables of three variables are not read")

    def at(self, point):
        """Value at the operating point, a dict from variable name to its value in library units."""
        missing = [variable for variable in self.variables if variable not in point]
        if missing:
            raise Unreadable(f"{self.where}: table variable {missing[0]} is not known")
        if not self.axes:
            return self.rows[0][0]
        if len(self.axes) == 1:
            slot, weight = interpolate(self.axes[0], point[self.variables[0]])
            row = self.rows[0]
            return row[slot] if len(row) == 1 else row[slot] + weight * (row[slot + 1] - row[slot])
        first, first_weight = interpolate(self.axes[0], point[self.variables[0]])
        second, second_weight = interpolate(self.axes[1], point[self.variables[1]])

        def row_value(row):
            values = self.rows[row]
            return values[second] + second_weight * (values[second + 1] - values[second])

        low = row_value(first)
        high = row_value(first + 1) if len(self.rows) > 1 else low
        return low + first_weight * (high - low)


# Arcs of one cell

CONSTRAINTS = {"setup_rising": "setup", "hold_rising": "hold"}
EDGES = {"rising_edge"}
CLOCK_ONLY = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}
PIN_GROUPS_SKIPPED = {"internal_power"}
CELL_GROUPS_SKIPPED = {"pg_pin", "leakage_power"}


class Pin:
    def __init__(self, name, direction, bus, bit):
        self.name = name
        self.direction = direction
        self.bus = bus
        self.bit = bit
        self.checks = {}
        self.delays = {}
        self.clock = False
        self.clock_arcs = {}


def read_pin(group, templates, point, direction, bus, bit):
    name = group.name()
    pin = Pin(name, group.attributes.get("direction", direction), bus, bit)
    if pin.direction not in ("input", "output", "inout"):
        raise Unreadable(f"pin {name}: direction '{pin.direction}' is not known")
    pin.clock = group.attributes.get("clock") == "true"

    # The timer loads an output with its own pin capacitance on top of the
    # external load, so the tables are read at that sum.
    if pin.direction != "input":
        try:
            own = float(group.attributes.get("capacitance", "0"))
        except ValueError:
            raise Unreadable(f"pin {name}: capacitance '{group.attributes['capacitance']}' is not a number")
        point = dict(point, total_output_net_capacitance=point["total_output_net_capacitance"] + own)

    for child in group.groups:
        if child.kind in PIN_GROUPS_SKIPPED:
            continue
        if child.kind != "timing":
            raise Unreadable(f"pin {name}: group {child.kind} at line {child.line} is not understood")
        kind = child.attributes.get("timing_type", "combinational")
        where = f"pin {name}, {kind} at line {child.line}"
        tables = {table.kind: Table(table, templates, where) for table in child.groups}
        if kind in CONSTRAINTS:
            related = child.attributes.get("related_pin")
            if not related:
                raise Unreadable(f"{where}: no related_pin")
            values = [tables[key].at(point) for key in ("rise_constraint", "fall_constraint") if key in tables]
            if not values:
                raise Unreadable(f"{where}: no constraint table")
            check = pin.checks.setdefault((related, CONSTRAINTS[kind]), [])
            check.append(max(values))
        elif kind in EDGES:
            related = child.attributes.get("related_pin")
            if not related:
                raise Unreadable(f"{where}: no related_pin")
            values = [tables[key].at(point) for key in ("cell_rise", "cell_fall") if key in tables]
            if not values:
                raise Unreadable(f"{where}: no delay table")
            # The views carry the early clock-to-output in the arcs with an
            # sdf_cond and the late one in those without.
            early = "sdf_cond" in child.attributes
            delays = pin.delays.setdefault(related, {"early": [], "late": []})
            delays["early" if early else "late"].append((min(values), max(values)))
        elif kind in CLOCK_ONLY and pin.clock:
            if kind == "minimum_period":
                pin.clock_arcs[kind] = max(tables[key].at(point) for key in tables)
            elif kind == "min_pulse_width":
                continue
            else:
                if "cell_rise" not in tables:
                    raise Unreadable(f"{where}: no cell_rise table")
                pin.clock_arcs[kind] = tables["cell_rise"].at(point)
        else:
            raise Unreadable(f"{where}: timing type {kind} is not understood")
    if pin.direction != "input" and pin.checks:
        raise Unreadable(f"pin {name}: an {pin.direction} with setup or hold checks is not understood")
    if pin.direction == "input" and pin.delays:
        raise Unreadable(f"pin {name}: an input with clock-to-output arcs is not understood")
    return pin


BIT = re.compile(r"^(.*)\[(\d+)\]$")


def read_cell(library, cell_name, point):
    templates = {group.name(): group for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if cell_name:
        cells = [cell for cell in cells if cell.name() == cell_name]
    if len(cells) != 1:
        names = ", ".join(cell.name() for cell in library.children("cell")) or "none"
        raise Unreadable(f"expected one cell{' named ' + cell_name if cell_name else ''}, the library holds {names}")
    cell = cells[0]
    pins = []
    for child in cell.groups:
        if child.kind == "pin":
            pins.append(read_pin(child, templates, point, None, child.name(), None))
        elif child.kind == "bus":
            direction = child.attributes.get("direction")
            for member in child.groups:
                if member.kind != "pin":
                    raise Unreadable(f"bus {child.name()}: group {member.kind} at line {member.line} is not understood")
                bit = BIT.match(member.name())
                if not bit or bit.group(1) != child.name():
                    raise Unreadable(f"bus {child.name()}: member {member.name()} is not one of its bits")
                pins.append(read_pin(member, templates, point, direction, child.name(), int(bit.group(2))))
        elif child.kind not in CELL_GROUPS_SKIPPED:
            raise Unreadable(f"cell {cell.name()}: group {child.kind} at line {child.line} is not understood")
    if not pins:
        raise Unreadable(f"cell {cell.name()} has no pins")
    return cell.name(), pins


# Report

def bit_ranges(bits):
    """Bits as ranges from the highest, such as [255:128]."""
    bits = sorted(set(bits), reverse=True)
    runs = []
    start = previous = bits[0]
    for bit in bits[1:]:
        if bit != previous - 1:
            runs.append((start, previous))
            start = bit
        previous = bit
    runs.append((start, previous))
    return ",".join(f"{high}:{low}" if high != low else f"{high}" for high, low in runs)


def group_label(pins):
    first = pins[0]
    if first.bit is None:
        return first.name
    return f"{first.bus}[{bit_ranges(pin.bit for pin in pins)}]"


def summarize(pins):
    """Rows keyed by pin group and clock, with the worst bit of each figure."""
    rows = {}
    order = []
    for pin in pins:
        if pin.clock:
            continue
        clocks = sorted({clock for clock, _ in pin.checks} | set(pin.delays)) or ["-"]
        for clock in clocks:
            key = (pin.bus, pin.direction, clock)
            if key not in rows:
                rows[key] = []
                order.append(key)
            rows[key].append(pin)
    table = []
    for key in order:
        bus, direction, clock = key
        members = rows[key]
        entry = {"pins": group_label(members), "direction": direction, "clock": clock, "bits": len(members)}

        def worst(values, pick):
            if not values:
                return None
            value, name = pick(values, key=lambda item: item[0])
            return (value, name if len(members) > 1 else None)

        if direction == "input":
            setups = [(max(pin.checks[(clock, "setup")]), pin.name) for pin in members if (clock, "setup") in pin.checks]
            holds = [(max(pin.checks[(clock, "hold")]), pin.name) for pin in members if (clock, "hold") in pin.checks]
            entry["setup"] = worst(setups, max)
            entry["hold"] = worst(holds, max)
        else:
            early = []
            late = []
            for pin in members:
                delays = pin.delays.get(clock)
                if not delays:
                    continue
                lows = delays["early"] or delays["late"]
                highs = delays["late"] or delays["early"]
                early.append((min(low for low, _ in lows), pin.name))
                late.append((max(high for _, high in highs), pin.name))
            entry["min"] = worst(early, min)
            entry["max"] = worst(late, max)
        table.append(entry)
    return table


def clock_summary(pins):
    clocks = []
    for pin in pins:
        if pin.clock:
            clocks.append({"pins": pin.name, "insertion_min": pin.clock_arcs.get("min_clock_tree_path"),
                           "insertion_max": pin.clock_arcs.get("max_clock_tree_path"),
                           "period": pin.clock_arcs.get("minimum_period")})
    return clocks


def figure(value, scale):
    if value is None:
        return "-"
    number, bit = value if isinstance(value, tuple) else (value, None)
    text = f"{number * scale:.1f}"
    return f"{text} ({bit})" if bit else text


def derate(value, factor):
    if value is None:
        return None
    if isinstance(value, tuple):
        return (value[0] * factor, value[1])
    return value * factor


def read_view(path, cell_name, clock_slew_ps, data_slew_ps, load_ff, ocv):
    library = parse(path)
    time_scale = time_scale_ps(library)
    load_scale = capacitance_scale_ff(library)
    point = {
        "related_pin_transition": clock_slew_ps / time_scale,
        "constrained_pin_transition": data_slew_ps / time_scale,
        "input_net_transition": clock_slew_ps / time_scale,
        "input_transition_time": clock_slew_ps / time_scale,
        "total_output_net_capacitance": load_ff / load_scale,
    }
    cell, pins = read_cell(library, cell_name, point)
    rows = summarize(pins)
    clocks = clock_summary(pins)

    # The views fold the on-chip variation into setup and hold, but give
    # clock-to-output and insertion at nominal delay and leave their derate
    # to the timer that reads them.
    for row in rows:
        if row["direction"] != "input":
            row["min"] = derate(row["min"], 1 - ocv)
            row["max"] = derate(row["max"], 1 + ocv)
    for clock in clocks:
        clock["insertion_min"] = derate(clock["insertion_min"], 1 - ocv)
        clock["insertion_max"] = derate(clock["insertion_max"], 1 + ocv)
    return {"path": path, "library": library.name(), "cell": cell, "scale": time_scale, "rows": rows, "clocks": clocks}


def merge(views):
    """Rows of every view side by side; the views must hold the same pin groups."""
    keys = [[(row["pins"], row["direction"], row["clock"]) for row in view["rows"]] for view in views]
    for view, view_keys in zip(views[1:], keys[1:]):
        if view_keys != keys[0]:
            raise Unreadable(f"{view['path']} groups its pins differently from {views[0]['path']}")
    return keys[0]


def print_text(views, point_text):
    names = [view["library"] for view in views]
    print(f"cell {views[0]['cell']}, {point_text}, times in ps at the pins")
    sources = ", ".join(f"{view['library']} ({view['path']})" for view in views)
    print(f"views: {sources}")
    print()
    keys = merge(views)

    inputs = [index for index, key in enumerate(keys) if key[1] == "input"]
    outputs = [index for index, key in enumerate(keys) if key[1] != "input"]
    header = ["pins", "clock", "bits"]
    if inputs:
        columns = header + [f"{kind} {name}" for name in names for kind in ("setup", "hold")]
        lines = []
        for index in inputs:
            row = views[0]["rows"][index]
            cells = [row["pins"], row["clock"], str(row["bits"])]
            for view in views:
                other = view["rows"][index]
                cells += [figure(other["setup"], view["scale"]), figure(other["hold"], view["scale"])]
            lines.append(cells)
        print_columns("inputs", columns, lines)
    if outputs:
        columns = header + [f"{kind} {name}" for name in names for kind in ("min clock-to-output", "max clock-to-output")]
        lines = []
        for index in outputs:
            row = views[0]["rows"][index]
            cells = [row["pins"], row["clock"], str(row["bits"])]
            for view in views:
                other = view["rows"][index]
                cells += [figure(other["min"], view["scale"]), figure(other["max"], view["scale"])]
            lines.append(cells)
        print_columns("outputs", columns, lines)
    columns = ["clock pin"] + [f"{kind} {name}" for name in names for kind in ("insertion min", "insertion max", "min period")]
    lines = []
    for index, clock in enumerate(views[0]["clocks"]):
        cells = [clock["pins"]]
        for view in views:
            if index >= len(view["clocks"]) or view["clocks"][index]["pins"] != clock["pins"]:
                raise Unreadable(f"{view['path']} has other clock pins than {views[0]['path']}")
            other = view["clocks"][index]
            cells += [figure(other[key], view["scale"]) for key in ("insertion_min", "insertion_max", "period")]
        lines.append(cells)
    print_columns("clock pins (rising edge)", columns, lines)


def print_columns(title, columns, lines):
    widths = [max(len(line[position]) for line in [columns] + lines) for position in range(len(columns))]
    print(title)
    for line in [columns] + lines:
        print("  " + "  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    print()


def rst_cell(text):
    if text.startswith(("-", "+")) and text != "-":
        return text.replace("-", "−", 1)
    return text


def corner(view):
    """The corner that a view's library name ends in, such as SS, or the whole name."""
    last = view["library"].rsplit("_", 1)[-1]
    return last if last in ("SS", "TT", "FF") else view["library"]


def rst_table(comment, header, lines):
    print(f".. {comment}")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for cells in [header] + lines:
        for position, text in enumerate(cells):
            print(f"   {'*' if position == 0 else ' '} - {text}")
    print()


def print_rst(views, point_text):
    names = [corner(view) for view in views]
    keys = merge(views)
    sources = ", ".join(view["path"] for view in views)
    clocks = []
    for key in keys:
        if key[2] != "-" and key[2] not in clocks:
            clocks.append(key[2])
    for inputs, kinds, labels in ((True, ("setup", "hold"), ("Setup", "Hold")),
                                  (False, ("min", "max"), ("Min clock-to-output", "Max clock-to-output"))):
        lines = []
        for clock in clocks:
            for index, key in enumerate(keys):
                if key[2] != clock or (key[1] == "input") != inputs:
                    continue
                cells = [f"``{views[0]['rows'][index]['pins']}``", clock]
                for view in views:
                    other = view["rows"][index]
                    cells += [rst_cell(figure(other[kind], view["scale"])) for kind in kinds]
                lines.append(cells)
        if lines:
            header = ["Pins", "Clock"] + [f"{label} at {name} (ps)" for name in names for label in labels]
            rst_table(f"{'inputs' if inputs else 'outputs'} at {point_text}, from {sources}", header, lines)
    lines = []
    for index, clock in enumerate(views[0]["clocks"]):
        cells = [f"``{clock['pins']}``"]
        for view in views:
            other = view["clocks"][index]
            cells += [rst_cell(figure(other[key], view["scale"])) for key in ("insertion_min", "insertion_max")]
        lines.append(cells)
    if lines:
        header = ["Clock pin"] + [f"{label} at {name} (ps)" for name in names for label in ("Min insertion", "Max insertion")]
        rst_table(f"clock pins at {point_text}, from {sources}", header, lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", nargs="+", help="Liberty timing views of one cell, one for each corner")
    parser.add_argument("--cell", help="the cell, where a view holds more than one")
    parser.add_argument("--clock-slew", type=float, default=20.0, help="transition at the clock pins, ps")
    parser.add_argument("--data-slew", type=float, default=20.0, help="transition at the data inputs, ps")
    parser.add_argument("--load", type=float, default=3.0, help="load on each output, fF")
    parser.add_argument("--ocv", type=float, default=0.0,
                        help="derate on clock-to-output and insertion, late up and early down, such as 0.05")
    parser.add_argument("--rst", action="store_true", help="print list-tables for the documents")
    args = parser.parse_args()

    point_text = f"{args.clock_slew:g} ps clock and {args.data_slew:g} ps data transitions, {args.load:g} fF load"
    if args.ocv:
        point_text += f", delays derated by {args.ocv * 100:g}%"
    try:
        views = [read_view(path, args.cell, args.clock_slew, args.data_slew, args.load, args.ocv) for path in args.views]
        if len({view["cell"] for view in views}) != 1:
            raise Unreadable("the views hold different cells")
        if args.rst:
            print_rst(views, point_text)
        else:
            print_text(views, point_text)
    except Unreadable as error:
        print(f"pin timing: could not read: {error}", file=sys.stderr)
        return 1
    except KeyError as error:
        print(f"pin timing: could not read: missing {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
