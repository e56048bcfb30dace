#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan targets, and the stitched chains to the scan targets."""
import argparse
import json
import re
import sys
import tomllib

# cells that pass a chain's bit on unchanged or inverted
REPEATER = re.compile(r"^(BUF|INV|HB)")
FILLER = re.compile(r"^(FILLER|DECAP)")


class Unreadable(Exception):
    pass


def read_lef(paths):
    """Sizes, classes and pin directions of the masters."""
    masters = {}
    layers = []
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"{path}: {error.strerror}")
        for match in re.finditer(r"^LAYER (\S+)\s*\n\s*TYPE ROUTING", text, re.M):
            layers.append(match.group(1))
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            if not size:
                raise Unreadable(f"{path}: macro {match.group(1)} has no SIZE")
            masters[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    if not masters:
        raise Unreadable(f"no macros in {' '.join(paths)}")
    return masters, layers


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise Unreadable(f"{path}: no {name} section")
    return match.group(1)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"^DIEAREA (.*?);", text, re.M)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
    if len(points) == 2:
        (lx, ly), (ux, uy) = points
        points = [(lx, ly), (ux, ly), (ux, uy), (lx, uy)]
    if len(points) < 3:
        raise Unreadable(f"{path}: DIEAREA has {len(points)} points")
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    design = {"die": [min(xs), min(ys), max(xs), max(ys)], "polygon": points, "scale": scale}

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, count_x * step_x / scale, count_y))
    design["rows"] = rows

    tracks = []
    for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        axis, start, count, step, layer = match.groups()
        tracks.append((axis, int(start) / scale, int(count), int(step) / scale, layer))
    design["tracks"] = tracks

    components = {}
    for entry in section(text, "COMPONENTS", path).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        components[name.replace("\\", "")] = {
            "master": master,
            "placed": bool(place),
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for entry in section(text, "PINS", path).split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        use = re.search(r"\+ USE (\w+)", rest)
        layer = re.search(r"\+ LAYER (\S+)", rest)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        pins[name] = {
            "net": net,
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
        }
    design["pins"] = pins

    nets = {}
    wire_layers = set()
    for entry in section(text, "NETS", path).split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0])
        wire_layers.update(re.findall(r"(?:ROUTED|NEW) (\S+)", rest))
    design["nets"] = nets
    design["wire_layers"] = wire_layers
    return design


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'}  {name}: {detail}")
        if not good:
            self.failures += 1


def unescape(name):
    return name.replace("\\", "")


def check_utilization(report, design, masters, settings):
    core = sum(width * count * masters_row_height(masters) for _, _, width, count in design["rows"])
    if core <= 0:
        raise Unreadable("the DEF has no rows")
    area = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise Unreadable(f"no LEF for {component['master']} ({name})")
        if master["class"] == "CORE" and not FILLER.match(component["master"]):
            area += master["width"] * master["height"]
    utilization = area / core
    target = settings["floorplan"]["utilization"]
    ceiling = settings["place"]["density"]
    # Repair only adds cells, so the placed figure may rise from the target up
    # to the placement density.
    report.item("utilization", target - 0.02 <= utilization <= ceiling,
                f"{utilization:.3f} of {core:.0f} um2, target {target} to {ceiling}")


def masters_row_height(masters):
    heights = [master["height"] for master in masters.values() if master["class"] == "CORE"]
    return min(heights)


def check_outline(report, design, settings):
    lx, ly, ux, uy = design["die"]
    width = ux - lx
    grid = settings["floorplan"]["grid_um"]
    on_grid = all(abs(value / grid - round(value / grid)) < 1e-6 for value in (width, uy - ly))
    report.item("outline", on_grid and abs(width - settings["floorplan"]["width_um"]) < grid,
                f"{width:.3f} x {uy - ly:.3f} um, grid {grid} um")


