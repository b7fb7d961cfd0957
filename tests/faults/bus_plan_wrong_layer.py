#!/usr/bin/env python3
"""Deliberate test bug: the bus table puts the feedthrough on M2 to M4, where little of its wire runs.

make bus-plan-check must fail on the layers of the feedthrough. The table's layer column is edited in place
rather than by a patch, so that the fault still applies after make bus-plan-table renews the slack column.
"""
import os
import re
import sys

path = sys.argv[1]
text = open(path).read()
row = re.compile(r'^(   "Feedthrough", 265, "[^"]*", )"M5-M7"', re.M)
faulty, count = row.subn(r'\1"M2-M4"', text)
if count != 1:
    sys.exit(f"bus-plan fault: found {count} feedthrough rows on M5-M7 in {path}, expected 1")

# Replace the file rather than write through it, so that a link is never followed
os.remove(path)
open(path, "w").write(faulty)
print(f"bus-plan fault: the feedthrough's layers set to M2-M4 in {path}")
