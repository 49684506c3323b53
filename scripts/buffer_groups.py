# usage: buffer_groups.py DUMP [--stage NAME] [--trees FILE] [--plot FOLDER]
# DUMP is written by scripts/buffer_groups.tcl, which also runs this script.
import argparse
import collections
import os
import re
import struct
import zlib

Pin = collections.namedtuple("Pin", "inst pin x y")


# the classes of scripts/cell_counts.py
def cell_class(name, master):
    if re.match(r"(FILLER|DECAP|TAPCELL)", master):
        return None
    if re.match(r"(input|output)\d+$", name):
        return "port"
    if re.match(r"(capture_)?hold\d+$", name):
        return "hold"
    if re.match(r"(clkbuf|clkload|clock_buffer|cts)", name) or master.startswith("ICG"):
        return "clock"
    if re.match(r"(BUF|HB|INV)", master) and not name.startswith("_"):
        return "repair"
    return "logic"


class Design:
    def __init__(self, path):
        self.core = None
        self.insts = {}
        self.nets = {}
        self.pin_net = collections.defaultdict(dict)
        net = None
        for number, line in enumerate(open(path), 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "C" and len(fields) == 5:
                self.core = [float(value) for value in fields[1:]]
            elif kind == "I" and len(fields) == 9:
                name = unescape(fields[1])
                self.insts[name] = {
                    "master": fields[2],
                    "block": fields[3] == "1",
                    "box": [float(value) for value in fields[5:]],
                    "class": cell_class(name, fields[2]),
                }
            elif kind == "N" and len(fields) == 3:
                net = {"name": unescape(fields[1]), "driver": None, "sinks": []}
                self.nets[net["name"]] = net
            elif kind == "P" and len(fields) == 6 and net is not None:
                pin = Pin(unescape(fields[1]), unescape(fields[2]), float(fields[4]), float(fields[5]))
                if fields[3] == "o":
                    net["driver"] = pin
                else:
                    net["sinks"].append(pin)
                self.pin_net[pin.inst][pin.pin] = net
            else:
                raise SystemExit(f"{path}:{number}: unreadable line: {line.strip()}")
        if self.core is None or not self.insts or not self.nets:
            raise SystemExit(f"{path}: no core, instances or nets")

    def kind(self, inst):
        if inst == "PIN":
            return "pin"
        cell = self.insts[inst]
        if cell["block"]:
            return "macro"
        if re.match(r"(SDF|DFF|DHL|DLL)", cell["master"]):
            return "flop"
        return cell["class"]


def unescape(name):
    return name.replace("\\", "")


def generic(text):
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"(u_slice|u_fifo|u_merge|u_egress)\d", r"\1*", text))


# a register's name ends after the last dot outside brackets
def module_of(inst):
    name = re.sub(r"\$_.*$", "", inst)
    depth = 0
    cut = -1
    for index, char in enumerate(name):
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        elif char == "." and depth == 0:
            cut = index
    if cut < 0:
        return "", re.sub(r"\[.*$", "", name)
    return name[:cut], re.sub(r"\[.*$", "", name[cut + 1:])


BLOCKS = [
    (r"cluster\[\*\]\.u_port\.u_skid", "port skid"),
    (r"cluster\[\*\]\.u_port", "port logic"),
    (r"u_crossbar\.lane\[\*\]\.u_skid", "lane skid"),
    (r"u_crossbar\.lane\[\*\]\.u_arbiter", "lane arbiter"),
    (r"u_crossbar", "crossbar"),
    (r"u_merge\*", "merge"),
    (r"u_fifo\*\.u_sram", "FIFO macro"),
    (r"u_fifo\*", "FIFO"),
    (r"u_egress\*", "egress"),
    (r"u_top_regs", "top regs"),
    (r"u_csr_front", "csr front"),
    (r"u_bist_ctrl", "BIST ctrl"),
    (r"u_fifo_march", "FIFO march"),
    (r"u_reset_dist", "reset dist"),
    (r"u_(core|reg)_reset_sync", "reset sync"),
]

SLICE_PINS = [
    (r"in_", "slice in"),
    (r"out_ready", "slice out_ready"),
    (r"out_", "slice out"),
    (r"rb_", "slice bus"),
    (r"mb_", "slice BIST"),
    (r"rst_n", "slice reset"),
    (r"scan_", "slice scan"),
]

PORTS = [
    (r"cpl\d_ready", "cpl ready pins"),
    (r"cpl", "cpl pins"),
    (r"eg\d_ready", "egress ready pins"),
    (r"eg", "egress pins"),
    (r"csr_", "csr pins"),
    (r"(scan_|test_mode)", "scan pins"),
    (r"\w+_rst_n", "reset pins"),
]


