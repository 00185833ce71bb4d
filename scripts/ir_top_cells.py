#!/usr/bin/env python3
# Static IR drop of the top's own cells

import argparse
import csv
import re
import sys

RAILS = {"VDD": "power", "VSS": "ground"}


def worst_drop(path, rail, supply, blocks):
    # Read the solver's voltage at every pin of the rail, leaving out the hardened blocks' own nodes
    print(f"ir: reading {path}", flush=True)
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        return None, None, f"cannot read {path}: {error}"
    if not rows or "Voltage" not in rows[0] or "Instance" not in rows[0]:
        return None, None, f"{path} has no Instance and Voltage columns"
    worst = None
    where = None
    skipped = 0
    for row in rows:
        if blocks.fullmatch(row["Instance"]):
            skipped += 1
            continue
        try:
            volts = float(row["Voltage"])
        except ValueError:
            return None, None, f"{path}: unreadable voltage {row['Voltage']!r}"
        drop = supply - volts if RAILS[rail] == "power" else volts
        if worst is None or drop > worst:
            worst = drop
            where = f"{row['Instance']} ({row['X location']}, {row['Y location']})"
    if worst is None:
        return None, None, f"{path} holds no pin outside the hardened blocks"
    print(f"ir: {rail}: {len(rows) - skipped} pins of the top, {skipped} block nodes left out", flush=True)
    return 100.0 * worst / supply, where, None


def main():
    parser = argparse.ArgumentParser(description="Worst static drop at the top's own cells, from the solver's voltage files.")
    parser.add_argument("--ir", required=True, help="ir folder of the top's sign-off run")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in volts")
    parser.add_argument("--blocks", default=r"u_part[0-7]", help="instance names of the hardened blocks, a regular expression")
    parser.add_argument("--limit", type=float, default=0.6, help="the top's share of the drop, percent of the supply")
    args = parser.parse_args()

    blocks = re.compile(args.blocks)
    misses = []
    print(f"\n{'rail':<6} {'top cells %':>12} {'limit %':>8}  worst pin")
    for rail in RAILS:
        percent, where, error = worst_drop(f"{args.ir}/{rail}.voltage.csv", rail, args.supply, blocks)
        if error:
            print(f"ir: MISS {error}", flush=True)
            misses.append(error)
            continue
        print(f"{rail:<6} {percent:>12.3f} {args.limit:>8.2f}  {where}", flush=True)
        if percent > args.limit:
            misses.append(f"{rail} drops {percent:.3f}% at the top's cells")
    print()
    if misses:
        print(f"IR TOP CELLS FAIL: {len(misses)} misses", flush=True)
        sys.exit(1)
    print(f"IR TOP CELLS PASS: every rail within {args.limit}% at the top's own cells", flush=True)


if __name__ == "__main__":
    main()
