#!/usr/bin/env python3
# Frozen pin table of a block

import argparse
import re
import sys

PIN = re.compile(r"^\s*- (\S+) \+ NET \S+(?: \+ SPECIAL)? \+ DIRECTION \w+ \+ USE (\w+)")
LAYER = re.compile(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACED = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\b")


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description="write the signal pins of a DEF as a table of layer and shape")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--source", required=True, help="what the DEF is, for the table's first line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nPINS ")
    end = text.index("\nEND PINS", start)
    expected = int(text[start:].split()[1])
    blocks = text[start:end].split("\n    - ")[1:]
    if len(blocks) != expected:
        print(f"frozen pins: FAIL, the PINS section declares {expected} pins and holds {len(blocks)}")
        return 1

    # Read each signal pin's one shape and its place
    rows = []
    for block in blocks:
        match = PIN.match("    - " + block)
        if not match:
            print(f"frozen pins: FAIL, cannot read the pin that starts '{block[:60]}'")
            return 1
        name, use = match.groups()
        if use in ("POWER", "GROUND"):
            continue
        layers = LAYER.findall(block)
        places = PLACED.findall(block)
        if len(layers) != 1 or len(places) != 1:
            print(f"frozen pins: FAIL, pin {name} has {len(layers)} shapes and {len(places)} places, not one of each")
            return 1
        layer, x1, y1, x2, y2 = layers[0]
        status, x, y = places[0]
        x, y = int(x), int(y)
        x1, y1, x2, y2 = (int(value) for value in (x1, y1, x2, y2))
        rows.append((unescape(name), layer, x + x1, y + y1, x + x2, y + y2, status))

    # Write the table in database units
    with open(args.out, "w") as out:
        out.write(f"# Written by scripts/frozen_pins.py from {args.source}, in units of 1/{units} um\n")
        out.write("pin,layer,left,bottom,right,top,status\n")
        for row in sorted(rows):
            out.write(",".join(str(value) for value in row) + "\n")
    print(f"frozen pins: {len(rows)} signal pins written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
