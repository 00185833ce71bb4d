#!/usr/bin/env python3
# Design description of the top's upper bin, made from the base revision's description
#
# The upper bin's top has the base revision's sources, bench, resets and macros; only its
# clocks' sign-off targets differ, and they are the periods that the upper bin's clock limits
# give. This writes the base description with those targets, so that the file list stands in
# one place. The output is a build product and is not committed.

import argparse
import json
import sys
import tomllib


def limit_periods(path):
    # Period of each clock named in the limits file's [[timing.clock]] entries
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    periods = {}
    for clock in limits.get("timing", {}).get("clock", []):
        names = clock.get("name", [])
        if isinstance(names, str):
            names = [names]
        period = clock.get("period_ns")
        for name in names:
            if period is None or "*" in name:
                continue
            periods[name] = float(period)
    return periods


def main():
    parser = argparse.ArgumentParser(description="Write the upper bin's design description from the base's.")
    parser.add_argument("--base", required=True, help="the base revision's design description")
    parser.add_argument("--limits", required=True, help="the upper bin's clock limits")
    parser.add_argument("--out", required=True, help="the upper bin's design description to write")
    args = parser.parse_args()

    try:
        with open(args.base) as handle:
            design = json.load(handle)
        periods = limit_periods(args.limits)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"upper bin design: cannot read the inputs: {error}", file=sys.stderr)
        return 1

    clocks = design.get("clocks")
    if not isinstance(clocks, list) or not clocks:
        print(f"upper bin design: {args.base} names no clocks", file=sys.stderr)
        return 1
    for clock in clocks:
        port = clock.get("port")
        if port not in periods:
            print(f"upper bin design: {args.limits} gives no period for clock {port}", file=sys.stderr)
            return 1
        if "target_ns" not in clock:
            print(f"upper bin design: clock {port} in {args.base} has no target_ns", file=sys.stderr)
            return 1
        print(f"upper bin design: {port} target {clock['target_ns']} ns -> {periods[port]} ns")
        clock["target_ns"] = periods[port]

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"upper bin design: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
