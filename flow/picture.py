# Layout picture of tiber_kem

import re
import struct
import zlib
from collections import Counter, defaultdict

import pya

# Name the units by instance prefix, in legend order
units = [
    ("product_a", "product A and its lanes", 0x8fbbe0, r"u_product_a\."),
    ("product_b", "product B and its lanes", 0x9fd69a, r"u_product_b\."),
    ("banks", "bank registers", 0xd8c090, r"(g_lane\[\d+\]\.)?u_bank_"),
    ("load", "load interface", 0xf9a85e, r"u_load_if\."),
    ("rm", "RM decoder", 0xb8b2e0, r"u_rm_decoder\."),
    ("rs", "RS syndromes, solver, Chien", 0xf0a0c8, r"u_rs_"),
    ("reencrypt", "re-encode, sparse add, compare", 0xeedc6a, r"u_(reencode|sparse_add|compare)\."),
    ("ports", "index and result interfaces", 0x7fd0c4, r"u_(index|result)_if\."),
    ("control", "sequencer and register file", 0xc09878, r"u_(ctrl|csr)\."),
    ("feedthrough", "feedthrough registers", 0xf07878, r"u_feedthrough\."),
]

# Name the cells that the clock tree, hold and repair steps insert
buffers = [
    ("clock", "clock tree and gates", 0x505050,
     r"(clkbuf|clkload|delaybuf|sram_clock_buffer|port_clock_delay|axi_clock_delay)|u_gate_"),
    ("hold", "hold buffers", 0xb0b040, r"hold\d+$"),
    ("repair", "repair and port buffers", 0xb8b8b8,
     r"(place|wire|rebuffer|load_slew|max_length|clone|input|output|split|scan_\w*buffer_?)\d*(_\d+)?$"),
]

# Mark the cells of a later change, each as a dot on top of the unit colours. A database without
# such cells draws no mark and no legend row for them.
marks = [
    ("eco", "cells added by the release 1.1 ECO", 0xe0007a, r"(eco_(?!filler)|eco_output_)"),
    ("irq", "interrupt register and INT_ENABLE", 0xe0007a, r"(axil_irq\$|u_csr\.int_enable)"),
    ("spare", "spare cell clusters", 0x00a0e0, r"spare_\d+_"),
]

# Draw one bit in every few of each bus
buses = [
    ("feedthrough", "feedthrough wires", 0xd01010, 8),
    ("lanes_a", "bank to lane A wires", 0x1840b0, 8),
    ("lanes_b", "bank to lane B wires", 0x0a7030, 8),
]

# Group the pins by interface
interfaces = [
    ("load", r"ld_", 0xe07000),
    ("feedthrough in", r"ft_in_", 0xd01010),
    ("feedthrough out", r"ft_out_", 0xd01010),
    ("index", r"idx_", 0x008080),
    ("result", r"res_", 0x6040c0),
    ("AXI4-Lite", r"axil_", 0x805030),
    ("clocks and resets", r"(core_clk|axi_clk|core_rst_n|axi_rst_n)$", 0x303030),
    ("scan", r"scan_", 0x909090),
]

# Read the layout summary
run = globals().get("run", "")
die = None
pins = []
macros = []
cells = []
wires = defaultdict(list)
for line in open(source):
    word = line.split()
    if word[0] == "die":
        die = pya.DBox(*map(float, word[1:5]))
    elif word[0] == "pin":
        pins.append((word[1], float(word[2]), float(word[3])))
    elif word[0] == "macro":
        macros.append((word[1].replace("\\", ""), pya.DBox(*map(float, word[2:6]))))
    elif word[0] == "cell":
        outputs = [int(net) for net in word[7].split(",") if net != "-"]
        inputs = [int(net) for net in word[8].split(",") if net != "-"]
        cells.append((word[1].replace("\\", ""), pya.DBox(*map(float, word[2:6])), outputs + inputs))
    elif word[0] == "wire":
        wires[word[1]].append((int(word[2]),) + tuple(map(float, word[4:8])))
    else:
        raise RuntimeError(f"picture: {source} has an unknown line: {line.strip()}")
if die is None or not macros or not cells:
    raise RuntimeError(f"picture: {source} has no die, macros or cells")
print(f"picture: read {len(cells)} cells, {len(macros)} macros, {len(pins)} pins")

# Name each cell's unit from its instance name where it has one
unit_of = [None] * len(cells)
kind_of = [None] * len(cells)
for index, (name, box, nets) in enumerate(cells):
    for key, _, _, pattern in units:
        if re.match(pattern, name):
            unit_of[index] = key
            break
    for key, _, _, pattern in buffers:
        if re.match(pattern, name):
            kind_of[index] = key
            break
named = sum(unit is not None for unit in unit_of)

# Give every other cell the unit most common among its labelled neighbours, wave by wave out
# from the named cells. Nets of more than 24 pins (resets, enables, scan) are left out because
# they join unrelated units.
members = defaultdict(list)
for index, (_, _, nets) in enumerate(cells):
    for net in nets:
        members[net].append(index)
