# Merge the scratch session's wiring into the patched database and count the shapes that changed

import collections
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import odb
import wires

OUT = os.environ['ECO12_OUT']
START = os.environ['ECO12_START']
REPORTS = os.path.join(OUT, 'reports')


def log(text):
    print(f'merge: {text}', flush=True)


openroad_tech, design, block = wires.load_block(odb_path=os.path.join(OUT, 'patch.odb'))
tech = block.getDb().getTech()
plan = wires.read_json(os.path.join(OUT, 'plan.json'))
routes = wires.read_json(os.path.join(OUT, 'routes.json'))

# Nodes of a wiring: each point of a path on its layer, a via's point on both of its layers
def nodes(elements):
    found = set()
    for element in elements:
        layer = element['layer']
        x = y = None
        for op in element['ops']:
            if op[0] in ('point', 'point_ext'):
                x, y = op[1], op[2]
                found.add((layer, x, y))
            elif op[0] == 'via':
                via = tech.findVia(op[1])
                layer = via.getTopLayer().getName() if via.getBottomLayer().getName() == layer else \
                    via.getBottomLayer().getName()
                found.add((layer, x, y))
    return found


# Join a stub to its net where it ends. Extraction joins wires only at shared points, so a stub that
# ends inside a wire splits that wire there, and one that ends inside a via's landing gets a piece of
# wire on the landing up to the via's point.
def join(existing, stub):
    ends = nodes(stub)
    joined = []
    links = []
    for element in existing:
        kinds = [op[0] for op in element['ops']]
        if kinds in (['point', 'point'], ['point', 'point_ext'], ['point_ext', 'point'], ['point_ext', 'point_ext']):
            (_, x1, y1, *_), (_, x2, y2, *_) = element['ops']
            inside = sorted({(x, y) for layer, x, y in ends if layer == element['layer'] and (x, y) not in
                             ((x1, y1), (x2, y2)) and ((x1 == x2 == x and min(y1, y2) < y < max(y1, y2)) or
                                                        (y1 == y2 == y and min(x1, x2) < x < max(x1, x2)))},
                            key=lambda point: abs(point[0] - x1) + abs(point[1] - y1))
            if inside:
                points = [element['ops'][0]] + [['point', x, y] for x, y in inside] + [element['ops'][1]]
                for first, second in zip(points, points[1:]):
                    joined.append({'layer': element['layer'], 'type': element['type'], 'ops': [first, second],
                                   **({'rule': element['rule']} if element.get('rule') else {})})
                continue
        if kinds == ['point', 'via']:
            px, py = element['ops'][0][1:3]
            via = tech.findVia(element['ops'][1][1])
            for box in via.getBoxes():
                layer = box.getTechLayer().getName()
                if layer not in wires.LOWER_ROUTING:
                    continue
                for end_layer, x, y in ends:
                    if end_layer == layer and (x, y) != (px, py) and px + box.xMin() <= x <= px + box.xMax() and \
                            py + box.yMin() <= y <= py + box.yMax():
                        corner = [['point', x, y], ['point', px, y], ['point', px, py]]
                        corner = [op for index, op in enumerate(corner) if index == 0 or op[1:] != corner[index - 1][1:]]
                        links.append({'layer': layer, 'type': 'ROUTED', 'ops': corner})
        joined.append(element)
    return joined, links


# A stub segment that lies on a wire of its net adds nothing but a loop, which extraction leaves open:
# it split eco_net_39, whose stub ran along the wire it landed on
def covered(element, existing):
    ops = element['ops']
    if len(ops) != 2 or any(op[0] not in ('point', 'point_ext') for op in ops):
        return False
    (x1, y1), (x2, y2) = ops[0][1:3], ops[1][1:3]
    for other in existing:
        other_ops = other['ops']
        if other['layer'] != element['layer'] or len(other_ops) != 2 or \
                any(op[0] not in ('point', 'point_ext') for op in other_ops):
            continue
        (a1, b1), (a2, b2) = other_ops[0][1:3], other_ops[1][1:3]
        if y1 == y2 == b1 == b2 and min(a1, a2) <= min(x1, x2) and max(x1, x2) <= max(a1, a2):
            return True
        if x1 == x2 == a1 == a2 and min(b1, b2) <= min(y1, y2) and max(y1, y2) <= max(b1, b2):
            return True
    return False


# Add each stub after the net's wiring; a net routed whole gets its wiring anew
joins = []
for name, elements in sorted(routes.items()):
    net = block.findNet(name)
    if name in plan['stubs']:
        if net.getWire() is None:
            raise SystemExit(f'merge: stub net {name} has no wiring to join')
        existing = wires.decode(net.getWire())
        elements = [element for element in elements if not covered(element, existing)]
        joined, links = join(existing, elements)
        if not (nodes(elements) & nodes(existing + links)) and not links and len(joined) == len(existing):
            raise SystemExit(f'merge: the stub of {name} shares no point with the net')
        wires.encode(net.getWire(), joined + links + elements, tech)
        joins.append(f'{name}: {len(routes[name]) - len(elements)} stub wires on the net\'s own wire dropped, '
                     f'{len(joined) - len(existing)} wires split, {len(links)} landing pieces')
    else:
        if net.getWire() is not None:
            raise SystemExit(f'merge: {name} is routed whole but still has wiring')
        wires.encode(odb.dbWire_create(net), elements, tech)
log(f'{len(routes)} nets merged')
for line in joins:
    log('  ' + line)
design.writeDb(os.path.join(OUT, 'route.odb'))
log(f'wrote {OUT}/route.odb')

