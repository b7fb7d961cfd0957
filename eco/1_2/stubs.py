# Route release 1.2's connections on M2 to M4 in a scratch session

import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import odb
import wires

OUT = os.environ['ECO12_OUT']
PLATFORM = os.environ['PLATFORM_DIR']
REPORTS = os.path.join(OUT, 'reports')
LEFS = [f'{PLATFORM}/lef/{name}' for name in ('asap7_tech_1x_201209.lef', 'asap7sc7p5t_28_L_1x_220121a.lef',
                                              'fakeram_256x128.lef', 'fakeram_256x64.lef')]
TARGET_HALF = 400
start = time.time()


def log(text):
    print(f'stubs: {text} ({time.time() - start:.0f} s)', flush=True)


# Read the patched design from its DEF; a scratch session from the database stops the router
openroad_tech, design, block = wires.load_block(def_path=os.path.join(OUT, 'patch.def'), lefs=LEFS)
tech = block.getDb().getTech()
plan = wires.read_json(os.path.join(OUT, 'plan.json'))
routed = set(plan['whole']) | set(plan['stubs'])
log(f'read {OUT}/patch.def, {len(plan["whole"])} nets to route whole and {len(plan["stubs"])} stubs')

# Take out the fillers, which the router need not see
fillers = [inst for inst in block.getInsts() if inst.getMaster().getType() == 'CORE_SPACER']
for inst in fillers:
    odb.dbInst_destroy(inst)
log(f'{len(fillers)} fillers taken out')


