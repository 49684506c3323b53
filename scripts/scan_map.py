#!/usr/bin/env python3

import argparse
import json
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
FLOP = re.compile(r"^SDFH")
SEQUENTIAL = re.compile(r"^(DFF|DHL|DLL|ASYNC_DFF|SDF|ICG)")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
MAX_CHAIN = 700


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []


def bit_name(name, index):
    return name if index is None else f"{name}[{index}]"


def parse(paths):
    modules = {}
    for path in paths:
        with open(path) as stream:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", stream.read(), flags=re.S)
        tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            module = Module(tokens[position + 1])
            modules[module.name] = module
            position = parse_module(module, tokens, position + 2)
    return modules


def parse_range(tokens, position):
    if tokens[position] != "[":
        return None, position
    msb = int(tokens[position + 1])
    lsb = int(tokens[position + 3])
    return (msb, lsb), position + 5


def parse_module(module, tokens, position):
    while tokens[position] != ";":
        position += 1
    position += 1
    while tokens[position] != "endmodule":
        word = tokens[position]
        if word in ("input", "output", "inout", "wire"):
            position += 1
            bits, position = parse_range(tokens, position)
            while True:
                name = tokens[position]
                module.widths[name] = bits
                if word != "wire":
                    module.ports[name] = (word, bits)
                position += 1
                if tokens[position] == ";":
                    break
                position += 1
            position += 1
        elif word == "assign":
            raise SystemExit(f"scan_map: assign statements in {module.name} are not supported")
        else:
            position = parse_instance(module, tokens, position)
    return position + 1


