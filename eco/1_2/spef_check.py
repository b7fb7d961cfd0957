#!/usr/bin/env python3
# Check that each changed net is one piece in the extraction

import json
import re
import sys

flow = sys.argv[1]
with open(f'{flow}/routes.json') as handle:
    changed = set(json.load(handle))
with open(f'{flow}/final.spef') as handle:
    text = handle.read()
names = dict(re.findall(r'^\*(\d+) (\S+)$', text[:text.index('*PORTS')], re.M))
broken = []
checked = 0
for match in re.finditer(r'^\*D_NET \*(\d+) .*?^\*END', text, re.M | re.S):
    name = names.get(match.group(1), '').replace('\\', '')
    if name not in changed:
        continue
    section = match.group(0)
    pins = re.findall(r'^\*[IP] (\S+)', section[section.index('*CONN'):section.index('*CAP')], re.M)
    edges = re.findall(r'^\d+ (\S+) (\S+) \S+', section[section.index('*RES'):], re.M) if '*RES' in section else []
    neighbours = {}
    for first, second in edges:
        neighbours.setdefault(first, set()).add(second)
        neighbours.setdefault(second, set()).add(first)
    seen = {pins[0]}
    stack = [pins[0]]
    while stack:
        for node in neighbours.get(stack.pop(), ()):
            if node not in seen:
                seen.add(node)
                stack.append(node)
    open_pins = [pin for pin in pins if pin not in seen]
    checked += 1
    if open_pins:
        broken.append(f'{name} ({len(open_pins)} of {len(pins)} pins apart)')
if checked != len(changed):
    sys.exit(f'spef_check: {checked} of {len(changed)} changed nets found in {flow}/final.spef')
if broken:
    sys.exit(f'spef_check: FAIL, changed nets in more than one piece: {", ".join(broken)}')
print(f'spef_check: {checked} changed nets, each one piece in {flow}/final.spef')