# Check the routing rules around the change with the detailed router's own checker, which sees the new
# wires against every neighbour, and compare with release 1.1 over the same area
x1 = min(op[1] for elements in routes.values() for e in elements for op in e['ops'] if op[0].startswith('point'))
y1 = min(op[2] for elements in routes.values() for e in elements for op in e['ops'] if op[0].startswith('point'))
x2 = max(op[1] for elements in routes.values() for e in elements for op in e['ops'] if op[0].startswith('point'))
y2 = max(op[2] for elements in routes.values() for e in elements for op in e['ops'] if op[0].startswith('point'))
box = f'{x1 - 2000} {max(0, y1 - 2000)} {x2 + 2000} {y2 + 2000}'
design.evalTclString(f'set_thread_count {os.environ.get("ECO12_THREADS", "8")}')
after_report = os.path.join(REPORTS, 'route_drc.rpt')
design.evalTclString(f'drt::check_drc -box {{{box}}} -output_file {after_report}')


def violations(path):
    found = []
    with open(path) as handle:
        text = handle.read()
    for block_text in text.split('violation type: ')[1:]:
        kind = block_text.splitlines()[0].strip()
        sources = re.findall(r'net:(\S+)', block_text)
        match = re.search(r'bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)', block_text)
        if not match:
            raise SystemExit(f'merge: cannot read a violation in {path}')
        found.append((kind, sources, [float(v) for v in match.groups()[:4]], match.group(5)))
    return found


start_report = os.path.join(REPORTS, 'route_drc_start.rpt')
script = os.path.join(OUT, 'route_drc_start.tcl')
with open(script, 'w') as handle:
    handle.write(f'read_db {START}\nset_thread_count {os.environ.get("ECO12_THREADS", "8")}\n'
                 f'drt::check_drc -box {{{box}}} -output_file {start_report}\n')
if subprocess.call(['openroad', '-no_init', '-no_splash', '-exit', '-log', os.path.join(OUT, 'logs', 'route_drc_start.log'),
                    script], stdout=subprocess.DEVNULL) != 0 or not os.path.exists(start_report):
    raise SystemExit('merge: the check of release 1.1 over the same area did not run')
changed = set(routes) | {name for name in plan['stubs']}
after = violations(after_report)
known = {(kind, tuple(box_values), layer) for kind, _, box_values, layer in violations(start_report)}
new = [v for v in after if set(v[1]) & changed and (v[0], tuple(v[2]), v[3]) not in known]
log(f'{len(after)} markers of the router\'s checker in {box} (dbu), {len(new)} of them on changed nets')
if new:
    blockages_path = os.path.join(OUT, 'blockages.json')
    blockages = wires.read_json(blockages_path) if os.path.exists(blockages_path) else []
    dbu = block.getDbUnitsPerMicron()
    for kind, sources, (bx1, by1, bx2, by2), layer in new:
        blockages.append([layer, int(bx1 * dbu) - 30, int(by1 * dbu) - 30, int(bx2 * dbu) + 30, int(by2 * dbu) + 30])
        log(f'  {kind} {" ".join(sources)} on {layer} at ({bx1}, {by1})')
    wires.write_json(blockages_path, blockages)
    log(f'{len(blockages)} blockages written for the next attempt')
    sys.exit(3)


# Every wire, via, patch and special shape of a database, by layer
def shapes_by_layer(database_block):
    counts = collections.defaultdict(collections.Counter)
    for net in database_block.getNets():
        if net.getWire() is not None:
            for element in wires.decode(net.getWire()):
                for shape in wires.element_shapes(element, tech):
                    counts[shape[0]][(net.getName(),) + shape[1:]] += 1
        for special in net.getSWires():
            for box in special.getWires():
                if box.isVia():
                    x, y = box.getViaXY()
                    via = box.getTechVia() or box.getBlockVia()
                    for via_box in via.getBoxes():
                        counts[via_box.getTechLayer().getName()][(net.getName(), 'special', x + via_box.xMin(),
                                                                  y + via_box.yMin(), x + via_box.xMax(),
                                                                  y + via_box.yMax())] += 1
                else:
                    counts[box.getTechLayer().getName()][(net.getName(), 'special', box.xMin(), box.yMin(),
                                                          box.xMax(), box.yMax())] += 1
    for fill in database_block.getFills():
        rect = fill.getRect()
        counts[fill.getTechLayer().getName()][('fill', rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())] += 1
    return counts


after = shapes_by_layer(block)
start_tech, start_design, start_block = wires.load_block(odb_path=START)
before = shapes_by_layer(start_block)
layers = [layer.getName() for layer in tech.getLayers() if layer.getType() in ('ROUTING', 'CUT')]
report = open(os.path.join(REPORTS, 'shapes_changed.txt'), 'w')
report.write('# Written by eco/1_2/merge.py: shapes of every net, special nets included, in release 1.1\'s final\n'
             '# database and in release 1.2\'s routed one, by layer\n')
report.write(f'{"layer":6s} {"before":>9s} {"after":>9s} {"removed":>8s} {"added":>8s}  held\n')
held_changed = []
for layer in layers:
    removed = sum((before[layer] - after[layer]).values())
    added = sum((after[layer] - before[layer]).values())
    held = layer in wires.HELD_LAYERS
    report.write(f'{layer:6s} {sum(before[layer].values()):9d} {sum(after[layer].values()):9d} {removed:8d} '
                 f'{added:8d}  {"yes" if held else "no"}\n')
    if held and (removed or added):
        held_changed.append(layer)
report.close()
if held_changed:
    raise SystemExit(f'merge: shapes changed on held layers {", ".join(held_changed)}')
log(f'no shape changed on {", ".join(wires.HELD_LAYERS)}, see {REPORTS}/shapes_changed.txt')
