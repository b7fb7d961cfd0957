# Wire elements, shapes and routed distances for the metal-only ECO

import collections
import json
import odb

DECODER = odb.dbWireDecoder
HELD_LAYERS = ('V4', 'M5', 'V5', 'M6', 'V6', 'M7', 'V7', 'M8', 'V8', 'M9')
LOWER_ROUTING = ('M1', 'M2', 'M3', 'M4')
TARGET_LAYERS = ('M2', 'M3', 'M4')


def load_block(odb_path=None, def_path=None, lefs=()):
    from openroad import Design, Tech
    tech = Tech()
    for lef in lefs:
        tech.readLef(lef)
    design = Design(tech)
    if odb_path:
        design.readDb(odb_path)
    else:
        design.readDef(def_path)
    return tech, design, design.getBlock()


# Decode a wire into elements, each one path of the router: a segment, a via or a patch. The
# decoder can't return a patch's offsets in Python, so they are read from the wire's codes.
def decode(wire):
    elements = []
    current = None
    decoder = DECODER()
    decoder.begin(wire)
    while True:
        op = decoder.next()
        if op == DECODER.END_DECODE:
            break
        if op == DECODER.PATH:
            current = {'layer': decoder.getLayer().getName(), 'type': decoder.getWireType(), 'ops': []}
            elements.append(current)
        elif op == DECODER.POINT:
            x, y = decoder.getPoint()
            current['ops'].append(['point', x, y])
        elif op == DECODER.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            current['ops'].append(['point_ext', x, y, ext])
        elif op == DECODER.TECH_VIA:
            current['ops'].append(['via', decoder.getTechVia().getName()])
        elif op == DECODER.RECT:
            current['ops'].append(['rect'])
        elif op == DECODER.RULE:
            current['rule'] = decoder.getRule().getNonDefaultRule().getName()
        elif op in (DECODER.ITERM, DECODER.BTERM):
            continue
        else:
            raise RuntimeError(f'wires: opcode {op} on net {wire.getNet().getName()} is not handled')
    # Read the patches' offsets and any mask colour from the wire's own codes
    rects = []
    for index in range(wire.length()):
        code = wire.getOpcode(index) & 0x1F
        if code == 14:
            rects.append([wire.getData(index + offset) for offset in range(4)])
        elif code in (16, 17) and wire.getData(index) != 0:
            raise RuntimeError(f'wires: mask colour on {wire.getNet().getName()} is not handled')
    patches = [op for element in elements for op in element['ops'] if op[0] == 'rect']
    if len(patches) != len(rects):
        raise RuntimeError(f'wires: {len(patches)} patches against {len(rects)} rectangles on {wire.getNet().getName()}')
    for op, rect in zip(patches, rects):
        op.extend(rect)
    for element in elements:
        for op in element['ops']:
            if op == ['rect']:
                raise RuntimeError(f'wires: patch without a point on {wire.getNet().getName()}')
    return elements


# Encode elements into a wire, from empty or after its present content
def encode(wire, elements, tech, append=False):
    encoder = odb.dbWireEncoder()
    if append:
        encoder.append(wire)
    else:
        encoder.begin(wire)
    for element in elements:
        layer = tech.findLayer(element['layer'])
        if element.get('rule') is not None:
            rule = wire.getBlock().findNonDefaultRule(element['rule']) or tech.findNonDefaultRule(element['rule'])
            encoder.newPath(layer, element['type'], rule.getLayerRule(layer))
        else:
            encoder.newPath(layer, element['type'])
        for op in element['ops']:
            if op[0] == 'point':
                encoder.addPoint(op[1], op[2])
            elif op[0] == 'point_ext':
                encoder.addPoint(op[1], op[2], op[3], 0)
            elif op[0] == 'via':
                encoder.addTechVia(tech.findVia(op[1]))
            elif op[0] == 'rect':
                encoder.addRect(*op[1:5])
    encoder.end()


# Shapes of one element as (layer, x1, y1, x2, y2), with default extensions
def element_shapes(element, tech):
    shapes = []
    layer = tech.findLayer(element['layer'])
    half = layer.getWidth() // 2
    points = []
    for op in element['ops']:
        if op[0] in ('point', 'point_ext'):
            ext = op[3] if op[0] == 'point_ext' else half
            points.append((op[1], op[2], ext))
        elif op[0] == 'via':
            x, y = points[-1][0], points[-1][1]
            via = tech.findVia(op[1])
            for box in via.getBoxes():
                shapes.append((box.getTechLayer().getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(),
                               y + box.yMax()))
            layer = via.getTopLayer() if via.getBottomLayer().getName() == layer.getName() else via.getBottomLayer()
            half = layer.getWidth() // 2
            points = [(x, y, half)]
        elif op[0] == 'rect':
            x, y = points[-1][0], points[-1][1]
            shapes.append((layer.getName(), x + op[1], y + op[2], x + op[3], y + op[4]))
    for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
        if y1 == y2:
            shapes.append((layer.getName(), min(x1, x2) - (e1 if x1 <= x2 else e2), y1 - half,
                           max(x1, x2) + (e2 if x1 <= x2 else e1), y1 + half))
        else:
            shapes.append((layer.getName(), x1 - half, min(y1, y2) - (e1 if y1 <= y2 else e2), x1 + half,
                           max(y1, y2) + (e2 if y1 <= y2 else e1)))
    return shapes


