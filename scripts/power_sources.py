#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_sources.py
# Supply feed points of both levels for sign-off
# ----------------------------------------------------------------------
"""Write the sign-off feed points of the top and of the bank.

The top is fed at its bumps: a 16 um pad on every point of the 48 um array
(rows 24 um in from the die edges, columns on the die edges for an even
number of pitches across and 24 um in from them for an odd one, as the
flow's grid has them, VDD on the even columns),
over the M9 straps of its net that lie under the pad. The bank is fed where
the top's M7 straps of a net cross the bank's M6 pins of that net, taken in
the frame of an unmirrored bank instance.

usage: power_sources.py TOP_DEF BANK_LEF BANK_INSTANCE TOP_TOML BANK_TOML
"""

import re
import sys

BUMP_PITCH = 48.0
BUMP_ORIGIN = 24.0
PAD = 16.0


def fail(message):
    print(f"power_sources: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    units = None
    die = []
    stripes = {"VDD": [], "VSS": []}
    instances = {}
    net = None
    in_special = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = list(zip(numbers[0::2], numbers[1::2]))
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                shape = re.search(r"(?:ROUTED|NEW)\s+(M\d)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                                  r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", line)
                if shape and net in stripes:
                    layer, width, x1, y1, x2, y2 = shape.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    stripes[net].append((layer, float(width), float(x1), float(y1),
                                         float(x2), float(y2)))
            else:
                placed = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+"
                                  r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if placed:
                    name, master, x, y, orient = placed.groups()
                    instances[name] = (master, float(x), float(y), orient)
    if units is None or not die:
        fail(f"{path} has no units or die area")
    scale = 1.0 / units
    stripes = {name: [(layer, width * scale, x1 * scale, y1 * scale, x2 * scale, y2 * scale)
                      for layer, width, x1, y1, x2, y2 in shapes]
               for name, shapes in stripes.items()}
    die = [(x * scale, y * scale) for x, y in die]
    instances = {name: (master, x * scale, y * scale, orient)
                 for name, (master, x, y, orient) in instances.items()}
    return die, stripes, instances


def inside(polygon, x, y):
    # Ray casting over the die's rectilinear outline
    result = False
    count = len(polygon)
    for index in range(count):
        x1, y1 = polygon[index]
        x2, y2 = polygon[(index + 1) % count]
        if (y1 > y) != (y2 > y):
            crossing = x1 + (y - y1) * (x2 - x1) / (y2 - y1)
            if x < crossing:
                result = not result
    return result


def read_pins(path):
    pins = {"VDD": [], "VSS": []}
    size = None
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and size is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin in pins and layer == "M6":
                pins[pin].append(tuple(float(value) for value in words[1:5]))
    if size is None or not pins["VDD"] or not pins["VSS"]:
        fail(f"{path} has no size or no M6 supply pins")
    return size, pins


def bump_points(die, stripes):
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    points = {"VDD": [], "VSS": []}
    column = 0
    pitches = round((max(xs) - min(xs)) / BUMP_PITCH)
    x = min(xs) + (BUMP_ORIGIN if pitches % 2 == 1 else 0.0)
    while x < max(xs):
        net = "VDD" if column % 2 == 0 else "VSS"
        y = min(ys) + BUMP_ORIGIN
        while y < max(ys):
            if inside(die, x, y):
                under = [(sx1, sy1, sy2) for layer, width, sx1, sy1, sx2, sy2 in stripes[net]
                         if layer == "M9" and sx1 == sx2 and abs(sx1 - x) <= PAD / 2
                         and min(sy1, sy2) <= y <= max(sy1, sy2)]
                if not under:
                    fail(f"no {net} M9 strap under the bump at ({x:.3f}, {y:.3f})")
                points[net].extend((sx, y) for sx, _, _ in under)
            y += BUMP_PITCH
        x += BUMP_PITCH
        column += 1
    return points


def contact_points(stripes, instance, size, pins):
    _, origin_x, origin_y, orient = instance
    if orient != "N":
        fail("the bank instance for the contact points must be unmirrored")
    width, height = size
    points = {"VDD": [], "VSS": []}
    for net in points:
        for layer, _, sx1, sy1, sx2, sy2 in stripes[net]:
            if layer != "M7" or sx1 != sx2:
                continue
            x = sx1 - origin_x
            if not 0.0 <= x <= width:
                continue
            for px1, py1, px2, py2 in pins[net]:
                y = (py1 + py2) / 2
                if px1 <= x <= px2 and min(sy1, sy2) <= y + origin_y <= max(sy1, sy2):
                    points[net].append((x, y))
    for net, found in points.items():
        if not found:
            fail(f"no top M7 strap of {net} crosses the bank's M6 pins")
    return points


def write_sources(path, layer, points, source):
    with open(path, "w") as handle:
        handle.write("# Generated by scripts/power_sources.py from " + source + "\n")
        handle.write("[power]\n")
        for net in ("VDD", "VSS"):
            entries = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for x, y in sorted(set(points[net])))
            handle.write(f"sources.{net} = [{entries}]\n")
    counts = ", ".join(f"{net} {len(set(points[net]))}" for net in ("VDD", "VSS"))
    print(f"{path}: {counts} points")


def main():
    if len(sys.argv) != 6:
        fail(__doc__.strip().splitlines()[-1])
    top_def, bank_lef, bank_instance, top_toml, bank_toml = sys.argv[1:]
    die, stripes, instances = read_def(top_def)
    if bank_instance not in instances:
        fail(f"{bank_instance} is not placed in {top_def}")
    size, pins = read_pins(bank_lef)
    write_sources(top_toml, "M9", bump_points(die, stripes), "the top's M9 straps under the bumps")
    write_sources(bank_toml, "M6", contact_points(stripes, instances[bank_instance], size, pins),
                  "the top's M7 straps over the bank's M6 pins")


if __name__ == "__main__":
    main()
