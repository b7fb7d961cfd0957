# Map release 1.2's patch onto spare cells of release 1.1

import itertools
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import odb
import wires

START = os.environ['ECO12_START']
OUT = os.environ['ECO12_OUT']
SPARES = os.environ.get('ECO12_SPARES', 'eco/spares.txt')
REPORTS = os.path.join(OUT, 'reports')
os.makedirs(REPORTS, exist_ok=True)

# Signals that the patch taps, each named by a pin of the start database
TAPS = {
    'write_bit2_n': (r'u_csr.write_bits\[2\]$_DFFE_PP_', 'QN'),
    'keep_enable': ('eco_39', 'Y'),
    'csr_reset_n_west': ('eco_24', 'Y'),
    'read_index2': ('_092102_', 'Y'),
    'read_odd_low_n': ('eco_3', 'Y'),
    'read_bit2_low': ('_092255_', 'Y'),
    'wait_index_n': ('place13114', 'Y'),
    'csr_reset_n_east': ('place12607', 'Y'),
    'irq_next_old': ('eco_32', 'Y'),
    'axi_clk_leaf': (r'u_csr.int_enable\[1\]$_SDFFE_PN0P_', 'CLK'),
    'scan_enable': (r'u_csr.int_enable\[1\]$_SDFFE_PN0P_', 'SE'),
    'enable1_n': (r'u_csr.int_enable\[1\]$_SDFFE_PN0P_', 'QN'),
}

# Pins that leave their net for a new one
MOVES = [
    ('_092256_', 'C', 'read_bit2', 'read_bit2_low'),
    (r'axil_irq$_SDFF_PN0_', 'D', 'irq_next', 'irq_next_old'),
    (r'u_csr.int_enable\[0\]$_SDFFE_PN0P_', 'SI', 'enable2_n', 'enable1_n'),
]

# The patch: INT_ENABLE bit 2, its read-back in axil_rdata[2] and its term of axil_irq. Kind inv may
# take an INVx1, or a NAND2 or NOR2 with both inputs on the signal.
GATES = [
    # group, name, kind, inputs, output, function
    ('enable', 'enable_flop', 'flop', {'D': 'enable2_next', 'CLK': 'axi_clk_leaf', 'SE': 'scan_enable',
                                        'SI': 'enable1_n'}, 'enable2_n', 'INT_ENABLE bit 2, QN'),
    ('enable', 'write_bit2', 'inv', {'A': 'write_bit2_n'}, 'write_bit2', 'wdata[2] as registered'),
    ('enable', 'load_or_reset', 'oai21', {'A1': 'write_bit2', 'A2': 'keep_enable', 'B': 'csr_reset_n_west'},
     'load_or_reset_n', 'low when reset or a load of 1'),
    ('enable', 'enable_next', 'aoi21', {'A1': 'keep_enable', 'A2': 'enable2_n', 'B': 'load_or_reset_n'},
     'enable2_next', 'next state of bit 2'),
    ('read', 'read_select', 'nor2', {'A': 'read_odd_low_n', 'B': 'enable2_n'}, 'read_select',
     'offset 1 or 5 and INT_ENABLE bit 2'),
    ('read', 'read_merge', 'aoi21', {'A1': 'read_index2', 'A2': 'read_select', 'B': 'read_bit2_low'},
     'read_bit2_n', 'read multiplexer bit 2 with offset 0x14'),
    ('read', 'read_out', 'inv', {'A': 'read_bit2_n'}, 'read_bit2', 'read multiplexer bit 2'),
    ('irq', 'irq_wait', 'nor2', {'A': 'wait_index_n', 'B': 'enable2_n'}, 'irq_wait',
     'WAIT_INDEX and its enable'),
    ('irq', 'irq_merge', 'aoi21', {'A1': 'irq_wait', 'A2': 'csr_reset_n_east', 'B': 'irq_next_old'},
     'irq_next_n', 'axil_irq next state with the new term'),
    ('irq', 'irq_out', 'inv', {'A': 'irq_next_n'}, 'irq_next', 'axil_irq next state'),
]
GROUPS = ['enable', 'read', 'irq']
OUTPUT_PIN = {'flop': 'QN'}
KINDS = ['flop', 'inv', 'nand2', 'nor2', 'aoi21', 'oai21', 'xor2', 'buf2', 'buf4']


def log(text):
    print(f'map: {text}', flush=True)


openroad_tech, design, block = wires.load_block(odb_path=START)
tech = block.getDb().getTech()