neighbours = [[] for _ in cells]
for net, group in members.items():
    if len(group) <= 24:
        for index in group:
            neighbours[index].extend(group)
frontier = [index for index, unit in enumerate(unit_of) if unit is not None]
while frontier:
    candidates = {other for index in frontier for other in neighbours[index] if unit_of[other] is None}
    chosen = {}
    for index in candidates:
        votes = Counter(unit_of[other] for other in neighbours[index] if unit_of[other] is not None)
        chosen[index] = votes.most_common(1)[0][0]
    for index, unit in chosen.items():
        unit_of[index] = unit
    frontier = list(chosen)
spread = sum(unit is not None for unit in unit_of) - named
loose = sum(unit is None and kind is None for unit, kind in zip(unit_of, kind_of))
print(f"picture: {named} cells named by unit, {spread} by their neighbours, {loose} logic cells with no unit")

# Sum the cell area of each class in bins of six rows, leaving the clock tree to be drawn cell
# by cell. The few logic cells that no unit reaches are counted with the repair buffers.
bin_size = 1.62
area = defaultdict(Counter)
clock_cells = []
marked = defaultdict(list)
for index, (name, box, _) in enumerate(cells):
    mark = next((key for key, _, _, pattern in marks if re.match(pattern, name)), None)
    if mark is not None:
        marked[mark].append(box.center())
    key = kind_of[index] or unit_of[index] or "repair"
    if key == "clock":
        clock_cells.append(box.center())
        continue
    area[(int(box.center().x / bin_size), int(box.center().y / bin_size))][key] += box.area()

# Build the picture as a layout, one layer for each colour and depth
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("tiber_kem")
layers = {}
black = 0x000000
text_size = 3.2


def layer(colour, depth):
    if (colour, depth) not in layers:
        layers[(colour, depth)] = layout.layer(len(layers) + 1, 0)
    return top.shapes(layers[(colour, depth)])


def blend(colour, share):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    mixed = [round(255 - (255 - channel) * share) for channel in channels]
    return (mixed[0] << 16) | (mixed[1] << 8) | mixed[2]


def text(string, x, y, colour, align=pya.HAlign.HAlignLeft, rotation=pya.DTrans.R0, size=text_size):
    label = pya.DText(string, pya.DTrans(rotation, pya.DVector(x, y)))
    label.size = size
    label.halign = align
    label.valign = pya.VAlign.VAlignCenter
    layer(colour, 9).insert(label)
    # Cover the origin dot that the viewer draws with every text, since no setting hides it
    layer(0xffffff, 10).insert(pya.DBox(x - 0.15, y - 0.15, x + 0.15, y + 0.15))


# Draw each bin of cells in the colour of its largest class, paler where it is sparse
palette = {key: colour for key, _, colour, _ in units + buffers}
for (column, row), share in area.items():
    key = share.most_common(1)[0][0]
    density = sum(share.values()) / bin_size / bin_size
    x, y = column * bin_size, row * bin_size
    layer(blend(palette[key], 1.0 if density > 0.2 else 0.45), 1).insert(pya.DBox(x, y, x + bin_size, y + bin_size))
print(f"picture: {len(area)} bins of {bin_size} um")

# Draw the clock tree cells as dots
for centre in clock_cells:
    layer(palette["clock"], 2).insert(pya.DBox(centre.x - 0.25, centre.y - 0.25, centre.x + 0.25, centre.y + 0.25))

# Draw the marked cells as larger dots
for key, _, colour, _ in marks:
    for centre in marked[key]:
        layer(colour, 6).insert(pya.DBox(centre.x - 0.6, centre.y - 0.6, centre.x + 0.6, centre.y + 0.6))
    if marked[key]:
        print(f"picture: {len(marked[key])} cells marked as {key}")

# Draw the macros and name each by its bank, h0 for u_bank_h in lane 0
for name, box in macros:
    lane = re.search(r"g_lane\[(\d+)\]\.u_bank_(\w+?)\.", name)
    single = re.search(r"u_bank_(\w+?)\.", name)
    if lane is None and single is None:
        raise RuntimeError(f"picture: macro {name} belongs to no bank")
    bank = lane.group(2) + lane.group(1) if lane else single.group(1)
    layer(0xe8e8e8, 3).insert(box)
    layer(0x909090, 3).insert(pya.DPath([box.p1, pya.DPoint(box.left, box.top), box.p2,
                                         pya.DPoint(box.right, box.bottom), box.p1], 0.4))
    label_y = box.top - 7 if box.center().y > die.center().y else box.bottom + 7
    layer(0xffffff, 5).insert(pya.DBox(box.left + 1.0, label_y - 3.2, box.right - 1.0, label_y + 3.2))
    size = min(3.4, (box.width() - 2.0) / 0.86 / len(bank))
    text(bank, box.center().x, label_y, black, pya.HAlign.HAlignCenter, size=size)

# Draw the routed wires of the buses, one bit in every few
for group, _, colour, step in buses:
    shapes = layer(colour, 4)
    drawn = 0
    for bit, x0, y0, x1, y1 in wires[group]:
        if bit % step == 0:
            shapes.insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y1)], 0.3, 0.15, 0.15))
            drawn += 1
    if drawn == 0:
        raise RuntimeError(f"picture: {source} has no wires of {group}")
    print(f"picture: {group}, {drawn} of {len(wires[group])} wire segments drawn")

