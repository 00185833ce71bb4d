#!/usr/bin/env python3
# Flat timing across the hierarchy

import argparse
import concurrent.futures
import glob
import os
import shlex
import subprocess
import sys
import time

# The clock gates' arcs carry a condition on their enables, under which the timer passes no
# edge while case analysis holds scan_en. Sign-off times the registers behind them, so the
# views are read without that condition.
GATE_CONDITION = 'when : "(ENA) + (!ENA * SE)";'
PARTITIONS = [f"u_part{index}" for index in range(8)]


class Judge:
    def __init__(self):
        self.misses = []

    def miss(self, text):
        self.misses.append(text)
        print(f"flat: MISS {text}", flush=True)


def register_views(kit, corners, folder, judge):
    os.makedirs(folder, exist_ok=True)
    for corner in corners:
        sources = sorted(glob.glob(f"{kit}/lib/NLDM/asap7sc7p5t_SEQ_*VT_{corner}_nldm_*.lib"))
        if len(sources) != 3:
            judge.miss(f"expected the RVT, LVT and SLVT register views at {corner}, found {len(sources)}")
            continue
        for source in sources:
            with open(source) as handle:
                lines = handle.readlines()
            kept = [line for line in lines if line.strip() != GATE_CONDITION]
            if len(kept) == len(lines):
                judge.miss(f"{os.path.basename(source)} has no clock gate condition to drop")
            with open(os.path.join(folder, os.path.basename(source)), "w") as handle:
                handle.writelines(kept)
    print(f"flat: register views without gate conditions in {folder}", flush=True)


def run_session(args, mode, corner, views):
    reports = os.path.join(args.out, mode, corner)
    os.makedirs(reports, exist_ok=True)
    stale = os.path.join(reports, "figures.tsv")
    if os.path.exists(stale):
        os.remove(stale)
    env = dict(os.environ, FLAT_CORNER=corner, FLAT_MODE=mode, FLAT_TOP=args.top, FLAT_PART=args.part,
               FLAT_REPORTS=reports, FLAT_PERIOD=str(args.period), FLAT_REGISTER_VIEWS=views)
    log = os.path.join(reports, "session.log")
    print(f"flat: {mode} {corner} started, log in {log}", flush=True)
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.call(shlex.split(args.tool) + [args.script], env=env, stdout=handle,
                                 stderr=subprocess.STDOUT)
    print(f"flat: {mode} {corner} ended with status {status} after {time.time() - start:.0f} s", flush=True)
    return status


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            figures.setdefault(fields[0], []).append(fields[1:])
    return figures


def number(text):
    return float(text)