# Spare cells by cluster
clusters = {}
with open(SPARES) as handle:
    for line in handle:
        fields = line.split()
        if not fields or line.startswith('#') or fields[0] == 'cluster':
            continue
        cluster, master, name, x, y, orient = fields
        clusters.setdefault(cluster, {})[name[len(cluster) + 1:]] = (name, master, float(x), float(y), orient)
log(f'{len(clusters)} spare clusters read from {SPARES}')


def iterm(inst_name, pin):
    inst = block.findInst(inst_name)
    if inst is None:
        raise SystemExit(f'map: no instance {inst_name} in {START}')
    term = inst.findITerm(pin)
    if term is None:
        raise SystemExit(f'map: no pin {inst_name}/{pin}')
    return term


# Find the tapped nets and check that each moved pin sits on the net it should leave
nets = {}
for signal, (inst_name, pin) in TAPS.items():
    net = iterm(inst_name, pin).getNet()
    if net is None:
        raise SystemExit(f'map: {inst_name}/{pin} has no net')
    nets[signal] = net
for inst_name, pin, new_signal, old_signal in MOVES:
    if iterm(inst_name, pin).getNet().getName() != nets[old_signal].getName():
        raise SystemExit(f'map: {inst_name}/{pin} is not on {nets[old_signal].getName()}')

