#!/usr/bin/env python3
# L outline of the top's abstract

import argparse
import re
import sys

UNITS = 1000
TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')


class LefError(Exception):
    pass


def tokens(path):
    # Split the file into words and semicolons, without comments
    words = []
    with open(path) as handle:
        for line in handle:
            words.extend(TOKEN.findall(line.split("#", 1)[0]))
    return words


def to_units(word):
    try:
        return round(float(word) * UNITS)
    except ValueError:
        raise LefError(f"'{word}' is not a number") from None


def statement(words, position):
    # Return the words up to the next semicolon and the position after it
    end = position
    while end < len(words) and words[end] != ";":
        end += 1
    if end == len(words):
        raise LefError(f"statement '{' '.join(words[position:position + 4])}' has no ';'")
    return words[position:end], end + 1


def rectilinear(points):
    # Cut a rectilinear polygon into rectangles by horizontal slabs
    edges = []
    for index, (x0, y0) in enumerate(points):
        x1, y1 = points[(index + 1) % len(points)]
        if x0 != x1 and y0 != y1:
            raise LefError(f"polygon edge ({x0}, {y0}) to ({x1}, {y1}) is not rectilinear")
        if x0 == x1 and y0 != y1:
            edges.append((x0, min(y0, y1), max(y0, y1)))
    levels = sorted({y for _, y in points})
    rects = []
    for low, high in zip(levels, levels[1:]):
        middle = (low + high) / 2
        crossings = sorted(x for x, bottom, top in edges if bottom < middle < top)
        if len(crossings) % 2:
            raise LefError("polygon does not close")
        for left, right in zip(crossings[0::2], crossings[1::2]):
            rects.append((left, low, right, high))
    return rects


def shape(words):
    # Read one RECT or POLYGON statement into rectangles
    keyword, values = words[0], words[1:]
    if values[:1] == ["MASK"]:
        values = values[2:]
    if "ITERATE" in values:
        raise LefError(f"{keyword} ITERATE is not read")
    numbers = [to_units(value) for value in values]
    if keyword == "RECT":
        if len(numbers) != 4:
            raise LefError(f"RECT has {len(numbers)} numbers")
        x0, y0, x1, y1 = numbers
        return [(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))]
    if len(numbers) < 8 or len(numbers) % 2:
        raise LefError(f"POLYGON has {len(numbers)} numbers")
    return rectilinear(list(zip(numbers[0::2], numbers[1::2])))


def geometry(words, position, closing):
    # Read LAYER, RECT and POLYGON statements up to a bare END
    shapes = {}
    layer = None
    while True:
        if position >= len(words):
            raise LefError(f"{closing} has no END")
        word = words[position]
        if word == "END":
            return shapes, position + 1
        parts, position = statement(words, position)
        if parts[0] == "LAYER":
            layer = parts[1]
            shapes.setdefault(layer, [])
        elif parts[0] in ("RECT", "POLYGON"):
            if layer is None:
                raise LefError(f"{parts[0]} in {closing} before any LAYER")
            shapes[layer].extend(shape(parts))
        elif parts[0] in ("CLASS", "WIDTH", "DESIGNRULEWIDTH"):
            continue
        else:
            raise LefError(f"cannot read '{' '.join(parts)}' in {closing}")


def read_macro(path, name):
    # Read the macro's size, origin, pin shapes and obstructions
    words = tokens(path)
    position = 0
    while position < len(words) and words[position:position + 2] != ["MACRO", name]:
        position += 1
    if position >= len(words):
        raise LefError(f"no MACRO {name}")
    position += 2
    macro = {"size": None, "origin": (0, 0), "pins": {}, "obs": None}
    while True:
        if position >= len(words):
            raise LefError(f"MACRO {name} has no END")
        word = words[position]
        if word == "END":
            if words[position + 1:position + 2] != [name]:
                raise LefError(f"unexpected END {words[position + 1]} in MACRO {name}")
            return macro
        if word == "PIN":
            pin = words[position + 1]
            position += 2
            shapes = {}
            while words[position:position + 2] != ["END", pin]:
                if position >= len(words):
                    raise LefError(f"PIN {pin} has no END")
                if words[position] == "PORT":
                    port, position = geometry(words, position + 1, f"PIN {pin} PORT")
                    for layer, rects in port.items():
                        shapes.setdefault(layer, []).extend(rects)
                else:
                    _, position = statement(words, position)
            macro["pins"][pin] = shapes
            position += 2
        elif word == "OBS":
            if macro["obs"] is not None:
                raise LefError("two OBS sections")
            macro["obs"], position = geometry(words, position + 1, "OBS")
        else:
            parts, position = statement(words, position)
            if parts[0] == "SIZE":
                if len(parts) != 4 or parts[2] != "BY":
                    raise LefError(f"cannot read '{' '.join(parts)}'")
                macro["size"] = (to_units(parts[1]), to_units(parts[3]))
            elif parts[0] == "ORIGIN":
                macro["origin"] = (to_units(parts[1]), to_units(parts[2]))


