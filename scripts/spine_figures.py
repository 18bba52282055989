#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spine_figures.py
# Repeated-wire figures and spine segments of the top
# ----------------------------------------------------------------------

import collections
import re
import statistics
import sys

def_file, lef_file, stages_file = sys.argv[1:4]

# Bank outline and instances
bank_width, bank_height = 149.148, 183.6
banks = {0: (0.0, 384.0, 'R0'), 1: (0.0, 192.0, 'R0'),
         2: (282.852, 192.0, 'MY'), 3: (282.852, 0.0, 'MY')}

# Stage delays written by wire_stages.tcl
stages = {}
with open(stages_file) as channel:
    header = channel.readline().split()
    if header[:2] != ['net', 'driver']:
        sys.exit(f'{stages_file}: no stage table')
    for line in channel:
        fields = line.split()
        stages[fields[0]] = fields

# DEF: component places and routed length per layer of the stage nets
point = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)')
component = re.compile(r'-\s+(\S+)\s+(\S+).*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)')
units = 1000
places = {}
lengths = {}
section = None
net = None
with open(def_file) as channel:
    for line in channel:
        text = line.strip()
        if text.startswith('UNITS DISTANCE MICRONS'):
            units = int(text.split()[3])
        elif text.startswith('COMPONENTS'):
            section = 'components'
        elif text.startswith('NETS'):
            section = 'nets'
        elif text.startswith('END '):
            section = None
        elif section == 'components':
            match = component.match(text)
            if match:
                places[match.group(1).replace('\\', '')] = (int(match.group(3)) / units, int(match.group(4)) / units)
        elif section == 'nets':
            if text.startswith('- '):
                name = text.split()[1].replace('\\', '')
                net = name if name in stages else None
                if net:
                    lengths[net] = collections.Counter()
                continue
            match = re.search(r'(?:ROUTED|NEW)\s+(M\d)\s+(.*)', text)
            if net is None or not match:
                continue
            x = y = None
            for px, py in point.findall(match.group(2)):
                nx = x if px == '*' else int(px)
                ny = y if py == '*' else int(py)
                if x is not None:
                    lengths[net][match.group(1)] += abs(nx - x) + abs(ny - y)
                x, y = nx, ny
if not places or not lengths:
    sys.exit(f'{def_file}: no components or no routed stage nets')

# ----------------------------------------------------------------------
# Repeated wire by layer group and driver
# ----------------------------------------------------------------------

groups = collections.defaultdict(list)
for name, fields in stages.items():
    if name not in lengths:
        continue
    total = sum(lengths[name].values()) / units
    if total < 40.0:
        continue
    upper = sum(length for layer, length in lengths[name].items() if layer in ('M4', 'M5', 'M6', 'M7')) / units
    layers = 'M4-M7' if upper >= 0.8 * total else ('M2-M3' if upper <= 0.2 * total else 'mixed')
    driver = re.sub(r'_ASAP7_75t_\w+$', '', fields[1])
    strength = int(re.search(r'x(\d+)', driver).group(1))
    size = 'x1-x2' if strength <= 2 else ('x3-x5' if strength <= 5 else 'x6 and up')
    groups[(layers, size)].append((total, float(fields[5])))

print('Repeater stages of 40 um and more (buffer or inverter into one buffer or inverter)')
print(f"{'layers':8s} {'driver':10s} {'stages':>7s} {'length_um':>10s} {'stage_ps':>9s} {'ps_per_100um':>13s}")
for key in sorted(groups):
    values = groups[key]
    if len(values) < 10:
        continue
    print(f"{key[0]:8s} {key[1]:10s} {len(values):7d} {statistics.median(a for a, b in values):10.1f} "
          f"{statistics.median(b for a, b in values):9.1f} {statistics.median(100 * b / a for a, b in values):13.1f}")

# ----------------------------------------------------------------------
# Spine segments
# ----------------------------------------------------------------------

pins = {}
with open(lef_file) as channel:
    lef = channel.read()