def check_keepouts(report, design, masters, settings):
    lx, ly, ux, uy = design["die"]
    bottom = ly + settings["floorplan"]["margin_bottom_um"]
    margin = settings["floorplan"]["margin_um"]
    outside = []
    unplaced = []
    for name, component in design["components"].items():
        if not component["placed"]:
            unplaced.append(name)
            continue
        master = masters[component["master"]]
        if master["class"] != "CORE":
            continue
        x, y = component["x"], component["y"]
        if x < lx + margin - 1e-6 or y < bottom - 1e-6 or x + master["width"] > ux - margin + 1e-6 \
                or y + master["height"] > uy - margin + 1e-6:
            outside.append(name)
    report.item("placed", not unplaced, f"{len(unplaced)} components unplaced {unplaced[:3]}")
    report.item("keepouts", not outside,
                f"{len(outside)} cells in the pin band or edge margins {outside[:3]}")


def check_pins(report, design, settings):
    lx, ly, ux, uy = design["die"]
    edge = settings["pins"]["edge"]
    layer = settings["pins"]["layer"]
    clearance = settings["pins"]["end_clearance_um"]
    wrong = []
    signal = [(name, pin) for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")]
    for name, pin in signal:
        x, y = pin["x"], pin["y"]
        if x is None:
            wrong.append(f"{name} unplaced")
            continue
        sides = {"bottom": abs(y - ly) < 0.5, "top": abs(y - uy) < 0.5,
                 "left": abs(x - lx) < 0.5, "right": abs(x - ux) < 0.5}
        if not sides[edge]:
            wrong.append(f"{name} off the {edge} edge")
        elif pin["layer"] != layer:
            wrong.append(f"{name} on {pin['layer']}")
        elif edge in ("bottom", "top") and not (lx + clearance <= x <= ux - clearance):
            wrong.append(f"{name} in a corner")
    report.item("pins", bool(signal) and not wrong,
                f"{len(signal)} signal pins on the {edge} edge on {layer}; {len(wrong)} wrong {wrong[:3]}")


def check_macros(report, design, masters):
    # R0 and MY only: a turned macro would cross the layers' directions.
    macros = [(name, component) for name, component in design["components"].items()
              if masters[component["master"]]["class"] == "BLOCK"]
    turned = [name for name, component in macros if component["orient"] not in ("N", "FN")]
    report.item("macro orientation", not turned, f"{len(macros)} macros, {len(turned)} not R0 or MY {turned[:3]}")


def check_layers(report, design, layers, settings):
    top = settings["route"]["top_layer"]
    if top not in layers:
        raise Unreadable(f"top layer {top} is not a routing layer of the LEF")
    ceiling = layers.index(top)
    supply_top = settings["route"].get("top_supply_layer", top)
    if supply_top not in layers:
        raise Unreadable(f"top supply layer {supply_top} is not a routing layer of the LEF")
    supply_ceiling = layers.index(supply_top)
    supply = ("POWER", "GROUND")
    used = {pin["layer"] for pin in design["pins"].values() if pin["layer"] and pin["use"] not in supply}
    used |= design["wire_layers"]
    supply_used = {pin["layer"] for pin in design["pins"].values() if pin["layer"] and pin["use"] in supply}
    above = sorted(layer for layer in used if layer in layers and layers.index(layer) > ceiling)
    above += sorted(layer for layer in supply_used if layer in layers and layers.index(layer) > supply_ceiling)
    report.item("routing layers", not above,
                f"signal pins and wires up to {top}, supply pins up to {supply_top}; above: {above}")


def check_chains(report, design, masters, chain_numbers, longest):
    drivers = {}
    loads = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            master = masters[design["components"][unescape(instance)]["master"]]
            direction = master["pins"].get(pin, "INPUT")
            if direction == "OUTPUT":
                drivers[(unescape(instance), pin)] = net
            else:
                loads.setdefault(net, []).append((unescape(instance), pin))
    net_of_port = {name: pin["net"] for name, pin in design["pins"].items()}
    outputs_of = {}
    for (instance, pin), net in drivers.items():
        outputs_of.setdefault(instance, []).append(net)

    def next_stops(net):
        """Scan inputs and scan_out ports that a net reaches through repeaters."""
        stops, seen, queue = [], {net}, [net]
        while queue:
            current = queue.pop()
            for port, port_net in net_of_port.items():
                if port_net == current and port.startswith("scan_out"):
                    stops.append(("PORT", port))
            for instance, pin in loads.get(current, []):
                master = design["components"][instance]["master"]
                if pin == "SI":
                    stops.append((instance, pin))
                elif REPEATER.match(master):
                    for out in outputs_of.get(instance, []):
                        if out not in seen:
                            seen.add(out)
                            queue.append(out)
        return stops

    scan_flops = {name for name, component in design["components"].items()
                  if "SI" in masters[component["master"]]["pins"]}
    visited = set()
    lengths = []
    faults = []
    for chain in chain_numbers:
        port = f"scan_in[{chain}]"
        if port not in net_of_port:
            faults.append(f"no port {port}")
            continue
        stops = next_stops(net_of_port[port])
        length = 0
        while True:
            if len(stops) != 1:
                faults.append(f"chain {chain} forks or ends after {length} flops")
                break
            instance, pin = stops[0]
            if instance == "PORT":
                if pin != f"scan_out[{chain}]":
                    faults.append(f"chain {chain} ends at {pin}")
                break
            if instance in visited:
                faults.append(f"chain {chain} loops at {instance}")
                break
            visited.add(instance)
            length += 1
            qn = drivers.get((instance, "QN")) or drivers.get((instance, "Q"))
            if qn is None:
                faults.append(f"chain {chain}: {instance} drives nothing")
                break
            stops = next_stops(qn)
        lengths.append(length)
    missing = scan_flops - visited
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain")
    if any(length > longest for length in lengths):
        faults.append(f"a chain is longer than {longest}")
    report.item("scan chains", not faults,
                f"{len(chain_numbers)} chains of {lengths}, {len(scan_flops)} scan flops; {faults[:3]}")


def on_boundary(polygon, x, y, tolerance=0.5):
    for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]):
        if abs(x1 - x2) < 1e-9 and abs(x - x1) < tolerance and min(y1, y2) - tolerance <= y <= max(y1, y2) + tolerance:
            return True
        if abs(y1 - y2) < 1e-9 and abs(y - y1) < tolerance and min(x1, x2) - tolerance <= x <= max(x1, x2) + tolerance:
            return True
    return False