def parse_expression(module, tokens, position):
    """Bits of a connection, most significant first."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(module, tokens, position)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if token == ")":
        return [], position
    if "'" in token:
        size, value = token.split("'")
        return [f"const:{value}"] * int(size), position + 1
    position += 1
    if tokens[position] == "[":
        first = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            last = int(tokens[position + 3])
            step = -1 if first >= last else 1
            return [bit_name(token, index) for index in range(first, last + step, step)], position + 5
        return [bit_name(token, first)], position + 3
    width = module.widths.get(token)
    if width:
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [bit_name(token, index) for index in range(msb, lsb + step, step)], position
    return [token], position


def parse_instance(module, tokens, position):
    cell = tokens[position]
    name = tokens[position + 1]
    position += 3
    pins = {}
    while tokens[position] != ")":
        if tokens[position] == ",":
            position += 1
            continue
        pin = tokens[position + 1]
        bits, position = parse_expression(module, tokens, position + 3)
        pins[pin] = bits
        position += 1
    module.instances.append((cell, name, pins))
    return position + 2


class Level:
    """Connectivity of one module, with its blocks' chains already known."""

    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.loads = {}
        self.driver = {}
        for index, (cell, name, pins) in enumerate(module.instances):
            for pin, bits in pins.items():
                for offset, net in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else bit_name(pin, len(bits) - 1 - offset)
                    self.loads.setdefault(net, []).append((index, pin_bit))
                    if pin in ("Y", "GCLK", "QN"):
                        self.driver[net] = (index, pin_bit)

    def input_port(self, net):
        base = net.split("[")[0]
        return self.module.ports.get(base, ("",))[0] == "input"

    def scan_sinks(self, net):
        """Scan loads reached from a net through repeaters, with the inversions on the way."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("scan_out[") and self.module.ports.get("scan_out", ("",))[0] == "output":
                found.append(("port", net, parity))
            for index, pin in self.loads.get(net, []):
                cell, name, pins = self.module.instances[index]
                if FLOP.match(cell) and pin == "SI":
                    found.append(("flop", index, parity))
                elif REPEATER.match(cell) and pin == "A":
                    inverted = 1 if INVERTING.match(cell) else 0
                    pending.append((pins["Y"][0], parity ^ inverted))
                elif cell in self.blocks and pin.startswith("scan_in["):
                    found.append(("block", (index, pin), parity))
        return found

    def clock_of(self, net):
        for _ in range(200):
            if self.input_port(net):
                return net
            if net not in self.driver:
                return "none"
            index, pin = self.driver[net]
            cell, name, pins = self.module.instances[index]
            if pin == "GCLK" and CLOCK_GATE.match(cell):
                net = pins["CLK"][0]
            elif pin == "Y" and REPEATER.match(cell):
                net = pins["A"][0]
            else:
                return "none"
        return "none"

    def trace(self, bit):
        """Follow the chain that starts at scan_in[bit]."""
        chain = {"pin": bit, "level": self.module.name, "flops": 0, "parity": 0, "clocks": [],
                 "first": None, "last": None, "via": [], "end": None, "fault": None}
        net = bit_name("scan_in", bit)
        visited = set()
        while True:
            sinks = self.scan_sinks(net)
            if not sinks:
                chain["fault"] = f"broken after {chain['last'] or 'the input pin'}"
                return chain
            if len(sinks) > 1:
                chain["fault"] = f"forks after {chain['last'] or 'the input pin'}"
                return chain
            kind, target, parity = sinks[0]
            chain["parity"] ^= parity
            if kind == "port":
                chain["end"] = int(target[len("scan_out["):-1])
                return chain
            if kind == "flop":
                if target in visited:
                    chain["fault"] = "loops back on itself"
                    return chain
                visited.add(target)
                cell, name, pins = self.module.instances[target]
                clock = self.clock_of(pins["CLK"][0])
                chain["first"] = chain["first"] or name
                chain["last"] = name
                chain["flops"] += 1
                chain["parity"] ^= 1
                if clock not in chain["clocks"]:
                    chain["clocks"].append(clock)
                net = pins["QN"][0]
                continue
            index, pin = target
            cell, name, pins = self.module.instances[index]
            inner = self.blocks[cell].get(int(pin[len("scan_in["):-1]))
            if inner is None or inner["fault"] or inner["end"] is None:
                chain["fault"] = f"{name}.{pin} starts no complete chain"
                return chain
            if (index, inner["pin"]) in visited:
                chain["fault"] = "loops back on itself"
                return chain
            visited.add((index, inner["pin"]))
            clock = self.clock_of(pins["core_clk"][0]) if "core_clk" in pins else "none"
            chain["via"].append(f"{name}:{inner['pin']}")
            chain["first"] = chain["first"] or f"{name}/{inner['first']}"
            chain["last"] = f"{name}/{inner['last']}"
            chain["flops"] += inner["flops"]
            chain["parity"] ^= inner["parity"]
            if clock not in chain["clocks"]:
                chain["clocks"].append(clock)
            net = pins["scan_out"][len(pins["scan_out"]) - 1 - inner["end"]]

    def flop_count(self):
        count = 0
        for cell, name, pins in self.module.instances:
            if SEQUENTIAL.match(cell) and not CLOCK_GATE.match(cell):
                count += 1
            elif cell in self.blocks:
                count += self.blocks[cell]["total"]
        return count


def trace_level(modules, name, chains_of):
    module = modules[name]
    level = Level(module, chains_of)
    width = module.ports.get("scan_in", ("", None))[1]
    if width is None:
        raise SystemExit(f"scan_map: {name} has no scan_in bus")
    chains = {}
    for bit in range(min(width), max(width) + 1):
        chains[bit] = level.trace(bit)
    result = dict(chains)
    result["total"] = level.flop_count()
    return result


def check(chains, total):
    """Faults of a level's chains, one line each."""
    faults = []
    ends = {}
    on_chains = 0
    for bit, chain in chains.items():
        on_chains += chain["flops"]
        if chain["fault"]:
            faults.append(f"scan_in[{bit}]: chain {chain['fault']}")
            continue
        ends.setdefault(chain["end"], []).append(bit)
        if chain["end"] != bit:
            faults.append(f"scan_in[{bit}]: chain ends at scan_out[{chain['end']}]")
        if chain["flops"] == 0:
            faults.append(f"scan_in[{bit}]: chain has no flip-flop")
        if chain["flops"] > MAX_CHAIN:
            faults.append(f"scan_in[{bit}]: chain has {chain['flops']} flip-flops, over {MAX_CHAIN}")
        if len(chain["clocks"]) != 1 or chain["clocks"][0] == "none":
            faults.append(f"scan_in[{bit}]: chain clocks {', '.join(chain['clocks'])}")
    for end, bits in ends.items():
        if len(bits) > 1:
            faults.append(f"scan_out[{end}] ends the chains of scan_in {bits}")
    if on_chains != total:
        faults.append(f"{total - on_chains} of {total} flip-flops are on no chain")
    return faults


def trace_all(paths, levels):
    modules = parse(paths)
    known = {}
    results = {}
    for name in levels:
        if name not in modules:
            raise SystemExit(f"scan_map: no module {name} in {', '.join(paths)}")
        chains = trace_level(modules, name, known)
        total = chains.pop("total")
        known[name] = dict(chains, total=total)
        results[name] = (chains, total)
    return results


