#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_trace.py
# Scan chains and their clocks traced through a netlist
# ----------------------------------------------------------------------
"""Trace the scan chains of a routed netlist against its chain report.

A bank instance on a chain is entered at its scan_in[k] pin and left at its
scan_out[k] pin, and must carry top chain 2b + k.

usage: scan_trace.py NETLIST CHAIN_REPORT
"""

import re
import sys
from collections import defaultdict

# Cells that pass a signal from A to Y, and whether they invert it
PASS_CELLS = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
GATE_CELLS = re.compile(r"^ICG")
SCAN_FLOPS = re.compile(r"^SDFH")
OTHER_FLOPS = re.compile(r"^DFF")
BANK_CELL = "cpk_bank"
BANK_INSTANCE = re.compile(r"^u_bank(\d+)$")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def connection_nets(text):
    """Nets of one pin connection, least significant bit first."""
    text = text.strip()
    if text.startswith("{"):
        parts = [net_name(part) for part in text[1:-1].split(",")]
        return list(reversed(parts))
    if text == "":
        return []
    return [net_name(text)]


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"\bmodule\s+(\w+)", text)
    if not header:
        sys.exit(f"scan_trace: no module in {path}")
    ports = {}
    for direction, msb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;", text, re.M):
        ports[name] = (direction, int(msb) + 1 if msb else 1)
    body = text[text.index(";", header.end()) + 1:]
    instances = []
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
    for chunk in body.split(";"):
        match = statement.match(chunk)
        if not match or match.group(1) in ("input", "output", "wire", "module", "assign"):
            continue
        cell, name, connections = match.groups()
        pins = {}
        for pin_name, value in pin.findall(connections):
            pins[pin_name] = connection_nets(value)
        instances.append((cell, net_name(name), pins))
    return ports, instances


