# ----------------------------------------------------------------------
# check_views.py
# Hand-off views against the netlist and each other
# ----------------------------------------------------------------------

import argparse
import glob
import gzip
import hashlib
import mmap
import os
import re
import subprocess
import sys

LEVELS = ("cpk_bank", "terek_cpk")
CORNERS = (("ss", "SS"), ("tt", "TT"), ("ff", "FF"))
MODES = ("func", "shift", "mbist")
CAP_TOLERANCE = 0.10
# Microns; LEF and DEF coordinates are whole nanometres
EPSILON = 0.0005

MARK = re.compile(r"Terek-CPK hand-off view: commit ([0-9a-f]{40}), run (\S+), tree (clean|modified)")
DIRECTIONS = {"input": "input", "output": "output", "inout": "inout",
              "i": "input", "o": "output", "b": "inout"}


class ViewError(Exception):
    """A view that is missing or that cannot be parsed."""


failures = 0


def report(ok, level, check, detail):
    global failures
    if not ok:
        failures += 1
    print(f"VIEWS {'PASS' if ok else 'FAIL'} {level} {check}: {detail}", flush=True)


def listed(names, limit=5):
    names = sorted(names)
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return ", ".join(names[:limit]) + more


def read_text(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ViewError(f"{path} is missing or empty")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as reader:
        return reader.read()


# ----------------------------------------------------------------------
# Manifest and marks
# ----------------------------------------------------------------------

def read_manifest(folder):
    text = read_text(os.path.join(folder, "manifest.txt"))
    fields = {}
    hashes = {}
    for line in text.splitlines():
        words = line.split()
        if not words or line.startswith("#"):
            continue
        if words[0] == "sha256" and len(words) == 3:
            hashes[words[2]] = words[1]
        elif words[0] in ("commit", "run", "tree") and len(words) == 2:
            fields[words[0]] = words[1]
        else:
            raise ViewError(f"manifest line not understood: {line}")
    if set(fields) != {"commit", "run", "tree"} or not hashes:
        raise ViewError("manifest lacks its commit, run, tree or views")
    return fields, hashes


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as reader:
        for block in iter(lambda: reader.read(16 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_manifest(folder, manifest, hashes):
    commit = manifest["commit"]
    known = subprocess.run(["git", "cat-file", "-e", commit + "^{commit}"],
                           capture_output=True).returncode == 0
    report(known, "manifest", "commit",
           f"commit {commit[:12]}, run {manifest['run']}, tree {manifest['tree']}"
           + ("" if known else ", not a commit of this repository"))
    expected = {f"{level}/{name}" for level in LEVELS for name in view_names(level)}
    missing = expected - set(hashes)
    changed = [view for view, digest in hashes.items()
               if not os.path.isfile(os.path.join(folder, view))
               or sha256(os.path.join(folder, view)) != digest]
    report(not missing and not changed, "manifest", "hashes",
           f"{len(hashes)} views listed"
           + (f", not listed: {listed(missing)}" if missing else "")
           + (f", changed or missing since: {listed(changed)}" if changed else ""))


def view_names(level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v"]
    names += [f"{level}_{corner}.lib" for corner, _ in CORNERS]
    names += [f"{level}_{corner}.spef" for corner, _ in CORNERS]
    names += [f"{level}_{mode}.sdc" for mode in MODES]
    return names


def check_marks(folder, level, manifest):
    for name in view_names(level):
        path = os.path.join(folder, level, name)
        if name.endswith(".gds"):
            # GDS carries no comment; its hash in the manifest names the run
            continue
        try:
            with open(path, errors="replace") as reader:
                first = reader.readline()
        except OSError:
            report(False, level, f"{name} mark", "missing")
            continue
        found = MARK.search(first)
        if not found:
            report(False, level, f"{name} mark", "no commit mark on the first line")
            continue
        commit, run, tree = found.groups()
        ok = (commit, run, tree) == (manifest["commit"], manifest["run"], manifest["tree"])
        report(ok, level, f"{name} mark",
               f"commit {commit[:12]}, run {run}, tree {tree}"
               + ("" if ok else f"; manifest commit {manifest['commit'][:12]}, run {manifest['run']}"))


# ----------------------------------------------------------------------
# Cell libraries
# ----------------------------------------------------------------------

LIBERTY_TOKENS = re.compile(
    r'(?<![\w])(cell|pin|bus)\s*\(\s*"?([^"\)]+?)"?\s*\)\s*\{'
    r'|(?<![\w])(direction|capacitance)\s*:\s*"?([\w.+-]+)"?\s*;'
    r'|(?<![\w])(timing)\s*\(\s*\)\s*\{'
    r'|(?<![\w])related_pin\s*:\s*"([^"]+)"'
    r'|([{}])')


def parse_liberty(text):
    """Cells with their pins' direction, capacitance and arc count, and
    the pins each cell's arcs start from."""
    cells = {}
    related_pins = {}
    stack = []
    cell = pin = None
    for found in LIBERTY_TOKENS.finditer(text):
        group, name, key, value, timing, related, brace = found.groups()
        if group:
            stack.append(group)
            if group == "cell":
                cell = cells.setdefault(name, {})
            elif cell is not None and stack[-2:-1] in (["cell"], ["bus"]):
                pin = cell.setdefault(name, {"direction": None, "capacitance": None,
                                             "arcs": 0, "bus": group == "bus"})
        elif timing:
            stack.append("timing")
            if pin is not None and stack[-2] in ("pin", "bus"):
                pin["arcs"] += 1
        elif related:
            if pin is not None:
                related_pins.setdefault(id(cell), set()).update(related.split())
        elif key:
            if pin is not None and stack and stack[-1] in ("pin", "bus"):
                if key == "capacitance":
                    pin["capacitance"] = float(value)
                else:
                    pin["direction"] = value
        elif brace == "{":
            stack.append("other")
        elif brace == "}":
            if not stack:
                raise ViewError("unbalanced braces")
            closed = stack.pop()
            if closed == "cell":
                cell = pin = None
            elif closed in ("pin", "bus"):
                pin = None
    if stack:
        raise ViewError("unbalanced braces")
    return cells, {name: related_pins.get(id(pins), set()) for name, pins in cells.items()}


kit_cells = {}


def kit_library(kit, process, bank_lib=None):
    if process not in kit_cells:
        cells = {}
        paths = glob.glob(os.path.join(kit, f"asap7sc7p5t_*_*VT_{process}_nldm_*.lib*"))
        paths += [os.path.join(kit, "fakeram_256x128.lib"), os.path.join(kit, "fakeram7_256x32.lib")]
        for path in paths:
            cells.update(parse_liberty(read_text(path))[0])
        if not cells:
            raise ViewError(f"no kit cells of {process} in {kit}")
        kit_cells[process] = cells
    cells = dict(kit_cells[process])
    if bank_lib:
        cells.update(parse_liberty(read_text(bank_lib))[0])
    return cells


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def bits(declaration, name):
    found = re.match(r"\[(\d+):(\d+)\]", declaration.strip())
    if not found:
        return [name]
    high, low = int(found.group(1)), int(found.group(2))
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)]


def parse_netlist(path, module):
    text = read_text(path)
    start = re.search(rf"^module\s+{module}\s*\(", text, re.M)
    if not start:
        raise ViewError(f"{path} has no module {module}")
    end = text.find("endmodule", start.end())
    if end < 0:
        raise ViewError(f"{path}: module {module} has no end")
    body = text[text.find(";", start.end()) + 1:end]
    ports = {}
    instances = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        found = re.match(r"(input|output|inout)\s+(\[\d+:\d+\]\s*)?(.+)$", statement, re.S)
        if found:
            for name in found.group(3).split(","):
                for bit in bits(found.group(2) or "", unescape(name)):
                    ports[bit] = found.group(1)
            continue
        if statement.startswith("wire"):
            continue
        found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not found:
            raise ViewError(f"{path}: statement not understood: {statement[:80]}")
        connections = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", found.group(3)):
            if nets.startswith("{"):
                members = [unescape(net) for net in nets[1:-1].split(",")]
                for index, net in enumerate(members):
                    connections[f"{pin}[{len(members) - 1 - index}]"] = net
            elif nets:
                connections[pin] = unescape(nets)
        instances.append((found.group(1), unescape(found.group(2)), connections))
    if not ports:
        raise ViewError(f"{path}: module {module} has no ports")
    return ports, instances


class Netlist:
    def __init__(self, path, module, cells):
        self.ports, instances = parse_netlist(path, module)
        self.loads = {}
        self.drivers = {}
        unknown = set()
        for master, name, connections in instances:
            pins = cells.get(master)
            if pins is None:
                # Fill, decap and tap cells connect nothing
                if connections:
                    unknown.add(master)
                continue
            for pin, net in connections.items():
                info = pins.get(pin) or pins.get(pin.split("[")[0])
                direction = info["direction"] if info else None
                if direction == "input":
                    self.loads.setdefault(net, []).append((master, pin))
                elif direction == "output":
                    self.drivers[net] = (master, connections)
        if unknown:
            raise ViewError(f"netlist cells without a library view: {listed(unknown)}")

    def unread(self, port):
        return self.ports[port] == "input" and not self.loads.get(port)

    def tied(self, port):
        """An output driven by a tie cell through buffers and inverters."""
        net = port
        for _ in range(64):
            driver = self.drivers.get(net)
            if driver is None:
                return False
            master, connections = driver
            if master.startswith(("TIEHI", "TIELO")):
                return True
            if not master.startswith(("BUF", "INV", "HB")) or "A" not in connections:
                return False
            net = connections["A"]
        return False

    def exempt(self):
        return {port for port in self.ports if self.unread(port) or
                (self.ports[port] == "output" and self.tied(port))}


def compare_ports(level, check, kind, found, netlist):
    missing = set(netlist.ports) - set(found)
    extra = set(found) - set(netlist.ports)
    flipped = {port for port in set(found) & set(netlist.ports)
               if found[port] != netlist.ports[port]}
    ok = not missing and not extra and not flipped
    detail = f"{kind}: {len(found)} ports with the netlist's directions" if ok else \
        "; ".join(part for part in (
            missing and f"{len(missing)} netlist ports missing ({listed(missing)})",
            extra and f"{len(extra)} ports not in the netlist ({listed(extra)})",
            flipped and f"{len(flipped)} directions differ ({listed(flipped)})") if part)
    report(ok, level, check, detail)


# ----------------------------------------------------------------------
# Layout: DEF die and pins, LEF abstract
# ----------------------------------------------------------------------

def read_def(path):
    """Die outline and the layer and box of each pin, in microns."""
    units = None
    die = None
    pins = {}
    in_pins = False
    pin = None
    with open(path, errors="replace") as reader:
        for line in reader:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                die = list(zip(numbers[0::2], numbers[1::2]))
                if len(die) == 2:
                    (x0, y0), (x1, y1) = die
                    die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
            elif words[0] == "PINS":
                in_pins = True
            elif in_pins and words[:2] == ["END", "PINS"]:
                break
            elif in_pins and words[0] == "-":
                pin = {"name": unescape(words[1]), "layer": None, "box": None, "at": None,
                       "orient": "N", "use": "SIGNAL"}
                pins[pin["name"]] = pin
            if in_pins and pin is not None:
                if "USE" in words:
                    pin["use"] = words[words.index("USE") + 1]
                if "LAYER" in words and pin["layer"] is None:
                    pin["layer"] = words[words.index("LAYER") + 1]
                    numbers = [float(value) / units for value in
                               re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line) for value in value]
                    pin["box"] = numbers[:4]
                found = re.search(r"(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
                if found:
                    pin["at"] = (float(found.group(2)) / units, float(found.group(3)) / units)
                    pin["orient"] = found.group(4)
    if units is None or die is None or not pins:
        raise ViewError(f"{path} lacks its units, die area or pins")
    return die, pins


def def_pin_box(pin):
    x0, y0, x1, y1 = pin["box"]
    x, y = pin["at"]
    corners = {
        "N": lambda px, py: (px, py), "S": lambda px, py: (-px, -py),
        "E": lambda px, py: (py, -px), "W": lambda px, py: (-py, px),
        "FN": lambda px, py: (-px, py), "FS": lambda px, py: (px, -py),
        "FE": lambda px, py: (py, px), "FW": lambda px, py: (-py, -px),
    }[pin["orient"]]
    points = [corners(px, py) for px, py in ((x0, y0), (x1, y1))]
    return (x + min(p[0] for p in points), y + min(p[1] for p in points),
            x + max(p[0] for p in points), y + max(p[1] for p in points))


def parse_lef(path, macro):
    text = read_text(path)
    start = re.search(rf"^MACRO\s+{macro}\s*$", text, re.M)
    if not start:
        raise ViewError(f"{path} has no MACRO {macro}")
    body = text[start.end():text.find(f"END {macro}", start.end())]
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        raise ViewError(f"{path}: MACRO {macro} has no SIZE")
    pins = {}
    obstructions = []
    current = None
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            current = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
            pins[words[1]] = current
        elif words[0] == "OBS":
            current = "OBS"
        elif words[0] == "DIRECTION" and isinstance(current, dict):
            current["direction"] = words[1].lower()
        elif words[0] == "USE" and isinstance(current, dict):
            current["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            numbers = [float(word) for word in words[1:] if word != "MASK"]
            if words[0] == "RECT" and len(numbers) == 5:
                numbers = numbers[1:]
            shape = (words[0], layer, numbers)
            if current == "OBS":
                obstructions.append(shape)
            elif isinstance(current, dict):
                current["shapes"].append(shape)
        elif words[0] == "END" and isinstance(current, dict) and words[1:] == [current["name"]]:
            current = None
    if not pins:
        raise ViewError(f"{path}: MACRO {macro} has no pins")
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def die_edges(die):
    return [(die[index], die[(index + 1) % len(die)]) for index in range(len(die))]


def on_edge(rect, edge):
    """The rectangle has a side on the edge, within the edge's extent."""
    (ax, ay), (bx, by) = edge
    x0, y0, x1, y1 = rect
    if abs(ax - bx) < EPSILON:
        low, high = min(ay, by), max(ay, by)
        return (abs(x0 - ax) < EPSILON or abs(x1 - ax) < EPSILON) and \
            y0 >= low - EPSILON and y1 <= high + EPSILON
    low, high = min(ax, bx), max(ax, bx)
    return (abs(y0 - ay) < EPSILON or abs(y1 - ay) < EPSILON) and \
        x0 >= low - EPSILON and x1 <= high + EPSILON


def inside(rect, die):
    """Inside the rectilinear die: no corner or middle outside it."""
    x0, y0, x1, y1 = rect
    probes = [(x0, y0), (x0, y1), (x1, y0), (x1, y1), ((x0 + x1) / 2, (y0 + y1) / 2)]
    return all(point_inside(x, y, die) for x, y in probes)


def point_inside(x, y, die):
    # A point on the boundary counts as inside
    for (ax, ay), (bx, by) in die_edges(die):
        if min(ax, bx) - EPSILON <= x <= max(ax, bx) + EPSILON and \
                min(ay, by) - EPSILON <= y <= max(ay, by) + EPSILON:
            return True
    crossings = 0
    for (ax, ay), (bx, by) in die_edges(die):
        if (ay > y) != (by > y) and x < ax + (y - ay) * (bx - ax) / (by - ay):
            crossings += 1
    return crossings % 2 == 1


def check_lef(folder, level, die, def_pins, netlist):
    lef = os.path.join(folder, level, f"{level}.lef")
    size, pins, obstructions = parse_lef(lef, level)
    supplies = {name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    signals = {name: pin for name, pin in pins.items() if name not in supplies}
    compare_ports(level, "lef ports", "LEF",
                  {name: pin["direction"] for name, pin in signals.items()}, netlist)

    # Outline
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    problems = []
    if abs(size[0] - (max(xs) - min(xs))) > EPSILON or abs(size[1] - (max(ys) - min(ys))) > EPSILON:
        problems.append(f"SIZE {size[0]} x {size[1]} against the die's {max(xs)} x {max(ys)}")
    outside = 0
    for kind, layer, numbers in obstructions:
        if kind == "POLYGON":
            points = list(zip(numbers[0::2], numbers[1::2]))
            if len(die) > 4 and sorted(points) != sorted(die):
                problems.append(f"a blockage polygon on {layer} other than the die")
            rects = [(min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))] \
                if len(die) == 4 else []
        else:
            rects = [tuple(numbers)]
        outside += sum(1 for rect in rects if not inside(rect, die))
    if outside:
        problems.append(f"{outside} blockage shapes outside the die")
    shape = "rectangle" if len(die) == 4 else f"{len(die)}-corner outline"
    report(not problems, level, "lef outline",
           "; ".join(problems) if problems else
           f"{size[0]:.3f} x {size[1]:.3f} um, {shape}, "
           f"blockages on {len({layer for _, layer, _ in obstructions})} layers inside it")

    # Pins on the outline, on the layout's layer and place
    edges = die_edges(die)
    if level == "cpk_bank":
        east = max(xs)
        edges = [edge for edge in edges if edge[0][0] == edge[1][0] == east]
    off = []
    differ = []
    per_edge = {}
    for name, pin in sorted(signals.items()):
        rects = [tuple(numbers) for kind, _, numbers in pin["shapes"] if kind == "RECT"]
        if not rects or len(rects) != len(pin["shapes"]):
            off.append(f"{name} (no rectangle)")
            continue
        for rect in rects:
            touching = [edge for edge in edges if on_edge(rect, edge)]
            if not touching or not inside(rect, die):
                off.append(f"{name} on {pin['shapes'][0][1]} at ({rect[0]:.3f}, {rect[1]:.3f})")
                break
            key = (pin["shapes"][0][1], touching[0])
            per_edge[key] = per_edge.get(key, 0) + 1
        layout = def_pins.get(name)
        layers = {layer for _, layer, _ in pin["shapes"]}
        if layout is None or layout["box"] is None or layout["at"] is None:
            differ.append(f"{name} (not in the DEF)")
            continue
        box = def_pin_box(layout)
        lef_box = (min(r[0] for r in rects), min(r[1] for r in rects),
                   max(r[2] for r in rects), max(r[3] for r in rects))
        within = all(box[index] - EPSILON <= lef_box[index] for index in (0, 1)) and \
            all(lef_box[index] <= box[index] + EPSILON for index in (2, 3))
        if layers != {layout["layer"]}:
            differ.append(f"{name} (on {listed(layers)}, on {layout['layer']} in the DEF)")
        elif not within:
            differ.append(f"{name} (outside its DEF shape)")
    problems = []
    if off:
        problems.append(f"{len(off)} pins off the outline ({listed(off, 3)})")
    if differ:
        problems.append(f"{len(differ)} pins whose layer or place differs from the DEF's ({listed(differ, 3)})")
    spread = ", ".join(f"{count} on {layer} ({a[0]:.3f}, {a[1]:.3f})-({b[0]:.3f}, {b[1]:.3f})"
                       for (layer, (a, b)), count in sorted(per_edge.items()))
    report(not problems, level, "lef pins",
           "; ".join(problems) if problems else
           f"{len(signals)} signal pins on the outline on the DEF's layers ({spread})")


# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

def read_spef(path):
    """Ports with directions, and the total capacitance of each net, in fF."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ViewError(f"{path} is missing or empty")
    with open(path, "rb") as reader:
        data = mmap.mmap(reader.fileno(), 0, access=mmap.ACCESS_READ)
    unit = re.search(rb"^\*C_UNIT\s+([\d.]+)\s+(PF|FF)\s*$", data[:4096], re.M)
    if not unit:
        raise ViewError(f"{path} has no *C_UNIT")
    scale = float(unit.group(1)) * (1000.0 if unit.group(2) == b"PF" else 1.0)
    ports_at = data.find(b"\n*PORTS")
    if ports_at < 0:
        raise ViewError(f"{path} has no *PORTS section")
    names_at = data.find(b"\n*NAME_MAP")
    names = {}
    if 0 <= names_at < ports_at:
        for index, name in re.findall(rb"^\*(\d+)\s+(\S+)", data[names_at:ports_at], re.M):
            names[b"*" + index] = name
    nets_at = data.find(b"\n*D_NET", ports_at)
    if nets_at < 0:
        raise ViewError(f"{path} has no *D_NET")

    def name_of(token):
        return names.get(token, token).decode().replace("\\", "")

    ports = {}
    for line in data[ports_at + 7:nets_at].splitlines():
        words = line.split()
        if not words:
            continue
        if len(words) < 2 or words[1].lower().decode() not in DIRECTIONS:
            raise ViewError(f"{path}: *PORTS line not understood: {line.decode()[:80]}")
        ports[name_of(words[0])] = DIRECTIONS[words[1].lower().decode()]
    caps = {}
    for token, value in re.findall(rb"^\*D_NET\s+(\S+)\s+(\S+)", data[nets_at:], re.M):
        caps[name_of(token)] = float(value) * scale
    return ports, caps


# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

TIMING_COMMANDS = ("set_input_delay", "set_output_delay", "create_clock",
                   "create_generated_clock", "set_max_delay", "set_min_delay")


def sdc_ports(path):
    """Ports the constraints time, and those they hold constant."""
    text = read_text(path)
    timed = set()
    constant = set()
    named = set()
    for line in text.splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        ports = set()
        for found in re.findall(r"\[get_ports\s+(\{[^}]*\}|[^\]\s]+)\s*\]", line):
            ports.update(name.replace("\\", "") for name in found.strip("{}").split())
        named |= ports
        if words[0] in TIMING_COMMANDS:
            timed |= ports
        elif words[0] == "set_case_analysis":
            constant |= ports
    if not timed:
        raise ViewError(f"{path} times no port")
    return named, timed, constant


# ----------------------------------------------------------------------
# Level
# ----------------------------------------------------------------------

def check_level(folder, level, flow, kit, manifest):
    missing = [name for name in view_names(level)
               if not os.path.isfile(os.path.join(folder, level, name))]
    report(not missing, level, "files",
           f"missing {listed(missing)}" if missing else f"all {len(view_names(level))} views present")
    check_marks(folder, level, manifest)

    bank_views = os.path.join(flow, "cpk_bank", "views")
    kits = {}
    for corner, process in CORNERS:
        bank_lib = os.path.join(bank_views, f"cpk_bank_{corner}.lib") if level == "terek_cpk" else None
        kits[corner] = kit_library(kit, process, bank_lib)
    netlist = Netlist(os.path.join(folder, level, f"{level}.v"), level, kits["ss"])
    exempt = netlist.exempt()
    inputs = [port for port, direction in netlist.ports.items() if direction == "input"]
    die, def_pins = read_def(os.path.join(flow, level, "final", f"{level}.def"))
    layout_ports = {name for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced = set(netlist.ports) ^ layout_ports
    report(not unplaced, level, "netlist",
           f"{len(unplaced)} ports in only one of the netlist and the DEF ({listed(unplaced)})"
           if unplaced else
           f"{len(netlist.ports)} ports as in the DEF ({len(inputs)} inputs, "
           f"{sum(1 for port in inputs if netlist.unread(port))} of them unread, "
           f"{len(netlist.ports) - len(inputs)} outputs, "
           f"{sum(1 for port in exempt if netlist.ports[port] == 'output')} of them tied)")

    run(level, "lef", lambda: check_lef(folder, level, die, def_pins, netlist))

    modes = {}
    for mode in MODES:
        def read_mode(mode=mode):
            named, timed, constant = sdc_ports(os.path.join(folder, level, f"{level}_{mode}.sdc"))
            extra = named - set(netlist.ports)
            report(not extra, level, f"{mode} ports",
                   f"{len(extra)} ports not in the netlist ({listed(extra)})" if extra else
                   f"{len(named)} ports named, {len(timed)} timed, {len(constant)} constant")
            modes[mode] = (timed - constant, constant)
        run(level, f"{mode} ports", read_mode)

    for corner, _ in CORNERS:
        run(level, f"{corner} spef", lambda corner=corner: check_corner(
            folder, level, corner, netlist, exempt, modes, kits[corner]))


def check_corner(folder, level, corner, netlist, exempt, modes, cells):
    spef_ports = caps = None
    try:
        spef_ports, caps = read_spef(os.path.join(folder, level, f"{level}_{corner}.spef"))
        compare_ports(level, f"{corner} spef ports", "SPEF", spef_ports, netlist)
    except ViewError as error:
        report(False, level, f"{corner} spef ports", f"cannot read: {error}")

    try:
        library, starts = parse_liberty(read_text(os.path.join(folder, level, f"{level}_{corner}.lib")))
        pins = library.get(level)
        if pins is None:
            raise ViewError(f"{level}_{corner}.lib has no cell {level}")
    except ViewError as error:
        report(False, level, f"{corner} lib ports", f"cannot read: {error}")
        return
    related = starts[level]
    # Buses stand for their bits, which are pins of their own
    compare_ports(level, f"{corner} lib ports", "Liberty",
                  {name: pin["direction"] for name, pin in pins.items() if not pin["bus"]},
                  netlist)

    for mode in MODES:
        if mode not in modes:
            report(False, level, f"{corner} arcs {mode}", "no constraints of the mode")
            continue
        timed, _ = modes[mode]
        needed = timed - exempt
        without = {port for port in needed
                   if port not in pins or (pins[port]["arcs"] == 0 and port not in related)}
        report(not without, level, f"{corner} arcs {mode}",
               f"{len(without)} of {len(needed)} timed ports without an arc ({listed(without)})"
               if without else
               f"arcs cover all {len(needed)} timed ports, "
               f"{len(timed & exempt)} tied or unread ports exempt")

    if caps is None:
        report(False, level, f"{corner} caps", "no parasitics of the corner")
        return
    worst = None
    outside = []
    uncompared = []
    inputs = [port for port, direction in netlist.ports.items() if direction == "input"]
    for port in inputs:
        pin = pins.get(port)
        if pin is None or pin["capacitance"] is None or port not in caps:
            uncompared.append(port)
            continue
        loads = 0.0
        for master, load in netlist.loads.get(port, []):
            info = cells[master].get(load)
            if info is None or info["capacitance"] is None:
                uncompared.append(f"{port} (load {master}/{load})")
                break
            loads += info["capacitance"]
        else:
            expected = caps[port] + loads
            error = (pin["capacitance"] - expected) / expected if expected > 0 else 0.0
            if worst is None or abs(error) > abs(worst[0]):
                worst = (error, port, pin["capacitance"], expected)
            if abs(error) > CAP_TOLERANCE:
                outside.append(f"{port} {pin['capacitance']:.3f}/{expected:.3f} fF")
    ok = not outside and not uncompared and worst is not None
    detail = f"{len(inputs)} inputs"
    if worst:
        detail += (f", worst {100 * worst[0]:+.1f}% ({worst[1]} {worst[2]:.3f} fF in the Liberty, "
                   f"{worst[3]:.3f} fF from the SPEF and its loads)")
    if outside:
        detail += f"; {len(outside)} outside {100 * CAP_TOLERANCE:.0f}% ({listed(outside, 3)})"
    if uncompared:
        detail += f"; {len(uncompared)} not compared ({listed(uncompared, 3)})"
    if ok:
        detail += f", all within {100 * CAP_TOLERANCE:.0f}%"
    report(ok, level, f"{corner} caps", detail)


def run(level, check, action):
    try:
        action()
    except ViewError as error:
        report(False, level, check, f"cannot read: {error}")


def main():
    parser = argparse.ArgumentParser(description="Hand-off views against the netlist and each other")
    parser.add_argument("--flow", required=True, help="flow build folder with both levels")
    parser.add_argument("--kit", required=True, help="kit Liberty folder")
    parser.add_argument("folder", help="hand-off folder")
    arguments = parser.parse_args()

    try:
        manifest, hashes = read_manifest(arguments.folder)
    except ViewError as error:
        report(False, "manifest", "read", f"cannot read: {error}")
        manifest = {"commit": "", "run": "", "tree": ""}
    else:
        check_manifest(arguments.folder, manifest, hashes)
    for level in LEVELS:
        try:
            check_level(arguments.folder, level, arguments.flow, arguments.kit, manifest)
        except ViewError as error:
            report(False, level, "views", f"cannot read: {error}")
    if failures:
        print(f"VIEWS FAIL: {failures} checks failed")
        sys.exit(1)
    print("VIEWS PASS: 0 checks failed")


if __name__ == "__main__":
    main()
