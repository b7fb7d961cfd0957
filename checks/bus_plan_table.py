#!/usr/bin/env python3
"""Renew the stage-slack column of the bus table in doc/bus_plan.rst from a bus-plan check log.

Usage: bus_plan_table.py LOG RUN [TABLE]

LOG is the log of make bus-plan-check on a routed database (its 'slack BUS: measured ...' lines),
RUN the name of the run that built that database (r09, for example). The script rewrites the
slack column of every row, and the run named in the table's caption and in the sentences that
name the run of the table's figures. It stops, and writes nothing, when a row of the table has
no measured line in the log or the log has a bus that the table lacks.
"""
import re
import sys


def measured_slacks(log_path):
    slacks = {}
    pattern = re.compile(r"^(?:PASS|FAIL) slack (.+?): measured (.+?) ps, table")
    with open(log_path) as log:
        for line in log:
            match = pattern.match(line)
            if match:
                slacks[match.group(1)] = match.group(2)
    return slacks


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    log_path, run = sys.argv[1], sys.argv[2]
    table_path = sys.argv[3] if len(sys.argv) == 4 else "doc/bus_plan.rst"
    if not re.fullmatch(r"r\d+", run):
        sys.exit(f"bus-plan-table: '{run}' is not a run name such as r09")
    slacks = measured_slacks(log_path)
    if not slacks:
        sys.exit(f"bus-plan-table: no measured slack in {log_path}")

    lines = open(table_path).read().split("\n")
    seen = set()
    out = []
    in_table = False
    for line in lines:
        if line.startswith(".. csv-table:: Long buses of run "):
            in_table = True
            line = f".. csv-table:: Long buses of run {run}"
        elif in_table and line.startswith('   "'):
            name = re.match(r'\s*"([^"]*)"', line).group(1)
            if name not in slacks:
                sys.exit(f"bus-plan-table: the log has no measured slack for {name}")
            seen.add(name)
            line = re.sub(r'"[^"]*"\s*$', f'"{slacks[name]}"', line)
        elif in_table and line and not line.startswith("   "):
            in_table = False
        line = re.sub(r"(The table gives every long bus of run )r\d+", rf"\g<1>{run}", line)
        line = re.sub(r"^(The figures come from run )r\d+( \(the slack column was renewed from the check's log"
                      r" on its database)", rf"\g<1>{run}\g<2>", line)
        out.append(line)
    missing = set(slacks) - seen
    if missing:
        sys.exit(f"bus-plan-table: the table lacks {', '.join(sorted(missing))}")
    with open(table_path, "w") as table:
        table.write("\n".join(out))
    print(f"bus-plan-table: renewed the slack of {len(seen)} buses in {table_path} for run {run}")


if __name__ == "__main__":
    main()