def check_top_pins(report, design):
    signal = [(name, pin) for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")]
    inside = [name for name, pin in signal
              if pin["x"] is None or not on_boundary(design["polygon"], pin["x"], pin["y"])]
    report.item("pins", bool(signal) and not inside,
                f"{len(signal)} signal pins on the outline; {len(inside)} off it {inside[:3]}")


def check_halos(report, design, masters, halo):
    blocks = []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"] == "BLOCK" and component["placed"]:
            width, height = master["width"], master["height"]
            blocks.append((component["x"] - halo, component["y"] - halo,
                           component["x"] + width + halo, component["y"] + height + halo))
    crowded = []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"] != "CORE" or not component["placed"]:
            continue
        x, y = component["x"], component["y"]
        for lx, ly, ux, uy in blocks:
            if x < ux - 1e-6 and x + master["width"] > lx + 1e-6 and y < uy - 1e-6 and y + master["height"] > ly + 1e-6:
                crowded.append(name)
                break
    report.item("keepouts", not crowded, f"{len(crowded)} cells within {halo} um of a macro or tile {crowded[:3]}")


def check_top(report, design, masters, settings, outline, block):
    """Tile gaps, block orientation and channel tracks in the top's DEF."""
    blocks = [(name, component) for name, component in design["components"].items()
              if masters.get(component["master"], {}).get("class") == "BLOCK"]
    turned = [name for name, component in blocks if component["orient"] not in ("N", "FN")]
    report.item("top orientation", bool(blocks) and not turned,
                f"{len(blocks)} macros and tiles, {len(turned)} not R0 or MY {turned[:3]}")

    tiles = [(name, component) for name, component in design["components"].items()
             if component["master"] == block]
    if not tiles:
        raise Unreadable(f"the top DEF holds no {block}")
    width = masters[block]["width"]
    height = masters[block]["height"]
    limit = settings["floorplan"]["tile_gap_um"]
    gaps = []
    for lower_name, lower in tiles:
        above = [(upper["y"] - lower["y"] - height, upper_name) for upper_name, upper in tiles
                 if upper["y"] > lower["y"] and abs(upper["x"] - lower["x"]) < width]
        if above:
            gaps.append((min(above)[0], f"{lower_name}/{min(above)[1]}"))
    wide = [f"{pair} {gap:.3f} um" for gap, pair in gaps if gap > limit + 1e-6]
    report.item("tile channels", bool(gaps) and not wide,
                f"{len(gaps)} channels between stacked tiles, at most {limit} um; too wide: {wide[:3]}")

    share = settings["floorplan"]["track_share"]
    horizontal = [track for track in design["tracks"] if track[0] == "Y" and track[4] in ("M4", "M6")]
    lines = []
    short = []
    for name, channel in outline["channels"].items():
        wires = channel["wires"]
        if not wires:
            continue
        low, high = channel["box"][1], channel["box"][3]
        tracks = sum(1 for _, start, number, step, _ in horizontal
                     for k in range(number) if low < start + k * step < high)
        usable = int(tracks * share)
        lines.append(f"{name} {usable} of {tracks} tracks for {wires} wires")
        if usable < wires:
            short.append(name)
    report.item("channel tracks", bool(lines) and not short, f"{'; '.join(lines)}; short: {short}")


def check_tile(report, design, chain_design, masters, layers, settings):
    check_outline(report, design, settings)
    check_utilization(report, design, masters, settings)
    check_keepouts(report, design, masters, settings)
    check_pins(report, design, settings)
    check_macros(report, design, masters)
    check_layers(report, design, layers, settings)
    check_chains(report, chain_design, masters, list(range(settings["scan"]["chains"])), settings["scan"]["max_length"])


def check_top_level(report, design, chain_design, masters, layers, settings, outline, block):
    if block not in masters:
        raise Unreadable(f"no LEF for {block}")
    check_top(report, design, masters, settings, outline, block)
    check_halos(report, design, masters, settings["floorplan"]["macro_halo_um"])
    check_top_pins(report, design)
    check_layers(report, design, layers, settings)
    scan = settings["scan"]
    chains = list(range(scan["first_core_chain"], scan["first_core_chain"] + scan["core_chains"]))
    check_chains(report, chain_design, masters, chains + [scan["fabric_chain"]], scan["max_length"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["tile", "top"], default="tile")
    parser.add_argument("--settings", required=True, help="the level's settings.toml")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's placed DEF")
    parser.add_argument("--chains-def", required=True,
                        help="a DEF from the clock tree stage on, where the chains are stitched")
    parser.add_argument("--lef", nargs="+", required=True,
                        help="technology, cell and, at the top, macro and tile LEFs")
    parser.add_argument("--outline", help="the top's outline JSON, with its channels")
    parser.add_argument("--block", default="kab_tile")
    args = parser.parse_args()

    report = Report()
    try:
        with open(args.settings, "rb") as handle:
            settings = tomllib.load(handle)
        masters, layers = read_lef(args.lef)
        design = read_def(args.def_file)
        chain_design = read_def(args.chains_def)
        if args.level == "tile":
            check_tile(report, design, chain_design, masters, layers, settings)
        else:
            if not args.outline:
                raise Unreadable("the top needs --outline")
            with open(args.outline) as handle:
                outline = json.load(handle)
            check_top_level(report, design, chain_design, masters, layers, settings, outline, args.block)
    except (Unreadable, OSError, KeyError, ValueError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        print(f"FAIL  input: {error!r}")
        print("floorplan check: could not read its input")
        return 2
    print(f"floorplan check: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
