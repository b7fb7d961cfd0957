# Merge the scratch session's wiring into the patched database and count the shapes that changed

import collections
import os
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

# Add each stub after the net's wiring; a net routed whole gets its wiring anew
for name, elements in sorted(routes.items()):
    net = block.findNet(name)
    if name in plan['stubs']:
        if net.getWire() is None:
            raise SystemExit(f'merge: stub net {name} has no wiring to join')
        wires.encode(net.getWire(), elements, tech, append=True)
    else:
        if net.getWire() is not None:
            raise SystemExit(f'merge: {name} is routed whole but still has wiring')
        wires.encode(odb.dbWire_create(net), elements, tech)
log(f'{len(routes)} nets merged')
design.writeDb(os.path.join(OUT, 'route.odb'))
log(f'wrote {OUT}/route.odb')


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