for match in re.finditer(r'PIN (\S+)\s+DIRECTION (\w+).*?RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)', lef, re.S):
    pins[match.group(1)] = ((float(match.group(3)) + float(match.group(5))) / 2,
                            (float(match.group(4)) + float(match.group(6))) / 2)

def pin_place(bank, name):
    x0, y0, orient = banks[bank]
    x, y = pins[name]
    return (x0 + (bank_width - x if orient == 'MY' else x), y0 + y)

members = collections.defaultdict(list)
for name, place in places.items():
    match = re.match(r'(g_pair\[\d\]\.u_w_merge|'
                     r'g_pair\[\d\]\.u_rd_merge|u_w_merge_root|u_rd_merge_root|'
                     r'g_branch\[\d\]\.u_(?:aw|ar|cr|map)_stage|g_branch\[\d\]\.u_from_bank_pulses|'
                     r'g_branch\[\d\]\.u_to_bank_(?:write|request|data|pulses))'
                     r'\.(?:payload_out|valid_out|pulse_out)', name)
    if match:
        members[match.group(1)].append(place)
centre = {group: (statistics.median(x for x, y in value), statistics.median(y for x, y in value))
          for group, value in members.items()}

buses = [('write broadcast', 'g_branch[{bank}].u_to_bank_write', 'wr_data'),
         ('bank requests', 'g_branch[{bank}].u_to_bank_request', 'breq_entry'),
         ('R broadcast', 'g_branch[{bank}].u_to_bank_data', 'mem_r_data'),
         ('pulses to bank', 'g_branch[{bank}].u_to_bank_pulses', 'mem_w_gnt'),
         ('memory-write merge', 'g_pair[{pair}].u_w_merge', 'mem_w_data'),
         ('read-out merge', 'g_pair[{pair}].u_rd_merge', 'rd_data'),
         ('write requests', 'g_branch[{bank}].u_aw_stage', 'mem_aw_addr'),
         ('read requests', 'g_branch[{bank}].u_ar_stage', 'mem_ar_addr'),
         ('count reads', 'g_branch[{bank}].u_cr_stage', 'mem_cr_addr'),
         ('map port', 'g_branch[{bank}].u_map_stage', 'map_entry'),
         ('pulses from bank', 'g_branch[{bank}].u_from_bank_pulses', 'wr_row_credit')]

print()
print('Spine segments: median place of the top register group against the bank pins of the bus')
print(f"{'bus':20s} {'bank':>4s} {'registers':>14s} {'pins x':>7s} {'pins y':>13s} {'mean_um':>8s} {'far_um':>7s}")
for bus, pattern, prefix in buses:
    for bank in range(4):
        group = pattern.format(pair=bank // 2, bank=bank)
        if group not in centre:
            sys.exit(f'no registers of {group} in {def_file}')
        names = [name for name in pins if re.match(re.escape(prefix) + r'(\[\d+\])?$', name)]
        if not names:
            sys.exit(f'no pins {prefix} in {lef_file}')
        sx, sy = centre[group]
        points = [pin_place(bank, name) for name in names]
        spans = [abs(px - sx) + abs(py - sy) for px, py in points]
        ys = [py for px, py in points]
        print(f"{bus:20s} {bank:4d} {sx:6.1f},{sy:6.1f} {points[0][0]:7.1f} {min(ys):6.1f}-{max(ys):6.1f} "
              f"{statistics.mean(spans):8.1f} {max(spans):7.1f}")
for root, pairs in (('u_w_merge_root', ('g_pair[0].u_w_merge', 'g_pair[1].u_w_merge')),
                    ('u_rd_merge_root', ('g_pair[0].u_rd_merge', 'g_pair[1].u_rd_merge'))):
    for pair in pairs:
        span = abs(centre[root][0] - centre[pair][0]) + abs(centre[root][1] - centre[pair][1])
        print(f"{pair + ' to ' + root:44s} {span:8.1f}")
