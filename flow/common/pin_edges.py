#!/usr/bin/env python3
"""A block's pins by edge and layer, from its DEF or its LEF abstract."""
import argparse
import json
import re
import sys

# A pin's shape must reach this close to an edge to count as on it (um)
TOLERANCE = 0.1


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: {error}")


# DEF

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def points(tokens, start, count, where):
    """count points written as ( x y ) from tokens[start], with * for a repeated coordinate."""
    found = []
    index = start
    for _ in range(count):
        if index + 3 >= len(tokens) or tokens[index] != "(" or tokens[index + 3] != ")":
            raise Unreadable(f"{where}: expected a point at '{' '.join(tokens[index:index + 4])}'")
        values = []
        for position, token in enumerate(tokens[index + 1:index + 3]):
            if token == "*" and found:
                values.append(found[-1][position])
            else:
                try:
                    values.append(float(token))
                except ValueError:
                    raise Unreadable(f"{where}: '{token}' is not a coordinate")
        found.append(tuple(values))
        index += 4
    return found, index


def read_def(path):
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if not design or not die:
        raise Unreadable(f"{path}: no DESIGN or DIEAREA")
    corners = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))
    corners = [(int(x) / scale, int(y) / scale) for x, y in corners]
    if len(corners) == 2:
        (x1, y1), (x2, y2) = corners
        corners = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    if len(corners) < 4:
        raise Unreadable(f"{path}: DIEAREA has {len(corners)} points")

    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path}: no PINS section")
    declared = int(section.group(1))
    pins = []
    for statement in section.group(2).split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            raise Unreadable(f"{path}: cannot read pin statement '{' '.join(tokens[:6])}'")
        name = tokens[1]
        where = f"{path}: pin {name}"
        use = "SIGNAL"
        direction = None
        ports = [{"shapes": [], "place": None}]
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token != "+":
                index += 1
                continue
            keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
            if keyword == "PORT":
                if ports[-1]["shapes"] or ports[-1]["place"]:
                    ports.append({"shapes": [], "place": None})
                index += 2
            elif keyword == "LAYER":
                layer = tokens[index + 2]
                index += 3
                while index < len(tokens) and tokens[index] != "(":
                    index += 2 if tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH") else 1
                corners_found, index = points(tokens, index, 2, where)
                (x1, y1), (x2, y2) = corners_found
                ports[-1]["shapes"].append((layer, x1, y1, x2, y2))
            elif keyword == "POLYGON":
                layer = tokens[index + 2]
                index += 3
                found = []
                while index < len(tokens) and tokens[index] == "(":
                    point, index = points(tokens, index, 1, where)
                    found += point
                if len(found) < 3:
                    raise Unreadable(f"{where}: polygon of {len(found)} points")
                xs = [x for x, _ in found]
                ys = [y for _, y in found]
                ports[-1]["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
            elif keyword in ("FIXED", "PLACED", "COVER"):
                place, index = points(tokens, index + 2, 1, where)
                orientation = tokens[index] if index < len(tokens) else ""
                if orientation not in ORIENTATIONS:
                    raise Unreadable(f"{where}: orientation '{orientation}' is not known")
                ports[-1]["place"] = (place[0], orientation)
                index += 1
            elif keyword == "USE":
                use = tokens[index + 2]
                index += 3
            elif keyword == "DIRECTION":
                direction = tokens[index + 2]
                index += 3
            else:
                index += 2
        shapes = []
        for port in ports:
            if not port["shapes"]:
                continue
            if port["place"] is None:
                raise Unreadable(f"{where}: a port is not placed")
            (origin_x, origin_y), orientation = port["place"]
            turn = ORIENTATIONS[orientation]
            for layer, x1, y1, x2, y2 in port["shapes"]:
                ax, ay = turn(x1, y1)
                bx, by = turn(x2, y2)
                shapes.append((layer, (origin_x + min(ax, bx)) / scale, (origin_y + min(ay, by)) / scale,
                               (origin_x + max(ax, bx)) / scale, (origin_y + max(ay, by)) / scale))
        if not shapes:
            raise Unreadable(f"{where}: no shape")
        pins.append({"name": name, "use": use, "direction": direction, "shapes": shapes})
    if len(pins) != declared:
        raise Unreadable(f"{path}: PINS declares {declared} pins and holds {len(pins)}")
    return design.group(1), corners, pins


# LEF

def read_lef(path, macro):
    text = read_text(path)
    found = re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    if macro:
        found = [entry for entry in found if entry[0] == macro]
    if len(found) != 1:
        raise Unreadable(f"{path}: expected one macro{' named ' + macro if macro else ''}, found {len(found)}")
    name, body = found[0]
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise Unreadable(f"{path}: macro {name} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", body, re.M)
    if origin and (float(origin.group(1)) or float(origin.group(2))):
        raise Unreadable(f"{path}: macro {name} has an origin other than 0 0")
    width, height = float(size.group(1)), float(size.group(2))
    corners = [(0.0, 0.0), (width, 0.0), (width, height), (0.0, height)]

    pins = []
    for pin_name, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\S+)\s*;", pin_body, re.M)
        direction = re.search(r"^\s*DIRECTION\s+(\S+)", pin_body, re.M)
        shapes = []
        layer = None
        for statement in pin_body.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] == "PORT":
                words = words[1:]
            if not words or words[0] in ("DIRECTION", "USE", "SHAPE", "END", "ANTENNAPARTIALMETALAREA",
                                         "ANTENNAMODEL", "ANTENNADIFFAREA", "ANTENNAGATEAREA"):
                if words and words[0] == "END" and len(words) > 1 and words[1] == "LAYER":
                    raise Unreadable(f"{path}: pin {pin_name}: cannot read '{statement.strip()}'")
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                if layer is None:
                    raise Unreadable(f"{path}: pin {pin_name}: a shape before any LAYER")
                values = [word for word in words[1:] if word != "MASK"]
                try:
                    numbers = [float(value) for value in values]
                except ValueError:
                    raise Unreadable(f"{path}: pin {pin_name}: cannot read '{statement.strip()}'")
                # a mask number may stand before the coordinates
                numbers = numbers[-4:] if words[0] == "RECT" else numbers[len(numbers) % 2:]
                if len(numbers) < 4:
                    raise Unreadable(f"{path}: pin {pin_name}: cannot read '{statement.strip()}'")
                xs, ys = numbers[0::2], numbers[1::2]
                shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
            else:
                raise Unreadable(f"{path}: pin {pin_name}: cannot read '{statement.strip()}'")
        if not shapes:
            raise Unreadable(f"{path}: pin {pin_name}: no shape")
        pins.append({"name": pin_name, "use": use.group(1) if use else "SIGNAL",
                     "direction": direction.group(1) if direction else None, "shapes": shapes})
    if not pins:
        raise Unreadable(f"{path}: macro {name} has no pins")
    return name, corners, pins


