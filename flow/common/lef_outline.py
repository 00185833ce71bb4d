#!/usr/bin/env python3
# Rectilinear outline of a block abstract

import argparse
import re
import sys

UNITS = 1000
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")
RECT = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")


def to_units(text):
    return round(float(text) * UNITS)


def to_microns(value):
    return f"{value / UNITS:.3f}".rstrip("0").rstrip(".")


def slabs(points):
    # Cut a rectilinear polygon into horizontal slabs of x intervals
    edges = []
    for index, (x0, y0) in enumerate(points):
        x1, y1 = points[(index + 1) % len(points)]
        if x0 != x1 and y0 != y1:
            raise ValueError(f"edge ({x0}, {y0}) to ({x1}, {y1}) is not rectilinear")
        if x0 == x1 and y0 != y1:
            edges.append((x0, min(y0, y1), max(y0, y1)))
    levels = sorted({y for _, y in points})
    result = []
    for low, high in zip(levels, levels[1:]):
        middle = (low + high) / 2
        crossings = sorted(x for x, bottom, top in edges if bottom < middle < top)
        for left, right in zip(crossings[0::2], crossings[1::2]):
            result.append((left, low, right, high))
    return result


def clip(rect, pieces):
    # Keep the parts of a rectangle that lie inside the outline
    x0, y0, x1, y1 = rect
    kept = []
    for px0, py0, px1, py1 in pieces:
        box = (max(x0, px0), max(y0, py0), min(x1, px1), min(y1, py1))
        if box[0] < box[2] and box[1] < box[3]:
            kept.append(box)
    return kept


def rewrite(lines, macro, outline, overlap_layer, dropped):
    # Replace the macro's obstructions with ones cut to the outline, plus the outline itself
    pieces = slabs(outline)
    output = []
    in_macro = False
    in_obs = False
    found = False
    layers = []
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not in_obs:
            if words[:2] == ["MACRO", macro]:
                in_macro = True
            elif in_macro and words[:2] == ["END", macro]:
                in_macro = False
            elif in_macro and words == ["OBS"]:
                in_obs = True
                found = True
            output.append(line)
            continue

        if words == ["END"]:
            for layer, rects in layers:
                kept = [box for rect in rects for box in clip(rect, pieces)]
                if layer in dropped or not kept:
                    continue
                output.append(f"    LAYER {layer} ;\n")
                for box in kept:
                    output.append("     RECT  " + " ".join(to_microns(value) for value in box) + " ;\n")
            output.append(f"    LAYER {overlap_layer} ;\n")
            coordinates = " ".join(f"{to_microns(x)} {to_microns(y)}" for x, y in outline)
            output.append(f"     POLYGON {coordinates} ;\n")
            output.append(line)
            in_obs = False
            continue

        match = LAYER.match(line)
        if match:
            if match.group(1) == overlap_layer:
                raise ValueError(f"line {number}: the abstract already has {overlap_layer} shapes")
            layers.append((match.group(1), []))
            continue
        match = RECT.match(line)
        if match and layers:
            layers[-1][1].append(tuple(to_units(value) for value in match.groups()))
            continue
        raise ValueError(f"line {number}: cannot read obstruction statement: {line.strip()}")
    if not found:
        raise ValueError(f"macro {macro} has no OBS section")
    return output


def main():
    parser = argparse.ArgumentParser(description="Cut a block abstract's obstructions to its outline")
    parser.add_argument("source", help="abstract LEF as written by the layout tool")
    parser.add_argument("target", help="LEF to write")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--outline", required=True, help="outline vertices in um: x0 y0 x1 y1 ...")
    parser.add_argument("--overlap-layer", default="OVERLAP")
    parser.add_argument("--drop-layer", action="append", default=[], help="layer whose obstructions are left out")
    arguments = parser.parse_args()

    values = [to_units(value) for value in arguments.outline.split()]
    if len(values) < 8 or len(values) % 2:
        sys.exit(f"lef outline: outline needs four or more x y pairs, got '{arguments.outline}'")
    outline = list(zip(values[0::2], values[1::2]))
    try:
        with open(arguments.source) as handle:
            lines = handle.readlines()
        output = rewrite(lines, arguments.macro, outline, arguments.overlap_layer, set(arguments.drop_layer))
    except (OSError, ValueError) as error:
        sys.exit(f"lef outline: {arguments.source}: {error}")
    with open(arguments.target, "w") as handle:
        handle.writelines(output)
    pieces = slabs(outline)
    area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in pieces) / UNITS**2
    print(f"lef outline: wrote {arguments.target}, {len(outline)} corners, {area:.1f} um2 inside the outline")


if __name__ == "__main__":
    main()
