#!/usr/bin/env python3
# Static IR drop summed over both levels

import argparse
import json
import re
import sys

RAILS = ("VDD", "VSS")
DROP = re.compile(r"^\s*(\d+(?:\.\d+)?)\s*%")


def level_drops(path, level):
    # Read each rail's drop from the ir check of a sign-off report
    print(f"ir: reading {path}", flush=True)
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return None, f"{level}: cannot read {path}: {error}"
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict) or not check.get("items"):
        return None, f"{level}: {path} holds no ir check"
    drops = {}
    for item in check["items"]:
        name = str(item.get("name", ""))
        match = DROP.match(str(item.get("text", "")))
        if name.startswith("drop/") and match:
            drops[name[len("drop/"):]] = float(match.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        return None, f"{level}: no drop figure for {', '.join(missing)} in {path}"
    return drops, None


def main():
    parser = argparse.ArgumentParser(description="Add the partition's static IR drop to the top's, rail by rail.")
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--part", required=True, help="report.json of the partition's sign-off run")
    parser.add_argument("--limit", type=float, default=2.0, help="drop allowed per rail, percent of the supply")
    args = parser.parse_args()

    misses = []
    levels = {}
    for level, path in (("bin_engine", args.part), ("binner", args.top)):
        drops, error = level_drops(path, level)
        if error:
            print(f"ir: MISS {error}", flush=True)
            misses.append(error)
        else:
            levels[level] = drops

    print(f"\n{'rail':<6} {'bin_engine %':>13} {'binner %':>10} {'sum %':>8} {'limit %':>8}")
    for rail in RAILS:
        part = levels.get("bin_engine", {}).get(rail)
        top = levels.get("binner", {}).get(rail)
        shown = [f"{value:.3f}" if value is not None else "missing" for value in (part, top)]
        if part is None or top is None:
            print(f"{rail:<6} {shown[0]:>13} {shown[1]:>10} {'missing':>8} {args.limit:>8.2f}")
            continue
        total = part + top
        print(f"{rail:<6} {shown[0]:>13} {shown[1]:>10} {total:>8.3f} {args.limit:>8.2f}")
        if total > args.limit:
            misses.append(f"{rail} drops {total:.3f}% over both levels")
    print()
    if misses:
        print(f"IR SUM FAIL: {len(misses)} misses", flush=True)
        sys.exit(1)
    print(f"IR SUM PASS: every rail within {args.limit}% over both levels", flush=True)


if __name__ == "__main__":
    main()