def main():
    parser = argparse.ArgumentParser(description="Time the binner flat, one session a corner and mode.")
    parser.add_argument("--tool", required=True, help="layout tool command that runs a Tcl script")
    parser.add_argument("--script", default="scripts/flat_timing.tcl")
    parser.add_argument("--top", required=True, help="sign-off output folder of the top")
    parser.add_argument("--part", required=True, help="sign-off output folder of the partition")
    parser.add_argument("--out", required=True, help="folder for the reports")
    parser.add_argument("--period", type=float, required=True, help="core clock period of mode func in ps")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--jobs", type=int, default=2, help="sessions side by side")
    args = parser.parse_args()

    judge = Judge()

    # Check the inputs of both levels
    inputs = [f"{args.top}/layout/final.v", f"{args.part}/layout/final.v"]
    for corner in args.corners:
        inputs += [f"{args.top}/parasitics/{corner}.spef", f"{args.part}/parasitics/{corner}.spef"]
    missing = [path for path in inputs if not os.path.isfile(path) or os.path.getsize(path) == 0]
    for path in missing:
        judge.miss(f"input {path} is missing or empty")
    kit = os.environ.get("FLOW_HOME", "") + "/platforms/asap7"
    if not missing:
        views = os.path.join(args.out, "register_views")
        register_views(kit, args.corners, views, judge)

    # Run the sessions
    sessions = [(mode, corner) for mode in args.modes for corner in args.corners]
    status = {}
    if not judge.misses:
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {pool.submit(run_session, args, mode, corner, views): (mode, corner) for mode, corner in sessions}
            for future in concurrent.futures.as_completed(futures):
                status[futures[future]] = future.result()

    # Read and judge each session's figures
    rows = []
    clocks = []
    skews = []
    paths = []
    for mode, corner in sessions:
        if (mode, corner) not in status:
            continue
        label = f"{mode} {corner}"
        path = os.path.join(args.out, mode, corner, "figures.tsv")
        if status[(mode, corner)] != 0:
            judge.miss(f"{label}: the session failed (status {status[(mode, corner)]}), see its session.log")
        try:
            figures = read_figures(path)
            if "done" not in figures:
                raise ValueError("the session stopped before its last figure")
            setup = figures["setup"][0]
            hold = figures["hold"][0]
            loops = int(figures["loop_edges"][0][0])
            rows.append((label, number(setup[1]), number(setup[2]), int(setup[3]), number(hold[1]), number(hold[2]),
                         int(hold[3]), int(setup[0]), loops))
            if number(setup[1]) < 0:
                judge.miss(f"{label}: setup WNS {setup[1]} ps on {setup[3]} endpoints")
            if number(hold[1]) < 0:
                judge.miss(f"{label}: hold WNS {hold[1]} ps on {hold[3]} endpoints")
            if loops:
                judge.miss(f"{label}: {loops} timing arcs broken in combinational loops, paths through them untimed")
            groups = {" ".join(fields[:2]): fields for fields in figures.get("insertion", [])}
            for needed in ["clk_core top", "clk_core partitions", "clk_core all"] + [f"clk_core {p}" for p in PARTITIONS]:
                if needed not in groups or int(groups[needed][2]) == 0:
                    judge.miss(f"{label}: no clock arrival for {needed} registers")
            for key in sorted(groups):
                fields = groups[key]
                if key.split()[1] in PARTITIONS:
                    continue
                clocks.append((label, key, int(fields[2])) + tuple(number(value) for value in fields[3:7]))
            if "port_skew" not in figures:
                judge.miss(f"{label}: no register pair across a partition port")
            else:
                count, low, high = figures["port_skew"][0]
                skews.append((label, int(count), number(low), number(high)))
            for kind in ("setup_path", "hold_path"):
                for fields in figures.get(kind, [])[:3]:
                    paths.append((label, kind.split("_")[0], number(fields[0]), fields[1], fields[2]))
        except (OSError, KeyError, IndexError, ValueError) as error:
            judge.miss(f"{label}: cannot read {path}: {type(error).__name__} {error}")

    # Print the tables
    if rows:
        print("\nflat: slack in ps")
        print(f"{'mode corner':<12} {'setup WNS':>10} {'setup TNS':>10} {'fail':>6} {'hold WNS':>10} {'hold TNS':>10} "
              f"{'fail':>6} {'endpoints':>10} {'loops':>6}")
        for label, swns, stns, sfail, hwns, htns, hfail, ends, loops in rows:
            print(f"{label:<12} {swns:>10.2f} {stns:>10.2f} {sfail:>6} {hwns:>10.2f} {htns:>10.2f} {hfail:>6} "
                  f"{ends:>10} {loops:>6}")
    if clocks:
        print("\nflat: clock arrival at registers in ps, midway between early and late")
        print(f"{'mode corner':<12} {'clock registers':<24} {'count':>7} {'min':>7} {'mean':>7} {'max':>7} {'skew':>7}")
        for label, key, count, low, mean, high, spread in clocks:
            print(f"{label:<12} {key:<24} {count:>7} {low:>7.1f} {mean:>7.1f} {high:>7.1f} {spread:>7.1f}")
    if skews:
        print("\nflat: skew across partition ports in ps, capture minus launch")
        print(f"{'mode corner':<12} {'pairs':>7} {'min':>7} {'max':>7}")
        for label, count, low, high in skews:
            print(f"{label:<12} {count:>7} {low:>7.1f} {high:>7.1f}")
    if paths:
        print("\nflat: worst paths")
        for label, kind, slack, start, end in paths:
            print(f"{label:<12} {kind:<6} {slack:>9.2f}  {start} -> {end}")

    print()
    if judge.misses:
        print(f"FLAT TIMING FAIL: {len(judge.misses)} misses", flush=True)
        sys.exit(1)
    print(f"FLAT TIMING PASS: {len(rows)} sessions, no negative slack", flush=True)


if __name__ == "__main__":
    main()
