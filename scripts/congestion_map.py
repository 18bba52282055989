#!/usr/bin/env python3
# ----------------------------------------------------------------------
# congestion_map.py
# Picture of the top's global-route overflow
# ----------------------------------------------------------------------

import re
import struct
import sys
import zlib

report, picture = sys.argv[1], sys.argv[2]

# Die, notch and banks (um), as the floorplan places them
die_width, die_height = 432.0, 576.0
notch = (282.852, 384.0)
bank_width, bank_height = 149.148, 183.6
banks = [(0.0, 384.0), (0.0, 192.0), (282.852, 192.0), (282.852, 0.0)]
map_srams = (45.36, 21.6, 78.874, 189.744)
scale = 2

# Overflowed gcell edges with their excess tracks
markers = []
excess = None
with open(report) as channel:
    for line in channel:
        match = re.search(r'capacity:(\d+) usage:(\d+)', line)
        if match:
            excess = int(match.group(2)) - int(match.group(1))
        match = re.search(r'bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)', line)
        if match and excess is not None:
            markers.append((tuple(float(value) for value in match.groups()), excess))
            excess = None
if not markers and 'violation' in open(report).read():
    sys.exit(f'{report}: markers found but none read')

width, height = int(die_width * scale), int(die_height * scale)
pixels = [[(255, 255, 255)] * width for _ in range(height)]

def fill(x0, y0, x1, y1, colour):
    for row in range(max(0, int(y0 * scale)), min(height, int(y1 * scale) + 1)):
        line = pixels[height - 1 - row]
        for column in range(max(0, int(x0 * scale)), min(width, int(x1 * scale) + 1)):
            line[column] = colour

# Notch, banks and map SRAMs, then the overflow, one pixel a gcell edge at least
fill(notch[0], notch[1], die_width, die_height, (200, 200, 200))
for x, y in banks:
    fill(x, y, x + bank_width, y + bank_height, (225, 232, 245))
fill(*map_srams, (225, 232, 245))
for (x0, y0, x1, y1), count in markers:
    shade = max(0.2, min(1.0, count / 5.0))
    fill(x0, y0, x1, y1, (255, int(200 * (1 - shade)), 0))

raw = b''.join(b'\x00' + bytes(value for pixel in line for value in pixel) for line in pixels)
def chunk(kind, data):
    return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)
with open(picture, 'wb') as channel:
    channel.write(b'\x89PNG\r\n\x1a\n')
    channel.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
    channel.write(chunk(b'IDAT', zlib.compress(raw, 9)))
    channel.write(chunk(b'IEND', b''))
print(f'{picture}: {len(markers)} overflowed gcell edges')
