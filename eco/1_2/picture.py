#!/usr/bin/env python3
# Picture of release 1.2's change

import argparse
import json
import struct
import zlib

parser = argparse.ArgumentParser()
parser.add_argument('--flow', required=True)
parser.add_argument('--output', required=True)
parser.add_argument('--window', default='60,0,130,26', help='x1,y1,x2,y2 in um')
parser.add_argument('--scale', type=float, default=14.0, help='pixels per um')
args = parser.parse_args()

plan = json.load(open(f'{args.flow}/plan.json'))
routes = json.load(open(f'{args.flow}/routes.json'))
x1, y1, x2, y2 = (float(v) for v in args.window.split(','))
width, height = int((x2 - x1) * args.scale), int((y2 - y1) * args.scale)
pixels = bytearray(b'\xff' * (width * height * 3))


def fill(bx1, by1, bx2, by2, colour, alpha=1.0):
    px1 = max(0, int((bx1 / 1000 - x1) * args.scale))
    px2 = min(width, int((bx2 / 1000 - x1) * args.scale) + 1)
    py1 = max(0, int((y2 - by2 / 1000) * args.scale))
    py2 = min(height, int((y2 - by1 / 1000) * args.scale) + 1)
    rgb = ((colour >> 16) & 255, (colour >> 8) & 255, colour & 255)
    for py in range(py1, py2):
        for px in range(px1, px2):
            index = 3 * (py * width + px)
            for channel in range(3):
                pixels[index + channel] = int(alpha * rgb[channel] + (1 - alpha) * pixels[index + channel])


# Draw the macros, the used spare cells and the cells whose pins moved
for name, mx1, my1, mx2, my2 in plan['macros']:
    fill(mx1, my1, mx2, my2, 0xc8c8c8)
for name, box in plan['cells'].items():
    fill(*box, 0xe0007a if name.startswith('spare_') else 0x303030)

# Draw the new wiring, one colour a layer, stubs and nets routed whole alike
colours = {'M1': 0x909090, 'M2': 0x1f77b4, 'M3': 0x2ca02c, 'M4': 0xd62728}
for name, elements in routes.items():
    for element in elements:
        points = [op[1:3] for op in element['ops'] if op[0] in ('point', 'point_ext')]
        layer = element['layer']
        if layer not in colours:
            continue
        half = 60
        for (ax, ay), (bx, by) in zip(points, points[1:]):
            fill(min(ax, bx) - half, min(ay, by) - half, max(ax, bx) + half, max(ay, by) + half, colours[layer])
        if any(op[0] == 'via' for op in element['ops']):
            fill(points[0][0] - 90, points[0][1] - 90, points[0][0] + 90, points[0][1] + 90, 0x000000)

# Mark each stub's target on the net's old wiring
for stub in plan['stubs'].values():
    layer, tx1, ty1, tx2, ty2 = stub['target']
    cx, cy = (tx1 + tx2) // 2, (ty1 + ty2) // 2
    fill(cx - 200, cy - 200, cx + 200, cy + 200, 0xff9900)

# Write the PNG
raw = b''.join(b'\x00' + bytes(pixels[3 * width * row:3 * width * (row + 1)]) for row in range(height))


def chunk(kind, data):
    return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)


with open(args.output, 'wb') as handle:
    handle.write(b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)) +
                 chunk(b'IDAT', zlib.compress(raw, 9)) + chunk(b'IEND', b''))
print(f'picture: wrote {args.output}, {width} x {height} pixels')