# Edges

def edges_of(corners):
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    low_x, high_x, low_y, high_y = min(xs), max(xs), min(ys), max(ys)
    edges = []
    for (x1, y1), (x2, y2) in zip(corners, corners[1:] + corners[:1]):
        if y1 == y2 and x1 != x2:
            side = {low_y: "bottom", high_y: "top"}.get(y1, f"inner horizontal at y = {y1:g}")
            edges.append({"side": side, "axis": "y", "at": y1, "from": min(x1, x2), "to": max(x1, x2)})
        elif x1 == x2 and y1 != y2:
            side = {low_x: "left", high_x: "right"}.get(x1, f"inner vertical at x = {x1:g}")
            edges.append({"side": side, "axis": "x", "at": x1, "from": min(y1, y2), "to": max(y1, y2)})
        elif (x1, y1) != (x2, y2):
            raise Unreadable(f"the outline is not rectilinear at ({x1:g}, {y1:g}) to ({x2:g}, {y2:g})")
    names = [edge["side"] for edge in edges]
    for edge in edges:
        along = "x" if edge["axis"] == "y" else "y"
        edge["name"] = edge["side"]
        if names.count(edge["side"]) > 1:
            edge["name"] += f", {along} {edge['from']:g} to {edge['to']:g}"
    return edges


def edge_of(shape, edges):
    """The edge that a shape touches, or None."""
    _, x1, y1, x2, y2 = shape
    best = None
    for edge in edges:
        if edge["axis"] == "y":
            gap = max(y1 - edge["at"], edge["at"] - y2, 0.0)
            overlap = min(x2, edge["to"]) - max(x1, edge["from"])
        else:
            gap = max(x1 - edge["at"], edge["at"] - x2, 0.0)
            overlap = min(y2, edge["to"]) - max(y1, edge["from"])
        if gap <= TOLERANCE and overlap >= -TOLERANCE and (best is None or gap < best[0]):
            best = (gap, edge)
    return best[1] if best else None


BIT = re.compile(r"^(.*)\[(\d+)\]$")


def bit_ranges(bits):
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


