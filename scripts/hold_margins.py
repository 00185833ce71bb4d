#!/usr/bin/env python3
# Hold margins of the top

import argparse
import csv
import math
import os
import sys

SOURCES = {
    "global_route": "global routes",
    "first_route": "first routing's extraction",
    "flow": "flow's extraction",
    "signoff": "sign-off's extraction",
}
COLUMNS = ["corner", "endpoint", "startpoint", "slack_ps", "hold_buffers", "bare_drivers"]
CORNERS = ["FF", "SS"]

# Each step: earlier source, later source, the margin that must cover the loss between them.
# The first routing's extraction is of the netlist before the routed repair, so endpoints
# whose paths cross a net that the repair split are left out of its steps.
STEPS = [
    ("global_route", "flow", 12),
    ("global_route", "first_route", 12),
    ("flow", "signoff", 16),
    ("first_route", "signoff", 16),
]
THRESHOLDS = [0, 5, 10, 12, 16]
PERCENTILES = [99.9, 99, 95]

# A repair that pads an endpoint leaves it within one hold buffer above its margin. Its
# buffers add about 12 ps each at FF, so the endpoints that start below the margin plus 12 ps
# are the ones whose loss the margin itself must cover.
NEAR_BAND = 12


class InputError(Exception):
    pass


def read_source(folder, source):
    path = os.path.join(folder, f"{source}.csv")
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    slacks = {corner: {} for corner in CORNERS}
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != COLUMNS:
            raise InputError(f"{path}: header {header} is not {COLUMNS}")
        for row in reader:
            where = f"{path}:{reader.line_num}"
            if len(row) != len(COLUMNS):
                raise InputError(f"{where}: {len(row)} fields, expected {len(COLUMNS)}")
            corner, endpoint, startpoint, slack, buffers, bare = row
            if corner not in slacks:
                raise InputError(f"{where}: unknown corner {corner!r}")
            try:
                record = (float(slack), int(buffers), int(bare), startpoint)
            except ValueError:
                raise InputError(f"{where}: cannot read {slack!r}, {buffers!r} or {bare!r} as numbers")
            if not math.isfinite(record[0]):
                raise InputError(f"{where}: slack {slack!r} is not a finite number")
            if endpoint in slacks[corner]:
                raise InputError(f"{where}: endpoint {endpoint} appears twice at {corner}")
            slacks[corner][endpoint] = record
    for corner in CORNERS:
        if not slacks[corner]:
            raise InputError(f"{path}: no endpoint at {corner}")
    print(f"hold margins: read {path}, " +
          ", ".join(f"{len(slacks[corner])} endpoints at {corner}" for corner in CORNERS), flush=True)
    return slacks


def check_endpoints(tables):
    for corner in CORNERS:
        names = {source: set(table[corner]) for source, table in tables.items()}
        reference = names["flow"]
        for source, found in names.items():
            if found != reference:
                raise InputError(f"{source} and flow time different endpoints at {corner}: "
                                 f"{len(found - reference)} only in {source}, {len(reference - found)} only in flow")


def percentile(ranked, share):
    index = math.ceil(share / 100 * len(ranked)) - 1
    return ranked[max(index, 0)]


# A loss is the earlier slack less the later one, so a positive loss reads worse later
def measure(tables, earlier, later, margin, corner, near):
    losses = []
    left_out = 0
    for endpoint, before in tables[earlier][corner].items():
        after = tables[later][corner][endpoint]
        if before[2] or after[2]:
            left_out += 1
            continue
        if near and before[0] >= margin + NEAR_BAND:
            continue
        losses.append((before[0] - after[0], endpoint, before[0], after[0]))
    losses.sort()
    values = [loss[0] for loss in losses]
    over = [loss for loss in losses if loss[0] > margin]
    result = {
        "earlier": earlier, "later": later, "margin": margin, "corner": corner, "near": near,
        "count": len(values), "left_out": left_out, "over_margin": len(over),
        "lowest_after": min((loss[3] for loss in over), default=None),
        "worst_ends": losses[-5:][::-1],
    }
    if values:
        result["worst"] = values[-1]
        result["percentiles"] = [percentile(values, share) for share in PERCENTILES]
        result["over"] = [sum(value > threshold for value in values) for threshold in THRESHOLDS]
    return result