# Draw the outline
frame = 0.5
layer(black, 8).insert(pya.DPath([die.p1, pya.DPoint(die.left, die.top), die.p2,
                                  pya.DPoint(die.right, die.bottom), die.p1], frame))

# Draw the pins as ticks outside their edge, coloured by interface
tick = 3.0
spans = defaultdict(list)
for name, x, y in pins:
    interface = next((entry for entry in interfaces if re.match(entry[1], name)), None)
    if interface is None:
        raise RuntimeError(f"picture: pin {name} belongs to no interface")
    distance = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
    edge = min(distance, key=distance.get)
    if edge == "west":
        box = pya.DBox(die.left - frame - tick, y - 0.15, die.left - frame, y + 0.15)
    elif edge == "east":
        box = pya.DBox(die.right + frame, y - 0.15, die.right + frame + tick, y + 0.15)
    elif edge == "south":
        box = pya.DBox(x - 0.15, die.bottom - frame - tick, x + 0.15, die.bottom - frame)
    else:
        box = pya.DBox(x - 0.15, die.top + frame, x + 0.15, die.top + frame + tick)
    layer(interface[2], 8).insert(box)
    spans[edge, interface[0]].append(x if edge in ("north", "south") else y)

# Name the pins beside each edge, one label for interfaces whose pins interleave
labels = defaultdict(list)
for (edge, name), positions in sorted(spans.items(), key=lambda item: min(item[1])):
    low, high = min(positions), max(positions)
    if labels[edge] and low <= labels[edge][-1][2]:
        labels[edge][-1][0].append(name)
        labels[edge][-1][2] = max(high, labels[edge][-1][2])
    else:
        labels[edge].append([[name], low, high])
    print(f"picture: {len(positions)} pins of {name} on the {edge} edge")
offset = frame + tick + 1.0
centre = pya.HAlign.HAlignCenter
for edge, groups in labels.items():
    for names, low, high in groups:
        string = ", ".join(names)
        middle = (low + high) / 2
        if edge == "north":
            text(string, middle, die.top + offset + 2.0, black, centre)
        elif edge == "south":
            text(string, middle, die.bottom - offset - 2.0, black, centre)
        elif edge == "west":
            text(string, die.left - offset - 2.0, middle, black, centre, pya.DTrans.R90)
        else:
            text(string, die.right + offset + 2.0, middle, black, centre, pya.DTrans.R270)

# Write the legend below the die: units, then buffers, macros and wires, then pins
columns = [
    [(label, colour, "box") for _, label, colour, _ in units],
    [(label, colour, "box") for _, label, colour, _ in buffers] +
    [("SRAM macro with its bank", 0xe8e8e8, "box")] +
    [(f"{label}, one bit in {step}", colour, "line") for _, label, colour, step in buses] +
    [(label, colour, "box") for key, label, colour, _ in marks if marked[key]],
    [(f"{name} pins, {' and '.join(edge for edge, group in spans if group == name)}", colour, "tick")
     for name, _, colour in interfaces if any(group == name for _, group in spans)],
]
column_width = (die.width() + 2 * offset) / 3
legend_top = die.bottom - offset - 12
for number, entries in enumerate(columns):
    x = die.left - offset + number * column_width
    for row, (label, colour, style) in enumerate(entries):
        y = legend_top - row * 6.0
        if style == "box":
            layer(colour, 8).insert(pya.DBox(x, y - 2.0, x + 6, y + 2.0))
        elif style == "line":
            layer(colour, 8).insert(pya.DBox(x, y - 0.4, x + 6, y + 0.4))
        else:
            layer(colour, 8).insert(pya.DBox(x + 1.5, y - 2.0, x + 2.5, y + 2.0))
            layer(colour, 8).insert(pya.DBox(x + 3.5, y - 2.0, x + 4.5, y + 2.0))
        text(label, x + 8, y, black)
title = f"tiber_kem routed layout{', run ' + run if run else ''}, {die.width():.2f} x {die.height():.2f} um"
text(title, die.left - offset, die.top + offset + 9.0, black, size=4.0)

# Stack the layers by depth and save the picture
view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("tiber_kem").cell_index(), index)
for (colour, depth), number in sorted(layers.items(), key=lambda item: item[0][1]):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(number).layer}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("text-font", "2")
view.max_hier()
picture = top.dbbox().enlarged(3, 3)
width = 1200
height = round(width * picture.height() / picture.width())
view.save_image_with_options(output, width, height, 0, 1, 0, picture, False)

# Name the generator in a text chunk after the PNG header
note = b"Comment\0Generated by make layout-picture" + (f" from run {run}" if run else "").encode()
chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note))
with open(output, "rb") as file:
    image = file.read()
header_end = 8 + 8 + 13 + 4
with open(output, "wb") as file:
    file.write(image[:header_end] + chunk + image[header_end:])
print(f"picture: wrote {output} ({width} x {height})")
