#!/usr/bin/env python3

import argparse
import os
import re
import sys

from scan_map import parse

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
FLOP = re.compile(r"^(SDFH|DFF|ASYNC_DFF)")
MACRO = re.compile(r"^fakeram")
MAX_CONE = 5000
HEADING = "Fail bit map"


class Netlist:
    """Drivers of the nets of one module."""

    def __init__(self, modules, name):
        self.module = modules[name]
        self.instances = {}
        self.driver = {}
        for cell, instance, pins in self.module.instances:
            self.instances[instance] = (cell, pins)
            block = modules.get(cell)
            for pin, bits in pins.items():
                output = pin in OUTPUTS or MACRO.match(cell) and pin.startswith("rd_out")
                if block:
                    output = block.ports.get(pin, ("",))[0] == "output"
                if not output:
                    continue
                for offset, net in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                    self.driver[net] = (instance, pin_bit)

    def flop(self, pattern):
        found = [name for name, (cell, pins) in self.instances.items()
                 if FLOP.match(cell) and re.fullmatch(pattern, name)]
        if len(found) != 1:
            raise SystemExit(f"bist_map: {len(found)} flip-flops match {pattern} in {self.module.name}")
        return found[0]

    def cone(self, instance):
        """Flip-flops, macro pins, block pins and ports in the fan-in of a flip-flop's D pin."""
        cell, pins = self.instances[instance]
        pending = list(pins["D"])
        seen = set()
        found = []
        while pending:
            net = pending.pop()
            if net in seen or net.startswith("const:"):
                continue
            seen.add(net)
            if len(seen) > MAX_CONE:
                raise SystemExit(f"bist_map: the fan-in of {instance} exceeds {MAX_CONE} nets")
            if net not in self.driver:
                found.append(("port", net))
                continue
            name, pin = self.driver[net]
            cell, pins = self.instances[name]
            if FLOP.match(cell):
                found.append(("flop", name))
            elif MACRO.match(cell):
                found.append(("macro", name))
            elif pin not in OUTPUTS:
                found.append(("block", f"{name}/{pin}"))
            else:
                for input_pin, bits in pins.items():
                    if input_pin not in OUTPUTS:
                        pending.extend(bits)
        return found

    def compared_macros(self, fail_flop):
        """Macros whose read data reach a flip-flop through capture flip-flops."""
        macros = set()
        for kind, name in self.cone(fail_flop):
            if kind != "flop":
                continue
            cell, pins = self.instances[name]
            for net in pins["D"]:
                driver = self.driver.get(net)
                if driver and MACRO.match(self.instances[driver[0]][0]):
                    macros.add(driver[0])
        return macros

    def compared_macro(self, fail_flop):
        macros = self.compared_macros(fail_flop)
        if len(macros) != 1:
            raise SystemExit(f"bist_map: {fail_flop} compares the read data of {len(macros)} macros "
                             f"({', '.join(sorted(macros)) or 'none'})")
        return macros.pop()


def read_def(path):
    """Die height and width, and the placement of every component, in microns."""
    components = {}
    units = None
    die = None
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            else:
                match = placed.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    components[name] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    if units is None or die is None:
        raise SystemExit(f"bist_map: {path} has no units or die area")
    scale = 1.0 / units
    return (die[0] * scale, die[1] * scale), {name: (cell, x * scale, y * scale, orient)
                                               for name, (cell, x, y, orient) in components.items()}


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def box(component, sizes):
    cell, x, y, orient = component
    if cell not in sizes:
        raise SystemExit(f"bist_map: no size for {cell}")
    width, height = sizes[cell]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def into_block(inner, placement, size):
    """A box in a block's coordinates moved to the level that places the block."""
    x0, y0, x1, y1 = inner
    cell, x, y, orient = placement
    width, height = size
    if orient == "N":
        return (x + x0, y + y0, x + x1, y + y1)
    if orient == "S":
        return (x + width - x1, y + height - y1, x + width - x0, y + height - y0)
    if orient == "FN":
        return (x + width - x1, y + y0, x + width - x0, y + y1)
    if orient == "FS":
        return (x + x0, y + height - y1, x + x1, y + height - y0)
    raise SystemExit(f"bist_map: block orientation {orient} is not supported")


