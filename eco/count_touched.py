#!/usr/bin/env python3
"""ECO instance count"""

import argparse
import re
import sys

# Fill, taps and decaps carry no logic, and the ECO places fill anew, so they count on neither side
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|LOCKED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


class CountError(Exception):
    pass


def read_components(path):
    """Instances of a DEF, name to (master, place), physical-only cells left out."""
    cells = {}
    declared = None
    ended = False
    inside = False
    pending = None
    with open(path) as source:
        for line in source:
            if not inside:
                match = re.match(r"^\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                    seen = 0
                continue
            if line.startswith("END COMPONENTS"):
                ended = True
                break
            if pending is not None:
                pending += " " + line.strip()
            else:
                match = COMPONENT.match(line)
                if not match:
                    continue
                pending = line.strip()
            if not pending.endswith(";"):
                continue
            match = COMPONENT.match(pending)
            pending = None
            if not match:
                raise CountError(f"{path}: unparsed component line")
            seen += 1
            name, master, rest = match.group(1), match.group(2), match.group(3)
            if PHYSICAL_ONLY.match(master):
                continue
            place = PLACEMENT.search(rest)
            cells[name] = (master, place.groups()[1:] if place else None)
    if declared is None:
        raise CountError(f"{path}: no COMPONENTS section")
    if not ended:
        raise CountError(f"{path}: section COMPONENTS has no END")
    if seen != declared:
        raise CountError(f"{path}: {seen} components read, {declared} declared")
    if not cells:
        raise CountError(f"{path}: no logic instances")
    return cells


def main():
    parser = argparse.ArgumentParser(description="Count the instances that an ECO touched against its frozen base")
    parser.add_argument("level", help="level name, for the report")
    parser.add_argument("--base", required=True, help="DEF of the frozen base")
    parser.add_argument("--eco", required=True, help="DEF after the ECO's last round")
    parser.add_argument("--limit", type=float, required=True, help="largest share touched, in percent")
    args = parser.parse_args()

    try:
        base = read_components(args.base)
        eco = read_components(args.eco)
    except (CountError, OSError) as error:
        print(f"count {args.level}: FAIL, {error}")
        return 1

    # Compare instance by instance: a new master counts once, a new instance once
    resized = sorted(name for name in base if name in eco and eco[name][0] != base[name][0])
    added = sorted(name for name in eco if name not in base)
    removed = sorted(name for name in base if name not in eco)
    moved = sorted(name for name in base if name in eco and eco[name][1] != base[name][1])
    touched = len(resized) + len(added)
    share = 100.0 * touched / len(base)

    print(f"count {args.level}: basis {len(base)} instances of the frozen base, logic and macros; "
          "fill, taps and decaps left out")
    print(f"count {args.level}: {len(resized)} resized or swapped, {len(added)} added, {len(removed)} removed, "
          f"{len(moved)} moved")
    print(f"count {args.level}: {touched} touched, {share:.2f}% against a limit of {args.limit:.1f}%")
    status = 0
    if removed:
        print(f"count {args.level}: FAIL, the ECO removed instances: {' '.join(removed[:10])}")
        status = 1
    if share > args.limit:
        print(f"count {args.level}: FAIL, {share:.2f}% is over the limit")
        status = 1
    print(f"count {args.level}: {'PASS' if status == 0 else 'FAIL'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
