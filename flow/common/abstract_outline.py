#!/usr/bin/env python3
"""Clip an abstract's obstructions to the die outline of a rectilinear block.

The router's abstract blocks each layer over the die's bounding box. For the
L, that would also block the notch, where the core's network router sits.
"""
import argparse
import re
import sys


def die_outline(def_path):
    with open(def_path) as handle:
        units = None
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                break
        else:
            sys.exit(f"abstract outline: no DIEAREA in {def_path}")
    if units is None:
        sys.exit(f"abstract outline: no units in {def_path}")
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    return [(x / units, y / units) for x, y in points]


def slabs(points):
    """Horizontal bands of a rectilinear polygon, each a rectangle."""
    heights = sorted({y for _, y in points})
    edges = [(points[index], points[(index + 1) % len(points)]) for index in range(len(points))]
    upright = [(a[0], min(a[1], b[1]), max(a[1], b[1])) for a, b in edges if a[0] == b[0]]
    result = []
    for low, high in zip(heights, heights[1:]):
        middle = (low + high) / 2
        crossings = sorted(x for x, bottom, top in upright if bottom < middle < top)
        for left, right in zip(crossings[::2], crossings[1::2]):
            result.append((left, low, right, high))
    return result


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    bands = slabs(die_outline(args.def_path))
    with open(args.lef) as handle:
        lines = handle.read().splitlines()

    result = []
    inside = False
    clipped = 0
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            inside = True
        elif inside and stripped == "END":
            inside = False
        match = re.match(r"(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
        if not inside or not match:
            result.append(line)
            continue
        indent = match.group(1)
        x1, y1, x2, y2 = map(float, match.groups()[1:])
        pieces = []
        for left, bottom, right, top in bands:
            box = (max(x1, left), max(y1, bottom), min(x2, right), min(y2, top))
            if box[0] < box[2] and box[1] < box[3]:
                pieces.append(box)
        if pieces != [(x1, y1, x2, y2)]:
            clipped += 1
        for box in pieces:
            result.append(indent + "RECT  " + " ".join(number(value) for value in box) + " ;")

    with open(args.out, "w") as handle:
        handle.write("\n".join(result) + "\n")
    print(f"abstract outline: {len(bands)} bands, {clipped} obstructions clipped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
