#!/usr/bin/env python3
# Summary of the release 1.1 ECO

import argparse
import glob
import re
from collections import Counter


def read_cells(path):
    cells = {}
    with open(path) as handle:
        for line in handle:
            name, master, x, y, orient = line.split()[:5]
            cells[name] = (master, int(x), int(y), orient)
    return cells


def read_timing(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5 and fields[0] in ("slow", "typical", "fast"):
                figures[fields[0]] = [float(field) for field in fields[1:]]
    if set(figures) != {"slow", "typical", "fast"}:
        raise SystemExit(f"summary: {path} lacks a corner")
    return figures


def is_filler(master):
    return master.startswith("FILLER")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    reports = args.reports

    # Compare every start instance with the final database
    start = read_cells(f"{reports}/start_cells.txt")
    final = read_cells(f"{reports}/final_cells.txt")
    removed = [name for name in start if name not in final]
    removed_cells = sorted(name for name in removed if not is_filler(start[name][0]))
    removed_fillers = [name for name in removed if is_filler(start[name][0])]
    resized = sorted(name for name in start if name in final and final[name][0] != start[name][0])
    moved = sorted(name for name in start if name in final and final[name][1:] != start[name][1:])
    added = [name for name in final if name not in start]

    # Sort the new cells by kind
    groups = {"patch": Counter(), "spare": Counter(), "filler": Counter()}
    areas = {"patch": 0.0, "spare": 0.0}
    for name in added:
        master = final[name][0]
        if is_filler(master):
            groups["filler"][master] += 1
        elif name.startswith("spare_"):
            groups["spare"][master] += 1
        else:
            groups["patch"][master] += 1

    # Take the spares' count, area and coverage from the patch log
    spare_line = ""
    with open(f"{args.logs}/patch.log") as handle:
        for line in handle:
            if line.startswith("spares: ") and ("cells in" in line or "within" in line or "grid" in line):
                spare_line += line.replace("spares: ", "  ")

    # Nets rerouted and router violations
    with open(f"{reports}/route_nets.txt") as handle:
        rerouted = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    violations = None
    for path in sorted(glob.glob(f"{args.logs}/route_route_*.log")):
        with open(path) as handle:
            for line in handle:
                match = re.match(r"route: (\d+) violations after detailed routing", line)
                if match:
                    violations = int(match.group(1))
    if violations is None:
        raise SystemExit("summary: no detailed routing result in the route logs")

    # Stage times, the last run of each step
    times = {}
    with open(f"{args.logs}/stage_times.txt") as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 3 and fields[-1] == "s":
                times[fields[0]] = float(fields[-2])

    with open(args.output, "w") as out:
        out.write("# Written by eco/summary.py from the ECO's reports and logs\n\n")
        out.write("Cells added by the patch\n")
        for master, count in sorted(groups["patch"].items()):
            out.write(f"  {master:28s} {count:5d}\n")
        out.write(f"  {'total':28s} {sum(groups['patch'].values()):5d}\n\n")
        out.write("Spare cells\n")
        for master, count in sorted(groups["spare"].items()):
            out.write(f"  {master:28s} {count:5d}\n")
        out.write(f"  {'total':28s} {sum(groups['spare'].values()):5d}\n")
        out.write(spare_line + "\n")
        out.write(f"Fillers: {len(removed_fillers)} start fillers displaced by new cells, "
                  f"{sum(groups['filler'].values())} new fillers in the gaps\n\n")
        out.write(f"Start cells removed: {len(removed_cells)}\n")
        for name in removed_cells:
            out.write(f"  {name} {start[name][0]}\n")
        out.write(f"Start cells resized: {len(resized)}\n")
        for name in resized:
            out.write(f"  {name} {start[name][0]} -> {final[name][0]}\n")
        out.write(f"Start cells moved: {len(moved)}\n")
        for name in moved:
            out.write(f"  {name}\n")
        out.write(f"\nNets rerouted: {len(rerouted)}\n")
        out.write(f"Detailed routing violations: {violations}\n\n")
        out.write("Worst slack in ps (setup WNS / hold WNS), release 1.0 final and release 1.1 final\n")
        out.write(f"  {'mode':6s} {'corner':8s} {'setup 1.0':>10s} {'setup 1.1':>10s} {'hold 1.0':>10s} {'hold 1.1':>10s}\n")
        for mode in ("func", "shift"):
            before = read_timing(f"{reports}/eco_before_{mode}_summary.txt")
            after = read_timing(f"{reports}/eco_after_{mode}_summary.txt")
            for corner in ("slow", "typical", "fast"):
                out.write(f"  {mode:6s} {corner:8s} {before[corner][0]:10.1f} {after[corner][0]:10.1f} "
                          f"{before[corner][2]:10.1f} {after[corner][2]:10.1f}\n")
        out.write("\nStage times\n")
        for stage, seconds in times.items():
            out.write(f"  {stage:24s} {seconds:8.0f} s\n")
    print(f"summary: wrote {args.output}")


if __name__ == "__main__":
    main()