def verdict(result):
    if not result["count"]:
        return f"no endpoint below {result['margin'] + NEAR_BAND} ps"
    if not result["over_margin"]:
        return f"covered by {result['margin']} ps"
    count = result["over_margin"]
    ends = "1 endpoint loses" if count == 1 else f"{count} endpoints lose"
    return f"not covered by {result['margin']} ps: {ends} more, lowest slack after {result['lowest_after']:.1f} ps"


def table(results):
    head = (f"{'step':<54} {'corner':<6} {'ends':<5} {'count':>6} {'worst':>7} " +
            " ".join(f"{f'p{share:g}':>6}" for share in PERCENTILES) + " " +
            " ".join(f"{f'>{threshold}':>5}" for threshold in THRESHOLDS) + "  margin")
    lines = [head, "-" * len(head)]
    for result in results:
        step = f"{SOURCES[result['earlier']]} to {SOURCES[result['later']]}"
        ends = "near" if result["near"] else "all"
        if not result["count"]:
            lines.append(f"{step:<54} {result['corner']:<6} {ends:<5} {0:>6}  {verdict(result)}")
            continue
        lines.append(f"{step:<54} {result['corner']:<6} {ends:<5} {result['count']:>6} {result['worst']:>7.2f} " +
                     " ".join(f"{value:>6.2f}" for value in result["percentiles"]) + " " +
                     " ".join(f"{count:>5}" for count in result["over"]) + f"  {verdict(result)}")
    return lines


def write_endpoints(path, tables):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["corner", "endpoint", "startpoint"] + [f"{source}_ps" for source in SOURCES] +
                        [f"{earlier}_to_{later}_ps" for earlier, later, _ in STEPS] +
                        ["hold_buffers", "first_route_bare"])
        for corner in CORNERS:
            for endpoint in sorted(tables["flow"][corner]):
                slacks = {source: tables[source][corner][endpoint][0] for source in SOURCES}
                writer.writerow([corner, endpoint, tables["flow"][corner][endpoint][3]] +
                                [f"{slacks[source]:.3f}" for source in SOURCES] +
                                [f"{slacks[earlier] - slacks[later]:.3f}" for earlier, later, _ in STEPS] +
                                [tables["flow"][corner][endpoint][1], tables["first_route"][corner][endpoint][2]])


def main():
    parser = argparse.ArgumentParser(description="Compare the top's hold slack by endpoint between parasitics.")
    parser.add_argument("folder", help="folder with one CSV a source, as the layout tool wrote them")
    args = parser.parse_args()

    # Read the four tables and check that they time the same endpoints
    try:
        tables = {source: read_source(args.folder, source) for source in SOURCES}
        check_endpoints(tables)
    except InputError as error:
        print(f"hold margins: FAIL, {error}", file=sys.stderr)
        return 1

    # Measure every step at each corner, the fast one first, over all endpoints and near the margin
    results = [measure(tables, earlier, later, margin, corner, near)
               for corner in CORNERS for earlier, later, margin in STEPS for near in (False, True)]
    for result in results:
        ends = f"below {result['margin'] + NEAR_BAND} ps" if result["near"] else "all"
        print(f"hold margins: {result['corner']} {result['earlier']} to {result['later']}, {ends}: "
              f"{result['count']} endpoints, {result['left_out']} left out", flush=True)
        for loss, endpoint, before, after in result["worst_ends"]:
            print(f"  {loss:7.2f} ps  {endpoint}  ({before:.2f} to {after:.2f} ps)")

    # Print the table, and keep it beside the losses by endpoint
    lines = table(results)
    print()
    print("\n".join(lines))
    with open(os.path.join(args.folder, "table.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    endpoints = os.path.join(args.folder, "endpoints.csv")
    write_endpoints(endpoints, tables)
    print(f"\nhold margins: losses by endpoint in {endpoints}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