def first_match(rules, text, default):
    for pattern, label in rules:
        if re.match(pattern, text):
            return label
    return default


# Logic from synthesis carries no hierarchy, so a net's ends are named after the registers,
# macro pins and ports that the logic behind them reaches.
class Tracer:
    TRANSPARENT = {"logic", "repair", "port", "hold", "clock"}

    def __init__(self, design):
        self.design = design
        self.cache = {}

    def endpoint(self, pin):
        design = self.design
        kind = design.kind(pin.inst)
        if kind == "pin":
            return first_match(PORTS, pin.pin, "pins")
        if kind == "macro":
            if design.insts[pin.inst]["master"] == "rob_slice":
                return first_match(SLICE_PINS, pin.pin, "slice")
            return "FIFO macro"
        if kind == "flop":
            if pin.pin == "SE":
                return "scan enable"
            if pin.pin == "SI":
                return "scan chain"
            module, register = module_of(pin.inst)
            label = first_match(BLOCKS, generic(module), generic(module) or "top")
            if label == "FIFO" and register.startswith("head_"):
                return "FIFO head"
            return label
        if design.insts[pin.inst]["master"].startswith("ICG"):
            return "clock gate"
        return None

    def trace(self, pin, forward, limit=400):
        key = (pin.inst, pin.pin, forward)
        if key in self.cache:
            return self.cache[key]
        design = self.design
        found = collections.Counter()
        seen = {pin.inst}
        queue = collections.deque([pin.inst])
        while queue and len(seen) < limit:
            inst = queue.popleft()
            for net in design.pin_net[inst].values():
                if net["driver"] is None:
                    continue
                driven = net["driver"].inst == inst
                if forward and not driven:
                    continue
                if not forward and driven:
                    continue
                for other in (net["sinks"] if forward else [net["driver"]]):
                    if other.inst in seen:
                        continue
                    label = self.endpoint(other)
                    if label is not None:
                        found[label] += 1
                    elif design.kind(other.inst) in self.TRANSPARENT:
                        seen.add(other.inst)
                        queue.append(other.inst)
        self.cache[key] = found
        return found

    def label(self, pin, forward):
        direct = self.endpoint(pin)
        if direct is not None:
            return collections.Counter({direct: 1})
        return self.trace(pin, forward)


# rectilinear spanning tree, at most 1.5 times the Steiner tree
def spanning_length(points):
    points = list(set(points))
    if len(points) < 2:
        return 0.0
    best = {index: abs(points[index][0] - points[0][0]) + abs(points[index][1] - points[0][1])
            for index in range(1, len(points))}
    total = 0.0
    while best:
        index = min(best, key=best.get)
        total += best.pop(index)
        x, y = points[index]
        for other in best:
            distance = abs(points[other][0] - x) + abs(points[other][1] - y)
            if distance < best[other]:
                best[other] = distance
    return total


def buffer_input(design, inst):
    return design.pin_net[inst].get("A")


def trees(design):
    roots = {}
    for name, cell in design.insts.items():
        if cell["class"] != "repair":
            continue
        net = buffer_input(design, name)
        seen = {name}
        while net is not None and net["driver"] is not None and net["driver"].inst not in seen \
                and design.kind(net["driver"].inst) == "repair":
            seen.add(net["driver"].inst)
            net = buffer_input(design, net["driver"].inst)
        if net is None:
            raise SystemExit(f"repair buffer {name} has no input net")
        roots[net["name"]] = net
    found = []
    for net in roots.values():
        buffers, nets, loads = [], [], []
        stack = [net]
        while stack:
            current = stack.pop()
            nets.append(current)
            for sink in current["sinks"]:
                if sink.inst != "PIN" and design.kind(sink.inst) == "repair" and sink.pin == "A":
                    buffers.append(sink.inst)
                    output = design.pin_net[sink.inst].get("Y")
                    if output is not None:
                        stack.append(output)
                else:
                    loads.append(sink)
        found.append({"root": net, "buffers": buffers, "nets": nets, "loads": loads})
    return found