def read_pins(path):
    """Layer, location in microns and die edge of every scan pin of a DEF."""
    pins = {}
    units = None
    die = None
    current = None
    layer = None
    with open(path) as stream:
        section = False
        for line in stream:
            words = line.split()
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(words[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif words[:1] == ["PINS"]:
                section = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif section and words[:1] == ["-"]:
                name = words[1].replace("\\", "")
                current = name if re.fullmatch(r"scan_(in|out)\[\d+\]", name) else None
                layer = None
            elif section and current and "LAYER" in words:
                layer = words[words.index("LAYER") + 1]
            elif section and current and ("PLACED" in words or "FIXED" in words):
                numbers = re.findall(r"-?\d+", line)
                pins[current] = (layer, int(numbers[0]), int(numbers[1]))
    if units is None or die is None:
        raise SystemExit(f"scan_map: {path} has no units or die area")
    x0, y0, x1, y1 = die
    placed = {}
    for name, (layer, x, y) in pins.items():
        gaps = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edge = min(gaps, key=gaps.get)
        placed[name] = (layer or "none", x / units, y / units, edge)
    return placed


def rst_table(header, rows):
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def pin_table(results, layouts):
    """Edge, layer and location of both pins of every chain, or the faults of missing pins."""
    rows = []
    faults = []
    for name, (chains, total) in results.items():
        pins = layouts[name]
        for bit, chain in chains.items():
            route = ", ".join(chain["via"]) or ("broken" if chain["fault"] else "own")
            for side in ("scan_in", "scan_out"):
                pin = bit_name(side, bit)
                if pin not in pins:
                    faults.append(f"{name} {pin} is not placed in its layout")
                    continue
                layer, x, y, edge = pins[pin]
                rows.append([pin, name, edge, layer, f"{x:.3f}", f"{y:.3f}", route, f"{chain['flops']}",
                             " ".join(chain["clocks"]) or "none"])
    header = ["Pin", "Level", "Edge", "Layer", "X (um)", "Y (um)", "Chain", "Flops", "Clock"]
    return rst_table(header, rows), faults


def table(results):
    rows = []
    for name, (chains, total) in results.items():
        for bit, chain in chains.items():
            if chain["via"]:
                route = ", ".join(chain["via"])
            elif chain["fault"]:
                route = "broken"
            else:
                route = "own"
            output = "inverted" if chain["parity"] else "true"
            rows.append([f"{bit}", name, route, f"{chain['flops']}", " ".join(chain["clocks"]) or "none",
                         output, chain["first"] or "none", chain["last"] or "none"])
    header = ["Pin", "Level", "Chain", "Flops", "Clock", "Output", "First flip-flop", "Last flip-flop"]
    return rst_table(header, rows)


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of final netlists.")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--level", action="append", default=[],
                        help="module to trace, blocks before the modules that hold them")
    parser.add_argument("--json", help="write the last level's chains and every level's scan pin count to this file")
    parser.add_argument("-o", "--output", help="write the table to this file instead of the output")
    parser.add_argument("--def", dest="layouts", action="append", default=[], metavar="LEVEL=DEF",
                        help="final layout of a level, for the pin table; every level needs one")
    options = parser.parse_args()

    levels = options.level or ["rob_slice", "rob_top"]
    results = trace_all(options.netlists, levels)

    failed = False
    for name, (chains, total) in results.items():
        for fault in check(chains, total):
            print(f"scan_map: {name} {fault}", file=sys.stderr)
            failed = True

    pins = ""
    if options.layouts:
        layouts = {}
        for entry in options.layouts:
            level, _, path = entry.partition("=")
            layouts[level] = read_pins(path)
        for name in levels:
            if name not in layouts:
                raise SystemExit(f"scan_map: no layout for {name}")
        pins, faults = pin_table(results, layouts)
        for fault in faults:
            print(f"scan_map: {fault}", file=sys.stderr)
            failed = True

    if options.json:
        chains, total = results[levels[-1]]
        with open(options.json, "w") as stream:
            json.dump({"level": levels[-1], "total": total,
                       "pins": {name: len(traced) for name, (traced, _) in results.items()},
                       "faults": check(chains, total),
                       "chains": list(chains.values())},
                      stream, indent=1)
    else:
        text = table(results)
        if pins:
            text += "\n" + pins
        if options.output:
            with open(options.output, "w") as stream:
                stream.write(text)
        else:
            sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
