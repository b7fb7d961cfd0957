#!/usr/bin/env python3
# Worst paths of a sign-off run

import re
import sys
from pathlib import Path

run = Path(sys.argv[1]) if len(sys.argv) > 1 else Path("build/signoff/tiber_kem")
label = sys.argv[2] if len(sys.argv) > 2 else run.name
listed = 5


# Split a report into paths with their slack
def read_paths(report):
    text = report.read_text()
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        match = re.search(r"^\s*(-?\d+\.\d+)\s+slack", block, re.MULTILINE)
        start = re.search(r"^Startpoint: (\S+)", block, re.MULTILINE)
        end = re.search(r"^Endpoint: (\S+)", block, re.MULTILINE)
        if match and start and end:
            paths.append((float(match.group(1)), start.group(1), end.group(1), block.strip()))
    if not paths:
        raise SystemExit(f"worst-paths: no path with a slack in {report}")
    return sorted(paths)


lines = [f"Worst paths of sign-off run {label}, written by flow/worst_paths.py from {run}/timing", ""]
full = []
for mode in ("func", "shift"):
    for corner in ("SS", "TT", "FF"):
        for check in ("setup", "hold"):
            report = run / "timing" / mode / corner / f"{check}.rpt"
            if not report.exists():
                raise SystemExit(f"worst-paths: {report} is missing")
            paths = read_paths(report)
            lines.append(f"{mode} {corner} {check}")
            for slack, start, end, _ in paths[:listed]:
                lines.append(f"  {1000 * slack:8.1f} ps  {start} -> {end}")
            lines.append("")
            if (check, corner) in (("setup", "SS"), ("hold", "FF")):
                full.append(f"{mode} {corner} {check}, worst path\n\n{paths[0][3]}\n")

print("\n".join(lines + full))