# Wires of a net as special shapes, so that the router can neither move nor rip them
def wire_to_special(net):
    shapes = []
    wire = net.getWire()
    if wire is None:
        return shapes
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                shapes.append(('via', shape.getTechVia(), path_shape.point.getX(), path_shape.point.getY()))
            else:
                box = shape.getBox()
                shapes.append(('wire', shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for element in wires.decode(wire):
        for op in element['ops']:
            if op[0] == 'rect':
                x, y = element['ops'][0][1:3]
                shapes.append(('wire', tech.findLayer(element['layer']), x + op[1], y + op[2], x + op[3], y + op[4]))
    odb.dbWire_destroy(wire)
    return shapes


def add_special(net, shapes):
    special = odb.dbSWire_create(net, 'ROUTED')
    for shape in shapes:
        if shape[0] == 'via':
            odb.dbSBox_create(special, shape[1], shape[2], shape[3], 'NONE')
        else:
            odb.dbSBox_create(special, shape[1], *shape[2:], 'NONE')


held = 0
for net in block.getNets():
    if net.getName() in routed or net.isSpecial():
        continue
    add_special(net, wire_to_special(net))
    net.setSpecial()
    held += 1
log(f'{held} nets held as special wiring')

# Each stub routes from its new pins to a pin on the nearest remaining wire of its net. The rest of that
# net's wiring stands as a held net of its own, so that no other new wire crosses it.
for name, stub in plan['stubs'].items():
    net = block.findNet(name)
    if net.getWire() is None:
        raise SystemExit(f'stubs: stub net {name} has no wiring')
    elements = wires.decode(net.getWire())
    odb.dbWire_destroy(net.getWire())
    target = tuple(stub['target'])
    shapes = [shape for element in elements for shape in wires.element_shapes(element, tech)]
    if target not in shapes:
        raise SystemExit(f'stubs: the target of {name} is not one of its shapes')
    # the target and the shapes that touch it on its layer belong to the stub's pin, not to the held net
    shapes = [shape for shape in shapes if not (shape[0] == target[0] and wires.touches(shape, target))]
    held_net = odb.dbNet_create(block, f'{name}__held')
    held_net.setSigType('SIGNAL')
    special = odb.dbSWire_create(held_net, 'ROUTED')
    for layer, x1, y1, x2, y2 in shapes:
        odb.dbSBox_create(special, tech.findLayer(layer), x1, y1, x2, y2, 'NONE')
    held_net.setSpecial()
    keep = {tuple(pin) for pin in stub['pins']}
    for term in list(net.getITerms()):
        if (term.getInst().getName(), term.getMTerm().getName()) not in keep:
            term.disconnect()
    bterm = odb.dbBTerm_create(net, f'eco12_target_{len(plan["stubs"])}_{name}')
    bterm.setIoType('INPUT')
    bterm.setSigType(net.getSigType())
    bpin = odb.dbBPin_create(bterm)
    odb.dbBox_create(bpin, tech.findLayer(target[0]), *target[1:])
    bpin.setPlacementStatus('PLACED')

# Keep the new wiring off the places where an earlier attempt broke a rule that the router does not
# check against held wiring
blockages = os.path.join(OUT, 'blockages.json')
if os.path.exists(blockages):
    for layer, x1, y1, x2, y2 in wires.read_json(blockages):
        odb.dbObstruction_create(block, tech.findLayer(layer), x1, y1, x2, y2)
    log(f'{len(wires.read_json(blockages))} blockages from earlier attempts')

design.evalTclString(f'set_thread_count {os.environ.get("ECO12_THREADS", "8")}')
design.evalTclString('set_routing_layers -signal M2-M4 -clock M2-M4')
design.evalTclString(f'global_route -verbose -congestion_report_file {REPORTS}/stubs_congestion.rpt')
missing = [name for name in routed if not block.findNet(name).getGuides()]
if missing:
    raise SystemExit(f'stubs: no guides for {", ".join(sorted(missing))}')
log('global route done, every net has guides')

drc = os.path.join(REPORTS, 'stubs_drc.rpt')
iterations = os.environ.get('ECO12_DRT_ITER')
design.evalTclString(f'detailed_route -output_drc {drc} -verbose 1' + (f' -droute_end_iter {iterations}' if iterations else ''))
log('detailed route done')
violations = 0
if os.path.exists(drc):
    with open(drc) as handle:
        violations = sum(1 for line in handle if line.startswith('violation type'))
if violations:
    raise SystemExit(f'stubs: {violations} violations left by the router, see {drc}')

# Check each net's new wiring: it reaches every new pin and, for a stub, the target
routes = {}
report = open(os.path.join(REPORTS, 'stubs.txt'), 'w')
report.write('# Written by eco/1_2/stubs.py: wiring routed in the scratch session (um per layer)\n')
for name in sorted(routed):
    net = block.findNet(name)
    if net.getWire() is None:
        raise SystemExit(f'stubs: {name} has no wiring after the route')
    elements = wires.decode(net.getWire())
    shapes = [shape for element in elements for shape in wires.element_shapes(element, tech)]
    for term in net.getITerms():
        if not any(wires.touches(a, b) for a in shapes for b in wires.iterm_shapes(term)):
            raise SystemExit(f'stubs: {name} does not reach {term.getInst().getName()}/{term.getMTerm().getName()}')
    if name in plan['stubs'] and not any(wires.touches(a, tuple(plan['stubs'][name]['target'])) for a in shapes):
        raise SystemExit(f'stubs: {name} does not reach its target')
    layers = {}
    for element in elements:
        for layer_shape in wires.element_shapes(element, tech):
            if layer_shape[0] in wires.LOWER_ROUTING or layer_shape[0] in wires.HELD_LAYERS:
                length = max(layer_shape[3] - layer_shape[1], layer_shape[4] - layer_shape[2])
                layers[layer_shape[0]] = layers.get(layer_shape[0], 0) + length
        if wires.element_layers(element, tech) & set(wires.HELD_LAYERS):
            raise SystemExit(f'stubs: {name} was routed on a held layer')
    routes[name] = elements
    report.write(f'{name:42s} {"stub " if name in plan["stubs"] else "whole"} '
                 f'{" ".join(f"{k} {v / 1000:.2f}" for k, v in sorted(layers.items()))}\n')
report.close()
wires.write_json(os.path.join(OUT, 'routes.json'), routes)
log(f'{len(routes)} nets routed with no violation, wrote {OUT}/routes.json')