def read_report(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            header = re.match(r"^chain (\d+) clock (\S+) length (\d+)", line)
            if header:
                current = int(header.group(1))
                chains[current] = {"clock": header.group(2), "length": int(header.group(3)), "flops": []}
            elif line.strip() and current is not None:
                chains[current]["flops"].append(line.strip().replace("\\", ""))
    return chains


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[-1])
    netlist, report_path = sys.argv[1:]
    ports, instances = read_netlist(netlist)
    report = read_report(report_path)

    # Connectivity
    drivers = {}
    pass_loads = defaultdict(list)
    scan_loads = defaultdict(list)
    flops = {}
    other_flops = {}
    banks = {}
    for cell, name, pins in instances:
        if SCAN_FLOPS.match(cell):
            flops[name] = pins
            for net in pins.get("SI", []):
                scan_loads[net].append(("flop", name, 0))
            for net in pins.get("QN", []):
                drivers[net] = ("flop", name)
        elif OTHER_FLOPS.match(cell):
            other_flops[name] = pins
            for net in pins.get("QN", []):
                drivers[net] = ("flop", name)
        elif cell == BANK_CELL:
            banks[name] = pins
            for bit, net in enumerate(pins.get("scan_in", [])):
                scan_loads[net].append(("bank", name, bit))
        elif PASS_CELLS.match(cell):
            for net in pins.get("A", []):
                pass_loads[net].append((name, pins.get("Y", [None])[0], bool(INVERTING.match(cell))))
            for net in pins.get("Y", []):
                drivers[net] = ("pass", name, pins.get("A", [None])[0], cell)
        elif GATE_CELLS.match(cell):
            for net in pins.get("GCLK", []):
                drivers[net] = ("gate", name, pins.get("CLK", [None])[0], cell)
    port_nets = {}
    for name, (direction, width) in ports.items():
        if width == 1:
            port_nets[name] = name
        else:
            for bit in range(width):
                port_nets[f"{name}[{bit}]"] = f"{name}[{bit}]"
    scan_out_ports = {net: name for name, net in port_nets.items() if name.startswith("scan_out[")}
    clock_ports = {name for name, (direction, width) in ports.items()
                   if direction == "input" and width == 1 and name.startswith(("clk_", "tck"))}

    root_cache = {}

    def clock_root(net):
        path = []
        while net is not None and net not in root_cache:
            path.append(net)
            if net in clock_ports:
                root_cache[net] = net
                break
            driver = drivers.get(net)
            if driver is None or driver[0] == "flop":
                root_cache[net] = f"undriven or logic ({net})"
                break
            net = driver[2]
            if len(path) > 200:
                root_cache[net] = "loop"
                break
        root = root_cache.get(net, "none")
        for step in path:
            root_cache[step] = root
        return root

    # Scan loads reached from a net through buffers and inverters
    def next_loads(net):
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, inverted = frontier.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for load in scan_loads.get(current, []):
                found.append((load, inverted))
            if current in scan_out_ports:
                found.append((("port", scan_out_ports[current], 0), inverted))
            for name, output, inverting in pass_loads.get(current, []):
                frontier.append((output, inverted + inverting))
        return found

    # Chains
    chain_count = ports.get("scan_in", ("input", 0))[1]
    on_chain = set()
    crossing = 0
    for index in range(chain_count):
        net = port_nets[f"scan_in[{index}]"]
        members = []
        clocks = set()
        inverters = 0
        visited_banks = []
        ended = None
        while ended is None:
            loads = next_loads(net)
            if len(loads) != 1:
                names = ", ".join(f"{kind} {name}" for (kind, name, bit), _ in loads) or "nothing"
                fail(f"chain {index}: after {len(members)} flops the path reaches {names}")
                break
            (kind, name, bit), inverted = loads[0]
            inverters += inverted
            if kind == "port":
                ended = name
            elif kind == "bank":
                clocks.add(clock_root(banks[name].get("clk_core", [None])[0]))
                visited_banks.append((name, bit))
                net = banks[name].get("scan_out", [None] * (bit + 1))[bit]
            else:
                if name in on_chain:
                    fail(f"chain {index}: flop {name} reached twice")
                    break
                on_chain.add(name)
                members.append(name)
                clocks.add(clock_root(flops[name].get("CLK", [None])[0]))
                net = flops[name]["QN"][0]

        if ended is not None and ended != f"scan_out[{index}]":
            fail(f"chain {index}: ends at {ended}")
        if len(clocks) != 1:
            crossing += 1
            fail(f"chain {index}: clocks {', '.join(sorted(clocks))}")
        clock = ", ".join(sorted(clocks))
        passed = []
        for name, bit in visited_banks:
            bank = BANK_INSTANCE.match(name)
            if not bank or 2 * int(bank.group(1)) + bit != index:
                fail(f"chain {index}: passes {name} chain {bit}")
            passed.append(f"{name} chain {bit}")
        if index in report:
            entry = report[index]
            if entry["clock"] != clock:
                fail(f"chain {index}: report gives clock {entry['clock']}, netlist {clock}")
            if entry["length"] != len(members):
                fail(f"chain {index}: {len(members)} flops traced, report lists {entry['length']}")
            elif entry["flops"] != members:
                fail(f"chain {index}: flops in another order than the report's")
        elif members:
            fail(f"chain {index}: {len(members)} flops but no entry in the report")
        print(f"chain {index:2d}  clock {clock:9s}  flops {len(members):6d}  "
              f"banks {', '.join(passed) or '-':16s}  inverters {inverters}")

    off_chain = len(flops) - len(on_chain)
    if off_chain:
        fail(f"{off_chain} scan flops on no chain")

    # Flops without scan must be on a clock that has no chain
    chain_clocks = {entry["clock"] for entry in report.values()}
    others = defaultdict(int)
    for name, pins in other_flops.items():
        others[clock_root(pins.get("CLK", [None])[0])] += 1
    for clock, count in sorted(others.items()):
        print(f"flops without scan on {clock}: {count}")
        if clock in chain_clocks:
            fail(f"{count} flops without scan on {clock}, which has chains")
    print(f"scan flops {len(flops)}, on traced chains {len(on_chain)}, chains {chain_count}, "
          f"chains with more than one clock {crossing}")
    if failures:
        print(f"CHAINS FAIL, {len(failures)} faults")
        sys.exit(1)
    print("CHAINS PASS")


if __name__ == "__main__":
    main()
