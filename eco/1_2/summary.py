#!/usr/bin/env python3
# Summary of release 1.2's metal-only ECO

import argparse
import collections
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('--flow', required=True)
parser.add_argument('--output', required=True)
args = parser.parse_args()
reports = os.path.join(args.flow, 'reports')


def read(name):
    path = os.path.join(reports, name) if not os.path.isabs(name) else name
    if not os.path.exists(path):
        sys.exit(f'summary: missing {path}')
    with open(path) as handle:
        return handle.read()


lines = ['# Written by eco/1_2/summary.py from the reports of the ECO stages', '']

# Spare cells used, by kind and cluster
with open(os.path.join(args.flow, 'plan.json')) as handle:
    plan = json.load(handle)
used = collections.Counter()
for name in plan['used']:
    cluster, kind = name.split('_', 2)[1], name.split('_', 2)[2]
    used[(f'spare_{cluster}', kind)] += 1
lines.append('Spare cells used')
for cluster in sorted({c for c, _ in used}):
    kinds = ', '.join(f'{kind} {count}' for (c, kind), count in sorted(used.items()) if c == cluster)
    lines.append(f'  {cluster}: {kinds}')
lines.append(f'  total {sum(used.values())}')
lines.append('')

# Changed nets and their length per layer
lines.append('Nets routed (um per layer, the stubs only for tapped nets)')
for line in read('stubs.txt').splitlines():
    if not line.startswith('#'):
        lines.append('  ' + line)
lines.append('')

# Shapes per layer
lines.append('Shapes changed per layer, against release 1.1')
for line in read('shapes_changed.txt').splitlines():
    if not line.startswith('#'):
        lines.append('  ' + line)
lines.append('')

# Cells: every start cell the same cell in the same place
start = read('start_cells.txt').splitlines()
final = read('final_cells.txt').splitlines()
start_cells = {line.split()[0]: line.split()[1:] for line in start}
final_cells = {line.split()[0]: line.split()[1:] for line in final}
added = sorted(set(final_cells) - set(start_cells))
removed = sorted(set(start_cells) - set(final_cells))
changed = sorted(name for name in set(start_cells) & set(final_cells) if start_cells[name] != final_cells[name])
lines.append(f'Cells: {len(start_cells)} before, {len(final_cells)} after, {len(added)} added, {len(removed)} removed, '
             f'{len(changed)} changed in cell, place, orientation or status')
lines.append('')

# Stage times
lines.append('Stage times')
times = os.path.join(args.flow, 'logs', 'stage_times.txt')
if os.path.exists(times):
    for line in open(times).read().splitlines():
        lines.append('  ' + line)
lines.append('')

# Setup and hold before and after
lines.append('Worst slack (ps), release 1.1 before and release 1.2 after, on each one\'s extracted wires')
lines.append(f'  {"mode":6s} {"corner":8s} {"setup before":>13s} {"setup after":>12s} {"hold before":>12s} '
             f'{"hold after":>11s}')
for mode in ('func', 'shift'):
    figures = {}
    for when in ('before', 'after'):
        for line in read(f'eco12_{when}_{mode}_summary.txt').splitlines()[1:]:
            fields = line.split()
            if len(fields) < 5 or fields[0] not in ('slow', 'typical', 'fast'):
                continue
            figures[(when, fields[0])] = (float(fields[1]), float(fields[3]))
    for corner in ('slow', 'typical', 'fast'):
        if ('before', corner) not in figures or ('after', corner) not in figures:
            sys.exit(f'summary: no {corner} figures for {mode}')
        b, a = figures[('before', corner)], figures[('after', corner)]
        lines.append(f'  {mode:6s} {corner:8s} {b[0]:13.1f} {a[0]:12.1f} {b[1]:12.1f} {a[1]:11.1f}')
lines.append('')
lines.append('Worst slack through the patch (ps)')
for mode in ('func', 'shift'):
    for line in read(f'eco12_after_{mode}_patch_paths.txt').splitlines()[1:]:
        lines.append(f'  {mode:6s} {line}')

with open(args.output, 'w') as handle:
    handle.write('\n'.join(lines) + '\n')
print(f'summary: wrote {args.output}')