def area(rects, window):
    # Area of the union of rectangles inside a window
    wx0, wy0, wx1, wy1 = window
    boxes = []
    for x0, y0, x1, y1 in rects:
        box = (max(x0, wx0), max(y0, wy0), min(x1, wx1), min(y1, wy1))
        if box[0] < box[2] and box[1] < box[3]:
            boxes.append(box)
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    total = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


def microns2(value):
    return f"{value / UNITS**2:.3f} um2"


def main():
    parser = argparse.ArgumentParser(description="Hold a block abstract to its L outline")
    parser.add_argument("lef")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--size", nargs=2, required=True, metavar=("WIDTH", "HEIGHT"), help="bounding box in um")
    parser.add_argument("--notch", nargs=2, required=True, metavar=("WIDTH", "HEIGHT"),
                        help="notch at the top right corner, in um")
    parser.add_argument("--overlap-layer", default="OVERLAP")
    parser.add_argument("--covered", nargs="+", default=[], help="layers whose obstructions must cover the L")
    parser.add_argument("--free", nargs="+", default=[], help="layers that must carry no obstruction")
    arguments = parser.parse_args()

    print(f"lef outline: reading {arguments.lef}", flush=True)
    try:
        macro = read_macro(arguments.lef, arguments.macro)
    except (OSError, LefError) as error:
        print(f"FAIL lef outline: {arguments.lef}: {error}")
        return 1

    misses = []
    width, height = (to_units(value) for value in arguments.size)
    notch_width, notch_height = (to_units(value) for value in arguments.notch)
    if macro["size"] != (width, height):
        misses.append(f"SIZE is {macro['size']} nm, expected ({width}, {height})")
    if macro["origin"] != (0, 0):
        misses.append(f"ORIGIN is {macro['origin']} nm, expected (0, 0)")
    box = (0, 0, width, height)
    notch = (width - notch_width, height - notch_height, width, height)
    notch_area = notch_width * notch_height
    outline_area = width * height - notch_area
    print(f"lef outline: bounding box {arguments.size[0]} x {arguments.size[1]} um, "
          f"notch {arguments.notch[0]} x {arguments.notch[1]} um at the top right")

    # Check the outline shapes
    obs = macro["obs"] or {}
    overlap = obs.get(arguments.overlap_layer, [])
    if not overlap:
        misses.append(f"no {arguments.overlap_layer} shapes, so the macro reads as its rectangle")
    else:
        inside = area(overlap, box)
        over_notch = area(overlap, notch)
        print(f"lef outline: {arguments.overlap_layer} covers {microns2(inside)} of the bounding box, "
              f"{microns2(over_notch)} of the notch")
        if inside == width * height:
            misses.append(f"{arguments.overlap_layer} covers the whole bounding box, a rectangle")
        if over_notch:
            misses.append(f"{arguments.overlap_layer} covers {microns2(over_notch)} of the notch")
        if inside - over_notch != outline_area:
            misses.append(f"{arguments.overlap_layer} covers {microns2(inside - over_notch)} of the L, "
                          f"expected {microns2(outline_area)}")
        if area(overlap, (-10**9, -10**9, 10**9, 10**9)) != inside:
            misses.append(f"{arguments.overlap_layer} reaches outside the bounding box")

    # Check the notch is free and the L obstructed
    for layer, rects in obs.items():
        if layer == arguments.overlap_layer:
            continue
        covered = area(rects, notch)
        if covered:
            misses.append(f"obstruction on {layer} covers {microns2(covered)} of the notch")
    for layer in arguments.covered:
        covered = area(obs.get(layer, []), box) - area(obs.get(layer, []), notch)
        if covered != outline_area:
            misses.append(f"obstruction on {layer} covers {microns2(covered)} of the L, "
                          f"expected {microns2(outline_area)}")
    for layer in arguments.free:
        if obs.get(layer):
            misses.append(f"obstruction on {layer}, which must stay free")
    for pin, shapes in sorted(macro["pins"].items()):
        for layer, rects in shapes.items():
            if area(rects, notch):
                misses.append(f"pin {pin} has a shape on {layer} inside the notch")
    print(f"lef outline: {len(obs)} obstruction layers, {len(macro['pins'])} pins read")

    for miss in misses:
        print(f"MISS lef outline: {miss}")
    if misses:
        print(f"FAIL lef outline: {arguments.lef}, {len(misses)} misses")
        return 1
    print(f"PASS lef outline: {arguments.lef}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