def element_layers(element, tech):
    names = {element['layer']}
    for op in element['ops']:
        if op[0] == 'via':
            via = tech.findVia(op[1])
            for box in via.getBoxes():
                names.add(box.getTechLayer().getName())
    return names


def touches(first, second):
    return (first[0] == second[0] and first[1] <= second[3] and second[1] <= first[3] and first[2] <= second[4]
            and second[2] <= first[4])


def iterm_shapes(iterm):
    return [(layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
            for layer, rect in iterm.getGeometries()]


# Remove the branch that reaches a pin leaving the net, back to a junction, a remaining pin or a
# held layer: held shapes stay, so only M1 to M4 and V1 to V3 change
def prune(elements, pin_shapes, kept_pins, tech):
    shapes = [element_shapes(element, tech) for element in elements]
    held = [bool(element_layers(element, tech) & set(HELD_LAYERS)) for element in elements]

    def touching(index, others):
        return any(touches(a, b) for a in shapes[index] for b in others)

    def neighbours(index):
        return [other for other in range(len(elements)) if other != index
                and any(touches(a, b) for a in shapes[index] for b in shapes[other])]

    removed = set()
    queue = collections.deque()
    for index in range(len(elements)):
        if not held[index] and touching(index, pin_shapes) and not touching(index, kept_pins):
            removed.add(index)
            queue.append(index)
    while queue:
        index = queue.popleft()
        for other in neighbours(index):
            if other in removed or held[other] or touching(other, kept_pins):
                continue
            if len([n for n in neighbours(other) if n not in removed]) <= 1:
                removed.add(other)
                queue.append(other)
    return [element for index, element in enumerate(elements) if index not in removed], \
        [element for index, element in enumerate(elements) if index in removed]


# Routed distance on M1 to M4, where every macro blocks
class Grid:
    def __init__(self, block, pitch=540):
        die = block.getDieArea()
        self.pitch = pitch
        self.width = die.xMax() // pitch + 1
        self.height = die.yMax() // pitch + 1
        self.blocked = bytearray(self.width * self.height)
        self.macros = []
        for inst in block.getInsts():
            if inst.getMaster().getType() != 'BLOCK':
                continue
            box = inst.getBBox()
            self.macros.append((inst.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            for gx in range(box.xMin() // pitch, box.xMax() // pitch + 1):
                for gy in range(box.yMin() // pitch, box.yMax() // pitch + 1):
                    cx, cy = gx * pitch + pitch // 2, gy * pitch + pitch // 2
                    if box.xMin() < cx < box.xMax() and box.yMin() < cy < box.yMax():
                        self.blocked[gy * self.width + gx] = 1
        self.cache = {}

    def cell(self, x, y):
        return min(max(x // self.pitch, 0), self.width - 1), min(max(y // self.pitch, 0), self.height - 1)

    # Distances from one point to every cell, in um
    def distances(self, x, y):
        key = self.cell(x, y)
        if key in self.cache:
            return self.cache[key]
        width, height = self.width, self.height
        distance = [-1] * (width * height)
        start = key[1] * width + key[0]
        distance[start] = 0
        queue = collections.deque([start])
        blocked = self.blocked
        while queue:
            index = queue.popleft()
            step = distance[index] + 1
            gx = index % width
            for other, valid in ((index - 1, gx > 0), (index + 1, gx < width - 1), (index - width, index >= width),
                                 (index + width, index < width * (height - 1))):
                if valid and distance[other] < 0 and not blocked[other]:
                    distance[other] = step
                    queue.append(other)
        self.cache[key] = distance
        return distance

    def length(self, distance, x, y):
        gx, gy = self.cell(x, y)
        steps = distance[gy * self.width + gx]
        if steps < 0:
            # a pin inside a blocked cell: take the nearest free neighbour
            best = None
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    nx, ny = gx + dx, gy + dy
                    if 0 <= nx < self.width and 0 <= ny < self.height and distance[ny * self.width + nx] >= 0:
                        value = distance[ny * self.width + nx]
                        best = value if best is None else min(best, value)
            steps = best if best is not None else 10 ** 6
        return steps * self.pitch / 1000.0

    def length_to_rect(self, distance, rect):
        x = (rect[1] + rect[3]) // 2
        y = (rect[2] + rect[4]) // 2
        return self.length(distance, x, y)

    # Which side of a macro a point lies on
    def side(self, macro_name, x, y):
        for name, x1, y1, x2, y2 in self.macros:
            if name == macro_name:
                if x < x1:
                    return 'west'
                if x > x2:
                    return 'east'
                return 'south end' if y < y1 else 'north end'
        raise RuntimeError(f'wires: no macro {macro_name}')


def write_json(path, data):
    with open(path, 'w') as handle:
        json.dump(data, handle, indent=1)


def read_json(path):
    with open(path) as handle:
        return json.load(handle)
