#!/usr/bin/env python3
"""ECO round picker"""

import argparse
import re
import sys
from pathlib import Path

# Threshold voltage flavours, slowest first, by the kit's cell-name suffix
FLAVOURS = ["R", "L", "SL"]
CELL = re.compile(r"^(?P<base>[A-Za-z0-9]+?)x(?P<drive>\d+(?:p\d+)?)(?P<tail>f|DC)?_ASAP7_75t_(?P<flavour>SL|R|L)$")
STAGE = re.compile(r"^\s*(?:(\d+)\s+(-?[\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")

# Cells that the ECO leaves alone: registers, clock gates, latches, macros and physical cells
FROZEN_MASTERS = re.compile(r"^(SDF|DFF|ICG|DHL|DLL|fakeram|TAPCELL|FILLER|DECAP|TIE)")

# Expected share of a stage's delay that each change wins back, kept low so rounds converge from below
SWAP_GAIN = {"R": 0.20, "L": 0.15}
SIZE_GAIN = 0.12


def read_paths(report):
    """Paths of a report_checks file: endpoint, slack and the data stages."""
    paths = []
    text = Path(report).read_text()
    if "No paths found" in text and "Startpoint" not in text:
        return paths
    for block in text.split("Startpoint: ")[1:]:
        lines = block.splitlines()
        endpoint = None
        for line in lines:
            if line.startswith("Endpoint: "):
                endpoint = line.split()[1]
                break
        stages = []
        slack = None
        last_pin = None
        in_data = True
        for line in lines:
            if "data arrival time" in line:
                in_data = False
            match = SLACK.match(line)
            if match:
                slack = float(match.group(1))
            if not in_data:
                continue
            match = STAGE.match(line)
            if match:
                last_pin = match.group(7)
            if match and match.group(1) is not None:
                pin, master = match.group(7), match.group(8)
                if master in ("in", "out") or "/" not in pin:
                    continue
                stages.append({"instance": pin.rsplit("/", 1)[0], "master": master,
                               "delay": float(match.group(4)), "fanout": int(match.group(1))})
        if endpoint is None or slack is None:
            raise SystemExit(f"pick: unparsed path in {report}")
        paths.append({"endpoint": endpoint, "pin": last_pin, "slack": slack, "stages": stages})
    return paths


def read_masters(lefs):
    masters = set()
    for lef in lefs:
        for line in Path(lef).read_text().splitlines():
            if line.startswith("MACRO "):
                masters.add(line.split()[1])
    return masters


def drive_value(text):
    return float(text.replace("p", "."))


def faster(master, masters, allow_slvt):
    """The next change for a cell: a faster flavour first, else the next drive up."""
    match = CELL.match(master)
    if not match:
        return None
    flavour = match.group("flavour")
    position = FLAVOURS.index(flavour)
    top = len(FLAVOURS) if allow_slvt else 2
    if position + 1 < top:
        swapped = master[: -len(flavour)] + FLAVOURS[position + 1]
        if swapped in masters:
            return ("swap", swapped, SWAP_GAIN[flavour])
    base, drive, tail = match.group("base"), drive_value(match.group("drive")), match.group("tail") or ""
    bigger = []
    for other in masters:
        found = CELL.match(other)
        if found and found.group("base") == base and found.group("flavour") == flavour \
                and (found.group("tail") or "") == tail and drive_value(found.group("drive")) > drive:
            bigger.append((drive_value(found.group("drive")), other))
    if bigger:
        return ("size", min(bigger)[1], SIZE_GAIN)
    return None


def main():
    parser = argparse.ArgumentParser(description="Choose the cell changes of one ECO round from timing reports")
    parser.add_argument("--setup", required=True, help="setup report of the slow corner")
    parser.add_argument("--hold", action="append", required=True, help="hold report of a corner")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, for the masters there are")
    parser.add_argument("--setup-target", type=float, default=5.0, help="setup slack aimed at, ps")
    parser.add_argument("--hold-target", type=float, default=2.0, help="hold slack aimed at, ps")
    parser.add_argument("--hold-guard", type=float, default=12.0,
                        help="cells on hold paths below this slack, ps, are not made faster")
    parser.add_argument("--no-slvt", action="store_true", help="swap to LVT at most")
    parser.add_argument("--hold-buffer", default="BUFx2_ASAP7_75t_R")
    parser.add_argument("--out", required=True, help="edit list to write")
    args = parser.parse_args()

    masters = read_masters(args.lef)
    setup_paths = read_paths(args.setup)
    hold_paths = [path for report in args.hold for path in read_paths(report)]

    # Keep cells on near-critical hold paths as they are
    guarded = set()
    for path in hold_paths:
        if path["slack"] < args.hold_guard:
            guarded.update(stage["instance"] for stage in path["stages"])

    # Speed up each failing setup path, worst first, counting the gain of earlier picks
    edits = {}
    unmet = []
    for path in sorted(setup_paths, key=lambda p: p["slack"]):
        if path["slack"] >= args.setup_target:
            continue
        needed = args.setup_target - path["slack"]
        won = sum(stage["delay"] * edits[stage["instance"]][3] for stage in path["stages"]
                  if stage["instance"] in edits)
        candidates = []
        for stage in path["stages"]:
            name, master = stage["instance"], stage["master"]
            if name in edits or name in guarded or FROZEN_MASTERS.match(master):
                continue
            change = faster(master, masters, not args.no_slvt)
            if change:
                candidates.append((stage["delay"] * change[2], name, master, change))
        for gain, name, master, change in sorted(candidates, reverse=True):
            if won >= needed:
                break
            edits[name] = (change[0], master, change[1], change[2])
            won += gain
        if won < needed:
            unmet.append(path["endpoint"])

    # Delay the data of each hold miss ahead of its endpoint, where setup has room
    setup_ends = {path["endpoint"]: path["slack"] for path in setup_paths}
    buffers = []
    worst_hold = {}
    for path in hold_paths:
        if path["slack"] < worst_hold.get(path["endpoint"], (float("inf"), None))[0]:
            worst_hold[path["endpoint"]] = (path["slack"], path["pin"])
    for endpoint, (slack, pin) in sorted(worst_hold.items()):
        if slack >= args.hold_target:
            continue
        if endpoint in setup_ends or pin is None or "/" not in pin:
            unmet.append(endpoint)
            continue
        buffers.append((pin, args.hold_buffer))

    # Write the edit list that the round applies
    with open(args.out, "w") as out:
        for name in sorted(edits):
            kind, old, new, _ = edits[name]
            out.write(f"{kind} {name} {old} {new}\n")
        for pin, cell in buffers:
            out.write(f"buffer {pin} {cell}\n")

    worst_setup = min((path["slack"] for path in setup_paths), default=None)
    print(f"pick: {len(setup_paths)} setup paths read, worst {worst_setup} ps; {len(hold_paths)} hold paths read")
    swaps = sum(1 for edit in edits.values() if edit[0] == "swap")
    print(f"pick: {swaps} swaps, {len(edits) - swaps} resizes, {len(buffers)} hold buffers, "
          f"{len(guarded)} cells held for hold")
    if unmet:
        print(f"pick: {len(unmet)} endpoints the picks may not close: {' '.join(sorted(set(unmet))[:10])}")
    if not edits and not buffers:
        print("pick: timing met, nothing to change")
    return 0


if __name__ == "__main__":
    sys.exit(main())