def group_of(tree, tracer):
    driver = tree["root"]["driver"]
    sources = tracer.label(driver, False) if driver else collections.Counter({"undriven": 1})
    sinks = collections.Counter()
    for load in tree["loads"]:
        sinks.update(tracer.label(load, True))
    source = sources.most_common(1)[0][0] if sources else "constant"
    if "scan chain" in sinks and len(tree["loads"]) <= 2:
        return "scan chain"
    if "scan enable" in sinks and sinks["scan enable"] * 2 >= sum(sinks.values()):
        return "scan enable"
    if len(tree["loads"]) >= 32:
        if driver is None:
            register = "none"
        elif driver.inst == "PIN":
            register = driver.pin
        elif tracer.design.kind(driver.inst) == "flop":
            register = module_of(driver.inst)[1]
        else:
            register = "logic"
        return f"fanout {source} ({generic(register)})"
    # scan inputs and the source's own feedback ride on most nets, so they name a group only alone
    sinks.pop("scan chain", None)
    if len(sinks) > 1:
        sinks.pop(source, None)
    total = sum(sinks.values())
    names = sorted(label for label, count in sinks.items() if count * 5 >= total) or ["none"]
    return f"{source} > {', '.join(names)}"


def measure(tree):
    wire = 0.0
    for net in tree["nets"]:
        points = [(pin.x, pin.y) for pin in net["sinks"]]
        if net["driver"]:
            points.append((net["driver"].x, net["driver"].y))
        wire += spanning_length(points)
    driver = tree["root"]["driver"]
    distances = []
    direct = 0.0
    if driver and tree["loads"]:
        distances = [abs(load.x - driver.x) + abs(load.y - driver.y) for load in tree["loads"]]
        direct = spanning_length([(load.x, load.y) for load in tree["loads"]] + [(driver.x, driver.y)])
    tree.update(wire=wire, direct=direct, distances=distances)


def write_png(path, width, height, pixels):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 6)))
        stream.write(chunk(b"IEND", b""))


class Canvas:
    def __init__(self, core, scale):
        self.scale = scale
        self.width = int((core[2] + core[0]) * scale) + 1
        self.height = int((core[3] + core[1]) * scale) + 1
        self.pixels = bytearray([255]) * (self.width * self.height * 3)

    def point(self, x, y, colour):
        column = int(x * self.scale)
        row = self.height - 1 - int(y * self.scale)
        if 0 <= column < self.width and 0 <= row < self.height:
            offset = (row * self.width + column) * 3
            self.pixels[offset:offset + 3] = bytes(colour)

    def line(self, x0, y0, x1, y1, colour):
        steps = int(max(abs(x1 - x0), abs(y1 - y0)) * self.scale) + 1
        for step in range(steps + 1):
            fraction = step / steps
            self.point(x0 + (x1 - x0) * fraction, y0 + (y1 - y0) * fraction, colour)

    def box(self, box, colour, fill=False):
        x0, y0, x1, y1 = box
        if fill:
            y = y0
            while y <= y1:
                self.line(x0, y, x1, y, colour)
                y += 1.0 / self.scale
        else:
            for a, b, c, d in ((x0, y0, x1, y0), (x1, y0, x1, y1), (x1, y1, x0, y1), (x0, y1, x0, y0)):
                self.line(a, b, c, d, colour)

    def dot(self, x, y, colour, size=1):
        for dx in range(-size, size + 1):
            for dy in range(-size, size + 1):
                self.point(x + dx / self.scale, y + dy / self.scale, colour)

    def save(self, path):
        write_png(path, self.width, self.height, self.pixels)


# one picture a group: macros grey, driver to load in blue, drivers black, buffers green, loads red
def plot(design, ranked, folder, stage, count=8):
    os.makedirs(folder, exist_ok=True)
    written = []
    for name, members in ranked[:count]:
        canvas = Canvas(design.core, 3)
        for cell in design.insts.values():
            if cell["block"]:
                canvas.box(cell["box"], (200, 200, 200), fill=True)
        canvas.box(design.core, (0, 0, 0))
        for tree in members:
            driver = tree["root"]["driver"]
            for load in tree["loads"] if driver else []:
                canvas.line(driver.x, driver.y, load.x, load.y, (150, 170, 255))
        for tree in members:
            for buffer in tree["buffers"]:
                x0, y0, x1, y1 = design.insts[buffer]["box"]
                canvas.dot((x0 + x1) / 2, (y0 + y1) / 2, (0, 160, 0))
            for load in tree["loads"]:
                canvas.dot(load.x, load.y, (220, 0, 0))
            driver = tree["root"]["driver"]
            if driver:
                canvas.dot(driver.x, driver.y, (0, 0, 0), 2)
        path = os.path.join(folder, f"{stage}_{re.sub(r'[^a-z0-9]+', '_', name.lower()).strip('_')}.png")
        canvas.save(path)
        written.append(f"{path}: {name}")
    return written