def fail_bits(top, slice_netlist):
    """(register, bit, macro path, level, macro instance, fail flip-flop) for every fail bit."""
    rows = []
    bank_of = {}
    for bit in range(8):
        driver = slice_netlist.driver.get(f"mb_fail[{bit}]")
        # the port may be driven through repeaters
        while driver and not FLOP.match(slice_netlist.instances[driver[0]][0]):
            cell, pins = slice_netlist.instances[driver[0]]
            if not re.match(r"^(BUF|HB|INV|CKINV)", cell):
                raise SystemExit(f"bist_map: mb_fail[{bit}] is driven by {cell} {driver[0]}")
            driver = slice_netlist.driver.get(pins["A"][0])
        if not driver:
            raise SystemExit(f"bist_map: mb_fail[{bit}] has no flip-flop driver")
        bank_of[bit] = (driver[0], slice_netlist.compared_macro(driver[0]))

    for bit in range(32):
        flop = top.flop(rf"u_bist_ctrl\.fail_slice_q\[{bit}\]\$.*")
        blocks = [name for kind, name in top.cone(flop) if kind == "block" and "/mb_fail[" in name]
        if len(blocks) != 1:
            raise SystemExit(f"bist_map: {flop} reads {len(blocks)} slice fail pins ({', '.join(blocks)})")
        instance, pin = blocks[0].split("/")
        index = int(pin[len("mb_fail["):-1])
        fail_flop, macro = bank_of[index]
        rows.append(("BIST_FAIL_SLICE", bit, instance, macro, f"{instance}/{fail_flop}"))

    for bit in range(4):
        flop = top.flop(rf"u_bist_ctrl\.fail_fifo_q\[{bit}\]\$.*")
        fails = [name for kind, name in top.cone(flop)
                 if kind == "flop" and name != flop and top.compared_macros(name)]
        if len(fails) != 1:
            raise SystemExit(f"bist_map: {flop} reads {len(fails)} flip-flops ({', '.join(fails)})")
        rows.append(("BIST_FAIL_FIFO", bit, None, top.compared_macro(fails[0]), fails[0]))

    owners = {}
    for register, bit, instance, macro, fail_flop in rows:
        owners.setdefault(fail_flop, []).append(f"{register} {bit}")
    for fail_flop, bits in owners.items():
        if len(bits) > 1:
            raise SystemExit(f"bist_map: {fail_flop} is read by {', '.join(bits)}")
    return rows


def table(rows, top_def, slice_def, sizes):
    (_, _), top_parts = top_def
    slice_size, slice_parts = slice_def
    lines = []
    body = []
    for register, bit, instance, macro, fail_flop in rows:
        if instance:
            if instance not in top_parts or macro not in slice_parts:
                raise SystemExit(f"bist_map: {instance} or its {macro} is not placed")
            where = into_block(box(slice_parts[macro], sizes), top_parts[instance], slice_size)
            name = f"{instance}/{macro}"
        else:
            if macro not in top_parts:
                raise SystemExit(f"bist_map: {macro} is not placed")
            where = box(top_parts[macro], sizes)
            name = macro
        body.append([f"``{register}``", f"{bit}", f"``{name}``",
                     f"{where[0]:.2f}, {where[1]:.2f}", f"{where[2]:.2f}, {where[3]:.2f}"])
    header = ["Register", "Bit", "Macro instance", "Lower left (um)", "Upper right (um)"]
    widths = [max(len(row[column]) for row in body + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines += [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in body]
    lines.append(rule)
    return lines


def section(rows, top_def, slice_def, sizes, run):
    lines = [HEADING, "-" * len(HEADING), "",
             "This section is generated by ``scripts/bist_map.py`` from the final netlists",
             f"and layouts of both levels of run {run}, with::", "",
             "  python3 scripts/bist_map.py --run RUN --doc doc/bist.rst --out build/docs/bist.rst \\",
             "    --top build/rob_top/views/rob_top.v build/rob_top/5_eco.def \\",
             "    --slice build/rob_slice/views/rob_slice.v build/rob_slice/5_eco.def \\",
             "    $FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef \\",
             "    $FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef build/rob_slice/views/rob_slice.lef", "",
             "The script follows each fail register bit back through the netlist to the",
             "fail flip-flop of its bank or FIFO, and from there to the one macro whose",
             "read data that flip-flop compares. It exits 1 when a bit reads no fail",
             "flip-flop or more than one, when two bits read one fail flip-flop, or when",
             "a fail flip-flop compares no macro or more than one. The box is the",
             "macro's placed outline in the top's",
             "coordinates, with a slice macro moved through its slice's placement.", ""]
    lines += table(rows, top_def, slice_def, sizes)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Map the BIST fail bits to their macros and locations.")
    parser.add_argument("--top", nargs=2, metavar=("NETLIST", "DEF"), required=True)
    parser.add_argument("--slice", nargs=2, metavar=("NETLIST", "DEF"), required=True)
    parser.add_argument("lefs", nargs="+", help="LEF files with the macros' and the slice's sizes")
    parser.add_argument("--run", required=True, help="layout run of the inputs")
    parser.add_argument("--doc", help="document whose last section is replaced; else the table is printed")
    parser.add_argument("--out", help="where the document with the new section is written")
    options = parser.parse_args()

    modules = parse([options.slice[0], options.top[0]])
    for name in ("rob_slice", "rob_top"):
        if name not in modules:
            raise SystemExit(f"bist_map: no module {name}")
    rows = fail_bits(Netlist(modules, "rob_top"), Netlist(modules, "rob_slice"))
    sizes = read_sizes(options.lefs)
    top_def = read_def(options.top[1])
    slice_def = read_def(options.slice[1])
    lines = section(rows, top_def, slice_def, sizes, options.run)

    if not options.doc:
        sys.stdout.write("\n".join(lines) + "\n")
        return 0
    with open(options.doc) as stream:
        text = stream.read().split("\n")
    if HEADING not in text:
        raise SystemExit(f"bist_map: {options.doc} has no section {HEADING!r}")
    start = text.index(HEADING)
    end = len(text)
    for index in range(start + 2, len(text) - 1):
        if text[index + 1] and set(text[index + 1]) == {"-"} and len(text[index + 1]) == len(text[index]):
            end = index
            break
    out = options.out or options.doc
    os.makedirs(os.path.dirname(out) or ".", exist_ok=True)
    with open(out, "w") as stream:
        stream.write("\n".join(text[:start] + lines + [""] + text[end:]).rstrip("\n") + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