# Anchors of each tapped net: its pins and its wires on M2 to M4
def net_anchors(net):
    anchors = [(sum(s[1] + s[3] for s in wires.iterm_shapes(term)) // (2 * len(wires.iterm_shapes(term))),
                sum(s[2] + s[4] for s in wires.iterm_shapes(term)) // (2 * len(wires.iterm_shapes(term))))
               for term in net.getITerms() if wires.iterm_shapes(term)]
    if net.getWire() is not None:
        for element in wires.decode(net.getWire()):
            for shape in wires.element_shapes(element, tech):
                if shape[0] in wires.TARGET_LAYERS:
                    anchors.append(((shape[1] + shape[3]) // 2, (shape[2] + shape[4]) // 2))
    return anchors


grid = wires.Grid(block)
log(f'routing grid {grid.width} x {grid.height} at {grid.pitch} nm, {len(grid.macros)} macros blocking M1 to M4')


def cluster_point(cluster):
    cells = clusters[cluster].values()
    return int(1000 * sum(c[2] for c in cells) / len(cells)), int(1000 * sum(c[3] for c in cells) / len(cells))


# Routed length from each cluster to the nearest anchor of each net that a group taps, and to the
# pins that move onto the group's outputs
group_taps = {group: sorted({signal for g, _, _, inputs, _, _ in GATES if g == group for signal in inputs.values()
                             if signal in TAPS}) for group in GROUPS}
move_points = {}
for inst_name, pin, new_signal, old_signal in MOVES:
    shapes = wires.iterm_shapes(iterm(inst_name, pin))
    move_points[new_signal] = ((shapes[0][1] + shapes[0][3]) // 2, (shapes[0][2] + shapes[0][4]) // 2)
group_moves = {group: [signal for g, _, _, _, output, _ in GATES if g == group for signal in [output]
                       if signal in move_points] for group in GROUPS}
anchors = {signal: net_anchors(nets[signal]) for signal in TAPS}
lengths = {}
for cluster in clusters:
    distance = grid.distances(*cluster_point(cluster))
    for group in GROUPS:
        total = 0.0
        for signal in group_taps[group]:
            total += min(grid.length(distance, x, y) for x, y in anchors[signal])
        for signal in group_moves[group]:
            total += grid.length(distance, *move_points[signal])
        lengths[(cluster, group)] = total
    for other in clusters:
        lengths[(cluster, other)] = grid.length(distance, *cluster_point(other))


# Cells a group needs, by kind, with inverters on INVx1 first, then NAND2 and NOR2 with both inputs
def allot(cluster_groups):
    plan = {}
    for cluster in set(cluster_groups):
        free = set(KINDS)
        gates = [gate for gate in GATES if cluster_groups[GROUPS.index(gate[0])] == cluster]
        for gate in gates:
            if gate[2] != 'inv':
                if gate[2] not in free:
                    return None
                free.discard(gate[2])
                plan[gate[1]] = (cluster, gate[2])
        for gate in gates:
            if gate[2] == 'inv':
                kind = next((k for k in ('inv', 'nand2', 'nor2') if k in free), None)
                if kind is None:
                    return None
                free.discard(kind)
                plan[gate[1]] = (cluster, kind)
    return plan


# Choose the clusters by routed length: the taps of each group, and the flop's output to the other
# groups' clusters
best = None
names = sorted(clusters)
shortlist = {group: sorted(names, key=lambda c: lengths[(c, group)])[:8] for group in GROUPS}
for choice in itertools.product(*(shortlist[group] for group in GROUPS)):
    plan = allot(choice)
    if plan is None:
        continue
    cost = sum(lengths[(cluster, group)] for cluster, group in zip(choice, GROUPS))
    cost += lengths[(choice[0], choice[1])] + lengths[(choice[0], choice[2])]
    if best is None or cost < best[0]:
        best = (cost, choice, plan)
if best is None:
    raise SystemExit('map: the spare cells in reach cannot build the patch; stopping before widening the rules')
cost, choice, plan = best
log(f'clusters {", ".join(f"{g} {c}" for g, c in zip(GROUPS, choice))}, routed length {cost:.1f} um')

report = open(os.path.join(REPORTS, 'map.txt'), 'w')
report.write('# Written by eco/1_2/map.py: release 1.2 mapped onto spare cells of release 1.1\n\n')
report.write('Routed length on M1 to M4 with every macro blocking, from each cluster to the nearest pin or\n'
             'M2 to M4 wire of each net that a group taps (um), best eight clusters per group\n\n')
for group in GROUPS:
    report.write(f'{group}: taps {", ".join(group_taps[group])}' +
                 (f'; drives {", ".join(group_moves[group])}' if group_moves[group] else '') + '\n')
    for cluster in shortlist[group]:
        x, y = cluster_point(cluster)
        report.write(f'  {cluster:9s} at ({x / 1000:7.2f}, {y / 1000:6.2f})  {lengths[(cluster, group)]:7.1f}'
                     f'  {grid.side("u_bank_acc_a1.g_sram.u_sram.u_macro", x, y)} of acc_a1\n')
report.write(f'\nchosen: {", ".join(f"{g} in {c}" for g, c in zip(GROUPS, choice))}, total {cost:.1f} um '
             f'with the flop output to the other clusters\n\n')

# Make the new nets and connect the spare cells
def net_for(signal):
    if signal not in nets:
        net = odb.dbNet_create(block, f'eco12_{signal}')
        net.setSigType('SIGNAL')
        nets[signal] = net
    return nets[signal]


lost = {}
gained = {}


# The spares are dont_touch, so lift it for the change and set it again after
def reconnect(term, signal):
    inst = term.getInst()
    held = inst.isDoNotTouch()
    inst.setDoNotTouch(False)
    old = term.getNet()
    if old is not None:
        lost.setdefault(old.getName(), []).append(wires.iterm_shapes(term))
        old_held = old.isDoNotTouch()
        old.setDoNotTouch(False)
        term.disconnect()
        old.setDoNotTouch(old_held)
    net = net_for(signal)
    term.connect(net)
    gained.setdefault(net.getName(), []).append(term)
    inst.setDoNotTouch(held)


report.write(f'{"gate":15s} {"cell":20s} {"master":22s} {"side":14s} function\n')
used_cells = []
for group, name, kind, inputs, output, function in GATES:
    cluster, spare_kind = plan[name]
    inst_name, master = clusters[cluster][spare_kind][:2]
    inst = block.findInst(inst_name)
    if inst is None or inst.getMaster().getName() != master:
        raise SystemExit(f'map: spare cell {inst_name} ({master}) is not in the start database')
    used_cells.append(inst_name)
    pins = dict(inputs)
    if kind == 'inv' and spare_kind in ('nand2', 'nor2'):
        pins = {'A': inputs['A'], 'B': inputs['A']}
    for pin, signal in pins.items():
        reconnect(inst.findITerm(pin), signal)
    held = inst.isDoNotTouch()
    inst.setDoNotTouch(False)
    inst.findITerm(OUTPUT_PIN.get(kind, 'Y')).connect(net_for(output))
    inst.setDoNotTouch(held)
    box = inst.getBBox()
    side = grid.side('u_bank_acc_a1.g_sram.u_sram.u_macro', box.xMin(), box.yMin())
    report.write(f'{name:15s} {inst_name:20s} {master:22s} {side:14s} {function}\n')
for inst_name, pin, new_signal, old_signal in MOVES:
    reconnect(iterm(inst_name, pin), new_signal)

# Every input of every used cell is driven
for inst_name in used_cells:
    for term in block.findInst(inst_name).getITerms():
        if term.isInputSignal() and (term.getNet() is None or term.getNet().getName().endswith('_tie_net')):
            raise SystemExit(f'map: {inst_name}/{term.getMTerm().getName()} is left on a tie or open')

# Cut the wires that reached the pins that left each net, on M1 to M4 only
report.write('\nwires cut where a pin left its net (elements removed, by layer)\n')
retie = []
for name, pin_shape_lists in sorted(lost.items()):
    net = block.findNet(name)
    if net.getWire() is None:
        continue
    elements = wires.decode(net.getWire())
    kept_pins = [shape for term in net.getITerms() for shape in wires.iterm_shapes(term)]
    removed_all = []
    for pin_shapes in pin_shape_lists:
        elements, removed = wires.prune(elements, pin_shapes, kept_pins, tech)
        removed_all += removed
    for element in removed_all:
        if wires.element_layers(element, tech) & set(wires.HELD_LAYERS):
            raise SystemExit(f'map: cutting {name} would touch a held layer')
    # A used cluster's tie net is routed again whole on M2 to M4, since its wires lie over the pins
    # that leave it
    if name.endswith('_tie_net') and not any(wires.element_layers(e, tech) & set(wires.HELD_LAYERS)
                                             for e in elements):
        removed_all += elements
        elements = []
        retie.append(name)
    if elements:
        wires.encode(net.getWire(), elements, tech)
    else:
        odb.dbWire_destroy(net.getWire())
    layers = {}
    for element in removed_all:
        layers[element['layer']] = layers.get(element['layer'], 0) + 1
    report.write(f'  {name:40s} {len(removed_all):3d} removed '
                 f'({", ".join(f"{k} {v}" for k, v in sorted(layers.items()))}), {len(elements)} kept\n')

# Route plan: new nets whole, tapped nets by a stub from the new pins to the nearest remaining wire
# on M2 to M4 by routed length
whole = list(retie)
stubs = {}
report.write('\nconnections\n')
for name in retie:
    report.write(f'  {name:40s} routed whole, {len(list(block.findNet(name).getITerms()))} pins\n')
for name, terms in sorted(gained.items()):
    net = block.findNet(name)
    pins = [[term.getInst().getName(), term.getMTerm().getName()] for term in terms]
    candidates = []
    if net.getWire() is not None:
        for element in wires.decode(net.getWire()):
            for shape in wires.element_shapes(element, tech):
                if shape[0] in wires.TARGET_LAYERS:
                    candidates.append(shape)
    if not candidates:
        whole.append(name)
        report.write(f'  {name:40s} routed whole, {len(list(net.getITerms()))} pins\n')
        continue
    first = wires.iterm_shapes(terms[0])[0]
    x, y = (first[1] + first[3]) // 2, (first[2] + first[4]) // 2
    distance = grid.distances(x, y)
    target = min(candidates, key=lambda s: (grid.length_to_rect(distance, s),
                                            abs((s[1] + s[3]) // 2 - x) + abs((s[2] + s[4]) // 2 - y)))
    length = grid.length_to_rect(distance, target)
    tx, ty = (target[1] + target[3]) // 2, (target[2] + target[4]) // 2
    side = grid.side('u_bank_acc_a1.g_sram.u_sram.u_macro', tx, ty)
    stubs[name] = {'pins': pins, 'target': list(target), 'length_um': length, 'side': side}
    report.write(f'  {name:40s} stub from {", ".join("/".join(p) for p in pins)} to {target[0]} at '
                 f'({tx / 1000:.2f}, {ty / 1000:.2f}), {side} of acc_a1, about {length:.1f} um\n')
report.close()

# List the spares that are left for the next change
SUCCESSOR = os.environ.get('ECO12_SPARES_LEFT', 'eco/1_2/spares.txt')
with open(SPARES) as handle, open(SUCCESSOR, 'w') as left:
    left.write('# Generated by eco/1_2/map.py: spare cells left after release 1.2, from eco/spares.txt less the '
               'cells that release 1.2 uses (locations in um, lower left)\n')
    for line in handle:
        fields = line.split()
        if not fields or line.startswith('#'):
            continue
        if fields[0] == 'cluster' or fields[2] not in used_cells:
            left.write(line)
with open(os.path.join(OUT, 'used_cells.txt'), 'w') as handle:
    handle.write('\n'.join(used_cells) + '\n')

boxes = {}
for name in used_cells + [m[0] for m in MOVES]:
    box = block.findInst(name).getBBox()
    boxes[name] = [box.xMin(), box.yMin(), box.xMax(), box.yMax()]
wires.write_json(os.path.join(OUT, 'plan.json'), {'whole': whole, 'stubs': stubs, 'used': used_cells,
                                                 'clusters': dict(zip(GROUPS, choice)), 'cells': boxes,
                                                 'macros': [list(m) for m in grid.macros]})
design.writeDb(os.path.join(OUT, 'patch.odb'))
odb.write_def(block, os.path.join(OUT, 'patch.def'))
log(f'{len(used_cells)} spare cells used, {len(whole)} nets to route whole, {len(stubs)} stubs')
log(f'wrote {OUT}/patch.odb, patch.def and plan.json')
