#!/usr/bin/env python3
"""The top's L outline with its tile and macro slots, from the tile's abstract."""
import argparse
import json
import math
import re
import sys
import tomllib

KV_MACRO = "fakeram_256x128"
QDO_MACRO = "fakeram7_64x256"
FIFO_MACRO = "fakeregfile_64x64"
KV_MACROS = 8
QDO_MACROS = 2
FIFO_MACROS = 4
VERTICAL_TILES = 4


def read_macro(path, name):
    with open(path) as handle:
        text = handle.read()
    body = re.search(rf"^MACRO {name}\s*$(.*?)^END {name}\s*$", text, re.S | re.M)
    if not body:
        sys.exit(f"outline: {path} has no macro {name}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body.group(1))
    if not size:
        sys.exit(f"outline: macro {name} in {path} has no SIZE")
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body.group(1), re.S | re.M):
        rect = re.search(r"LAYER (\S+) ;\s+RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin_body)
        if rect:
            x0, y0, x1, y1 = (float(value) for value in rect.groups()[1:])
            pins[pin] = {"layer": rect.group(1), "x": (x0 + x1) / 2, "y": (y0 + y1) / 2}
    return {"width": float(size.group(1)), "height": float(size.group(2)), "pins": pins}


def read_pitches(path):
    with open(path) as handle:
        text = handle.read()
    pitches = {}
    for layer, body in re.findall(r"^LAYER (M\d)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
        pitch = re.search(r"^\s*PITCH\s+([\d.]+)", body, re.M)
        if pitch:
            pitches[layer] = float(pitch.group(1))
    return pitches


def read_track_offset(path, layer):
    with open(path) as handle:
        found = re.search(rf"^make_tracks {layer} -x_offset ([\d.]+)", handle.read(), re.M)
    if not found:
        sys.exit(f"outline: {path} gives no x offset for {layer}")
    return float(found.group(1))


def up(value, grid):
    return round(math.ceil(round(value / grid, 6)) * grid, 3)


def down(value, grid):
    return round(math.floor(round(value / grid, 6)) * grid, 3)


def bus_width(pins, prefix):
    return sum(1 for name in pins if name.startswith(prefix))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    with open(args.settings, "rb") as handle:
        settings = tomllib.load(handle)
    plan = settings["floorplan"]
    corner = settings["corner"]
    lef = f"{args.platform}/lef"
    tile = read_macro(args.tile_lef, "kab_tile")
    kv = read_macro(f"{lef}/{KV_MACRO}.lef", KV_MACRO)
    qdo = read_macro(f"{lef}/{QDO_MACRO}.lef", QDO_MACRO)
    fifo = read_macro(f"{lef}/{FIFO_MACRO}.lef", FIFO_MACRO)
    pitches = read_pitches(f"{lef}/asap7_tech_1x_201209.lef")

    grid = plan["grid_um"]
    die_grid = plan["die_grid_um"]
    margin = plan["edge_margin_um"]
    halo = plan["macro_halo_um"]
    gap = down(plan["tile_gap_um"], grid)
    tile_width = tile["width"]
    tile_height = tile["height"]
    for size in (tile_width, tile_height):
        if abs(size / grid - round(size / grid)) > 1e-6:
            sys.exit(f"outline: the tile's {tile_width} x {tile_height} um is off the {grid} um grid")

    # channel tracks
    tracks_per_um = 1 / pitches["M4"] + 1 / pitches["M6"]
    usable_per_um = tracks_per_um * plan["track_share"]
    pins = tile["pins"]
    broadcast = bus_width(pins, "bc_")
    load_lane = bus_width(pins, "ld_addr") + bus_width(pins, "ld_data")
    load_valid = bus_width(pins, "ld_valid")
    results = bus_width(pins, "res_")
    scan = bus_width(pins, "scan_in") + bus_width(pins, "scan_out")
    links = plan["trunk_links"]
    trunk_wires = broadcast + load_lane + links * (load_valid + results) + plan["extra_wires"]
    row_wires = 2 * scan
    trunk = up(trunk_wires / usable_per_um, grid)
    if gap * usable_per_um < row_wires:
        sys.exit(f"outline: a {gap} um channel holds {gap * usable_per_um:.0f} of the {row_wires} wires between the rows")

    # K/V row
    pair_gap = corner["pair_gap_um"]
    pair_width = 2 * kv["width"] + pair_gap
    pairs = KV_MACROS // 2
    kv_area = KV_MACROS * corner["kv_macro_mw"] / corner["kv_density_w_per_mm2"] * 1000.0
    row_width = max(kv_area / kv["height"], pairs * pair_width)
    spread = up((row_width - pairs * pair_width) / (pairs - 1), grid)
    row_x = up(margin, grid)
    row_y = up(trunk + 2 * halo, grid)
    kv_slots = []
    for pair in range(pairs):
        x = row_x + pair * (pair_width + spread)
        kv_slots.append({"x": up(x, grid), "y": row_y, "orient": "MY"})
        kv_slots.append({"x": up(x + kv["width"] + pair_gap, grid), "y": row_y, "orient": "R0"})
    row_end = kv_slots[-1]["x"] + kv["width"]

    # horizontal leg
    column_x = [up(row_end + spread, grid)]
    column_x.append(up(column_x[0] + tile_width + gap, grid))
    lower_y = trunk
    upper_y = up(lower_y + tile_height + gap, grid)
    die_width = up(column_x[1] + tile_width + margin, die_grid)
    leg_top = upper_y + tile_height + margin
    corner_top = row_y + kv["height"] + 2 * halo + max(qdo["height"], fifo["height"]) + margin
    leg_height = up(max(leg_top, corner_top), die_grid)

    # vertical leg
    vertical_x = up(margin, grid)
    vertical_y = [up(leg_height + gap + k * (tile_height + gap), grid) for k in range(VERTICAL_TILES)]
    die_height = up(vertical_y[-1] + tile_height + margin, die_grid)
    leg_width = up(vertical_x + tile_width + plan["notch_strip_um"], die_grid)

    # top band: Q/dO under the vertical leg, FIFO at the notch's inner corner
    qdo_center = vertical_x + tile_width / 2
    qdo_y = down(leg_height - margin - qdo["height"], grid)
    qdo_slots = [
        {"x": up(qdo_center - corner["pair_gap_um"] / 2 - qdo["width"], grid), "y": qdo_y, "orient": "MY"},
        {"x": up(qdo_center + corner["pair_gap_um"] / 2, grid), "y": qdo_y, "orient": "R0"},
    ]
    fifo_gap = corner["fifo_pair_gap_um"]
    fifo_width = FIFO_MACROS * fifo["width"] + (FIFO_MACROS - 1) * fifo_gap
    fifo_x = max(up(leg_width - fifo_width / 2, grid), up(qdo_slots[1]["x"] + qdo["width"] + 2 * halo, grid))
    fifo_y = down(leg_height - margin - fifo["height"], grid)
    fifo_slots = []
    for index in range(FIFO_MACROS):
        x = fifo_x + index * (fifo["width"] + fifo_gap)
        fifo_slots.append({"x": up(x, grid), "y": fifo_y, "orient": "MY" if index % 2 == 0 else "R0"})
    if fifo_slots[-1]["x"] + fifo["width"] + 2 * halo > column_x[0]:
        sys.exit("outline: the FIFO macros run into the horizontal leg")

    # tiles: pin edge down, and mirrored where that brings the load and
    # result pins nearer the corner region's feeder and collector
    lane = [pin for name, pin in pins.items() if name.startswith(("ld_", "res_"))]
    lane_x = sum(pin["x"] for pin in lane) / len(lane)
    feeder_x = (row_x + row_end) / 2
    tiles = []
    for k, y in enumerate(vertical_y):
        mirrored = (lane_x < tile_width / 2) == (feeder_x > vertical_x + tile_width / 2)
        tiles.append({"index": k, "x": vertical_x, "y": y, "orient": "MY" if mirrored else "R0",
                      "leg": "vertical", "spine_stages": k + 1})
    horizontal = [(4, 0, lower_y, 1), (5, 0, upper_y, 2), (6, 1, lower_y, 2), (7, 1, upper_y, 3)]
    for index, column, y, stages in horizontal:
        mirrored = lane_x > tile_width / 2
        tiles.append({"index": index, "x": column_x[column], "y": y, "orient": "MY" if mirrored else "R0",
                      "leg": "horizontal", "spine_stages": stages})

    # A mirrored tile keeps its M5 pins on the top's tracks only if its
    # right edge sits a whole pitch plus twice the track offset from the
    # origin, so it moves by the difference.
    m5_offset = read_track_offset(f"{args.platform}/openRoad/make_tracks.tcl", "M5")
    for slot in tiles:
        if slot["orient"] == "MY":
            right = slot["x"] + tile_width
            shift = (2 * m5_offset - right) % pitches["M5"]
            slot["x"] = round(slot["x"] + shift, 3)

    # Strips between a tile and the die edge hold no channel, and cells put
    # there could reach their neighbours only around the tile, so they get
    # no cells.
    strips = []
    for slot in tiles:
        x0, y0 = slot["x"], slot["y"]
        x1, y1 = x0 + tile_width, y0 + tile_height
        if slot["leg"] == "vertical":
            strips.append([0, y0, x0, y1])
            strips.append([x1, y0, leg_width, y1])
            if slot["index"] == VERTICAL_TILES - 1:
                strips.append([0, y1, leg_width, die_height])
        else:
            if y0 == upper_y:
                strips.append([x0, y1, x1, leg_height])
            if x0 >= column_x[1]:
                strips.append([x1, y0, die_width, y1])
    strips = [[round(value, 3) for value in box] for box in strips if box[2] > box[0] and box[3] > box[1]]

    notch = (die_width - leg_width) * (die_height - leg_height)
    share = notch / (die_width * die_height)
    low, high = plan["notch_share"]
    if not low <= share <= high:
        sys.exit(f"outline: the notch is {100 * share:.1f}% of the bounding box, outside {100 * low:.0f}% to {100 * high:.0f}%")
    polygon = [0, 0, die_width, 0, die_width, leg_height, leg_width, leg_height,
               leg_width, die_height, 0, die_height]
    inset = plan["core_margin_um"]
    core = [inset, inset, die_width - inset, inset, die_width - inset, leg_height - inset,
            leg_width - inset, leg_height - inset, leg_width - inset, die_height - inset, inset, die_height - inset]
    core = [round(value, 3) for value in core]
    channels = {
        "trunk": {"box": [column_x[0], 0, die_width, lower_y], "wires": trunk_wires},
        "rows": {"box": [column_x[0], lower_y + tile_height, die_width, upper_y], "wires": row_wires},
        "columns": {"box": [column_x[0] + tile_width, lower_y, column_x[1], upper_y + tile_height], "wires": 0},
    }
    for k, y in enumerate(vertical_y):
        channels[f"leg_{k}"] = {"box": [0, round(y - gap, 3), leg_width, y], "wires": 0}
    channels["corner"] = {"box": [0, 0, column_x[0], leg_height], "wires": 0}

    outline = {
        "die": {"width": die_width, "height": die_height, "polygon": polygon, "core": core},
        "notch": {"x": leg_width, "y": leg_height, "share": round(share, 4)},
        "tile": {"width": tile_width, "height": tile_height},
        "gap": gap,
        "trunk": trunk,
        "tracks_per_um": round(tracks_per_um, 3),
        "usable_per_um": round(usable_per_um, 3),
        "wires": {"broadcast": broadcast, "load_lane": load_lane, "results": results},
        "kv_spread": spread,
        "kv_row": [row_x, row_y, row_end, row_y + kv["height"]],
        "tiles": tiles,
        "macros": {KV_MACRO: kv_slots, QDO_MACRO: qdo_slots, FIFO_MACRO: fifo_slots},
        "macro_sizes": {name: [macro["width"], macro["height"]] for name, macro in
                        ((KV_MACRO, kv), (QDO_MACRO, qdo), (FIFO_MACRO, fifo))},
        "channels": channels,
        "strips": strips,
    }
    with open(args.json, "w") as handle:
        json.dump(outline, handle, indent=1)

    lines = [f"# generated from {args.tile_lef} and {args.settings} by flow/top/outline.py",
             "set outline [dict create]"]
    lines.append(f"dict set outline die {{{' '.join(str(value) for value in polygon)}}}")
    lines.append(f"dict set outline core {{{' '.join(str(value) for value in core)}}}")
    lines.append(f"dict set outline notch {{{leg_width} {leg_height}}}")
    lines.append(f"dict set outline width {die_width}")
    lines.append(f"dict set outline height {die_height}")
    lines.append(f"dict set outline trunk {trunk}")
    lines.append(f"dict set outline kv_row {{{' '.join(str(round(value, 3)) for value in outline['kv_row'])}}}")
    lines.append(f"dict set outline gap {gap}")
    for slot in tiles:
        lines.append(f"dict set outline tiles {slot['index']} {{{slot['x']} {slot['y']} {slot['orient']}}}")
    for master, slots in outline["macros"].items():
        words = " ".join(f"{{{slot['x']} {slot['y']} {slot['orient']}}}" for slot in slots)
        lines.append(f"dict set outline macros {master} {{{words}}}")
    words = " ".join("{" + " ".join(str(value) for value in box) + "}" for box in strips)
    lines.append(f"dict set outline strips {{{words}}}")
    for name, channel in channels.items():
        lines.append(f"dict set outline channels {name} {{{' '.join(str(value) for value in channel['box'])}}}")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"outline: die {die_width} x {die_height} um, notch {die_width - leg_width:.3f} x "
          f"{die_height - leg_height:.3f} um ({100 * share:.1f}% of the bounding box)")
    print(f"outline: tile {tile_width} x {tile_height} um, channels {gap} um, trunk {trunk} um "
          f"for {trunk_wires} wires on {trunk * usable_per_um:.0f} usable tracks")
    print(f"outline: K/V row {row_end - row_x:.3f} um wide, {spread} um between pairs")


if __name__ == "__main__":
    main()