def register_places(design):
    places = collections.defaultdict(list)
    for name, cell in design.insts.items():
        if design.kind(name) != "flop":
            continue
        module, register = module_of(name)
        label = first_match(BLOCKS, generic(module), "")
        head = register.startswith("head_")
        if label in ("port skid", "lane skid", "merge", "egress") or head:
            x0, y0, x1, y1 = cell["box"]
            places[module + ("." + register if head else "")].append(((x0 + x1) / 2, (y0 + y1) / 2))
    return places


def slice_pins(design):
    places = collections.defaultdict(list)
    for name, cell in design.insts.items():
        if cell["master"] != "rob_slice":
            continue
        for pin, net in design.pin_net[name].items():
            label = first_match(SLICE_PINS, pin, "")
            if label in ("slice in", "slice out", "slice bus"):
                for end in [net["driver"]] + net["sinks"]:
                    if end and end.inst == name and end.pin == pin:
                        places[f"{name} {label} pins"].append((end.x, end.y))
    return places


def place_line(name, points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return (f"{name[:44]:44s} {len(points):5d} {min(xs):6.1f} {sum(xs) / len(xs):6.1f} {max(xs):6.1f} "
            f"{min(ys):6.1f} {sum(ys) / len(ys):6.1f} {max(ys):6.1f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump")
    parser.add_argument("--stage", default="stage")
    parser.add_argument("--trees")
    parser.add_argument("--plot")
    arguments = parser.parse_args()

    design = Design(arguments.dump)
    tracer = Tracer(design)
    found = trees(design)
    groups = collections.defaultdict(list)
    for tree in found:
        measure(tree)
        tree["group"] = group_of(tree, tracer)
        groups[tree["group"]].append(tree)

    repair = sum(1 for cell in design.insts.values() if cell["class"] == "repair")
    counted = sum(len(tree["buffers"]) for tree in found)
    if counted != repair:
        raise SystemExit(f"{arguments.stage}: {repair} repair buffers, but {counted} on the traced nets")
    print(f"{arguments.stage}: {repair} repair buffers on {len(found)} nets")

    # wire is the spanning tree of every buffered net, direct that of the driver and end loads alone
    print(f"{'group':52s} {'buffers':>7s} {'nets':>5s} {'loads':>6s} {'wire um':>8s} {'direct um':>9s} "
          f"{'mean um':>7s} {'max um':>6s} {'drv x':>6s} {'load x':>6s}")
    ranked = sorted(groups.items(), key=lambda item: (-sum(len(tree["buffers"]) for tree in item[1]), item[0]))
    for name, members in ranked:
        distances = [distance for tree in members for distance in tree["distances"]]
        drivers = [tree["root"]["driver"].x for tree in members if tree["root"]["driver"]]
        ends = [load.x for tree in members for load in tree["loads"]]
        print(f"{name[:52]:52s} {sum(len(tree['buffers']) for tree in members):7d} {len(members):5d} "
              f"{sum(len(tree['loads']) for tree in members):6d} {sum(tree['wire'] for tree in members):8.0f} "
              f"{sum(tree['direct'] for tree in members):9.0f} {sum(distances) / max(len(distances), 1):7.1f} "
              f"{max(distances, default=0):6.1f} {sum(drivers) / max(len(drivers), 1):6.1f} "
              f"{sum(ends) / max(len(ends), 1):6.1f}")
    print(f"{'all':52s} {counted:7d} {len(found):5d} {sum(len(tree['loads']) for tree in found):6d} "
          f"{sum(tree['wire'] for tree in found):8.0f} {sum(tree['direct'] for tree in found):9.0f}")

    print()
    print(f"{'registers and pins':44s} {'count':>5s} {'x min':>6s} {'x mean':>6s} {'x max':>6s} "
          f"{'y min':>6s} {'y mean':>6s} {'y max':>6s}")
    for name, points in sorted(register_places(design).items()):
        print(place_line(name, points))
    for name, points in sorted(slice_pins(design).items()):
        print(place_line(name, points))

    if arguments.trees:
        with open(arguments.trees, "w") as stream:
            for tree in sorted(found, key=lambda tree: -len(tree["buffers"])):
                driver = tree["root"]["driver"]
                source = f"{driver.inst}/{driver.pin}\t{driver.x:.1f}\t{driver.y:.1f}" if driver else "-\t\t"
                stream.write(f"{len(tree['buffers'])}\t{len(tree['loads'])}\t{tree['wire']:.0f}\t"
                             f"{max(tree['distances'], default=0):.0f}\t{tree['group']}\t{tree['root']['name']}\t{source}\n")
    if arguments.plot:
        print()
        for line in plot(design, ranked, arguments.plot, arguments.stage):
            print(line)


main()
