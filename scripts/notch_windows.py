#!/usr/bin/env python3
"""Notch pins in sign-off's DRC windows"""

import argparse
import collections
import glob
import os
import re
import sys

VIA_LAYERS = (21, 25, 35, 45, 55, 65)


def fail(message):
    print(f"notch windows: FAIL, {message}")
    sys.exit(1)


def read_def(def_path):
    text = open(def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units or "\nPINS" not in text:
        fail(f"no units or no PINS section in {def_path}")
    return text, int(units.group(1))


def notch_edge(text, scale, def_path):
    """The notch's horizontal edge, from the DIEAREA polygon: y, x from and x to."""
    record = re.search(r"^DIEAREA\b([^;]*);", text, re.M)
    if not record:
        fail(f"no DIEAREA in {def_path}")
    body = record.group(1).strip()
    pairs = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
    if not pairs or re.sub(r"\(\s*-?\d+\s+-?\d+\s*\)", "", body).strip():
        fail(f"cannot parse the DIEAREA of {def_path}: {body[:80]}")
    points = [(int(x) / scale, int(y) / scale) for x, y in pairs]
    if len(points) == 2:
        fail(f"the DIEAREA of {def_path} is a rectangle, so the outline has no notch")
    left = min(x for x, _ in points)
    right = max(x for x, _ in points)
    bottom = min(y for _, y in points)
    top = max(y for _, y in points)

    # Find the edges that leave the bounding box, which an L has one of each way
    inner_rows = []
    inner_columns = []
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if y0 == y1 and y0 not in (bottom, top):
            inner_rows.append((y0, min(x0, x1), max(x0, x1)))
        elif x0 == x1 and x0 not in (left, right):
            inner_columns.append(x0)
        elif x0 != x1 and y0 != y1:
            fail(f"the DIEAREA of {def_path} has a slanted edge from ({x0}, {y0}) to ({x1}, {y1})")
    if not inner_rows and not inner_columns:
        fail(f"the DIEAREA of {def_path} is a rectangle of {len(points)} corners, so the outline has no notch")
    if len(inner_rows) != 1 or len(inner_columns) != 1:
        fail(f"the DIEAREA of {def_path} has {len(points)} corners, not the L of one notch")
    return inner_rows[0]


def notch_pins(text, scale, edge_y, x_from, x_to):
    section = text[text.index("\nPINS"):text.index("END PINS")]
    pins = []
    for record in section.split(";\n"):
        name = re.search(r"- (\S+)", record)
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", record)
        shape = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record)
        if not (name and place and shape):
            continue
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        top = y + int(shape.group(5)) / scale
        if abs(top - edge_y) < 1e-3 and x_from < x < x_to:
            pins.append((name.group(1), shape.group(1), x, y))
    return pins


def window_boxes(drc_dir):
    import klayout.db as db
    boxes = {}
    for path in glob.glob(os.path.join(drc_dir, "window*.gds")):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        region = db.Region()
        for number in VIA_LAYERS:
            index = layout.find_layer(number, 0)
            if index is not None:
                region += db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox()
        scale = layout.dbu
        boxes[os.path.basename(path)[:-4]] = (box.left * scale, box.bottom * scale, box.right * scale, box.top * scale)
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drc", required=True, help="sign-off's drc folder of the top")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--grid", type=float, default=9.94, help="window pitch, to reach the edge above the last via")
    args = parser.parse_args()

    # Find the notch edge in the outline, then the pins on it
    for path in (args.drc, args.def_path):
        if not os.path.exists(path):
            fail(f"{path} is missing")
    text, scale = read_def(args.def_path)
    edge_y, x_from, x_to = notch_edge(text, scale, args.def_path)
    print(f"notch windows: notch edge at y = {edge_y:.3f} um from x = {x_from:.3f} to {x_to:.3f} um, from the DIEAREA")
    pins = notch_pins(text, scale, edge_y, x_from, x_to)
    if not pins:
        fail(f"no pin ends on y = {edge_y} between x = {x_from} and {x_to}")
    print(f"notch windows: {len(pins)} pins end on the notch edge")

    # Find the sampled windows, each by the extent of the vias that its clip holds
    boxes = window_boxes(args.drc)
    if not boxes:
        fail(f"no window clips in {args.drc}")
    clips = len(glob.glob(os.path.join(args.drc, "window*.gds")))
    print(f"notch windows: {len(boxes)} of {clips} sampled window clips hold vias")

    # Keep windows whose vias start within one pitch below the edge and reach up to it
    covered = set()
    for name, (left, bottom, right, top) in sorted(boxes.items(), key=lambda item: item[1][0]):
        if not (bottom <= edge_y <= bottom + args.grid + 1.2 and right > x_from):
            continue
        inside = [pin for pin in pins if left <= pin[2] <= right]
        covered.update(pin[0] for pin in inside)
        print(f"  {name}: x {left:.2f} to {right:.2f}, y from {bottom:.2f}: {len(inside)} notch pins")
    print(f"notch windows: {len(covered)} of {len(pins)} notch pins lie in sampled windows")

    # Count the deck's markers in the pins' strip
    markers = os.path.join(args.drc, "violations.txt")
    if not os.path.exists(markers):
        fail(f"{markers} is missing")
    rules = collections.Counter()
    for line in open(markers):
        fields = line.split()
        if len(fields) != 5:
            fail(f"unparsed marker line: {line.strip()}")
        x0, y0, x1, y1 = map(float, fields[1:])
        if y0 <= edge_y + 0.5 and y1 >= edge_y - 0.5 and x1 >= x_from and x0 <= x_to:
            rules[fields[0]] += 1
    summary = ", ".join(f"{rule} {count}" for rule, count in sorted(rules.items())) or "none"
    print(f"notch windows: markers within 0.5 um of the notch edge: {summary}")


if __name__ == "__main__":
    main()