def place_pins(pins, edges):
    """Signal pins grouped by edge and bus, and supply shapes counted by edge and layer."""
    groups = {}
    supplies = {}
    for pin in pins:
        supply = pin["use"] in ("POWER", "GROUND")
        for shape in pin["shapes"]:
            edge = edge_of(shape, edges)
            if supply:
                key = (pin["name"], edge["name"] if edge else "inside", shape[0])
                supplies[key] = supplies.get(key, 0) + 1
                continue
            if edge is None:
                raise Unreadable(f"pin {pin['name']} on {shape[0]} at ({shape[1]:g}, {shape[2]:g}) lies on no edge")
            bit = BIT.match(pin["name"])
            bus = bit.group(1) if bit else pin["name"]
            entry = groups.setdefault((edge["name"], bus), {"bits": [], "layers": {}, "low": None, "high": None,
                                                            "edge": edge})
            entry["bits"].append(int(bit.group(2)) if bit else None)
            entry["layers"][shape[0]] = entry["layers"].get(shape[0], 0) + 1
            centre = (shape[1] + shape[3]) / 2 if edge["axis"] == "y" else (shape[2] + shape[4]) / 2
            entry["low"] = centre if entry["low"] is None else min(entry["low"], centre)
            entry["high"] = centre if entry["high"] is None else max(entry["high"], centre)
    return groups, supplies


def label(bus, bits):
    if bits == [None]:
        return bus
    if None in bits:
        raise Unreadable(f"{bus} is both a bus and a single pin")
    return f"{bus}[{bit_ranges(bits)}]"


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_path", help="a placed or routed DEF")
    source.add_argument("--lef", help="a LEF abstract")
    parser.add_argument("--macro", help="the macro in the LEF, where it holds more than one")
    parser.add_argument("--outline", help="outline JSON whose die polygon stands for the LEF's rectangle")
    parser.add_argument("--rst", action="store_true", help="print a list-table for the documents")
    args = parser.parse_args()

    try:
        if args.def_path:
            name, corners, pins = read_def(args.def_path)
            path = args.def_path
        else:
            name, corners, pins = read_lef(args.lef, args.macro)
            path = args.lef
            if args.outline:
                with open(args.outline) as handle:
                    polygon = json.load(handle)["die"]["polygon"]
                corners = list(zip(polygon[0::2], polygon[1::2]))
        edges = edges_of(corners)
        groups, supplies = place_pins(pins, edges)
    except (Unreadable, OSError, KeyError, ValueError) as error:
        print(f"pin edges: could not read: {error}", file=sys.stderr)
        return 1

    order = {edge["name"]: position for position, edge in enumerate(edges)}
    keys = sorted(groups, key=lambda key: (order[key[0]], groups[key]["low"]))
    signal_count = sum(len(entry["bits"]) for entry in groups.values())
    if args.rst:
        print(f".. pins of {name} by edge, from {path}")
        print()
        print(".. list-table::")
        print("   :header-rows: 1")
        print()
        for position, text in enumerate(["Edge", "Pins", "Layers", "From (um)", "To (um)"]):
            print(f"   {'*' if position == 0 else ' '} - {text}")
        for key in keys:
            entry = groups[key]
            layers = ", ".join(f"{layer} {count}" for layer, count in sorted(entry["layers"].items()))
            cells = [key[0], f"``{label(key[1], entry['bits'])}``", layers, f"{entry['low']:.3f}", f"{entry['high']:.3f}"]
            for position, text in enumerate(cells):
                print(f"   {'*' if position == 0 else ' '} - {text}")
        return 0

    print(f"{name}: {signal_count} signal pins on {len({key[0] for key in keys})} of {len(edges)} edges, from {path}")
    current = None
    for key in keys:
        entry = groups[key]
        edge = entry["edge"]
        if key[0] != current:
            current = key[0]
            along = "x" if edge["axis"] == "y" else "y"
            count = sum(len(groups[other]["bits"]) for other in keys if other[0] == current)
            print()
            print(f"{current} ({edge['axis']} = {edge['at']:g} um, {along} {edge['from']:g} to {edge['to']:g}), "
                  f"{count} pin{'s' if count != 1 else ''}")
        layers = ", ".join(f"{layer} {count}" for layer, count in sorted(entry["layers"].items()))
        along = "x" if edge["axis"] == "y" else "y"
        print(f"  {label(key[1], entry['bits']):28s} {len(entry['bits']):4d}  {layers:16s} "
              f"{along} {entry['low']:.3f} to {entry['high']:.3f}")
    if supplies:
        print()
        print("supply shapes")
        for (net, edge, layer), count in sorted(supplies.items()):
            print(f"  {net:6s} {layer:4s} {edge:32s} {count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
