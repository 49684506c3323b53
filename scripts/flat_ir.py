#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
import tomllib

import numpy as np

SUPPLY_V = 0.7
LIMIT_PCT = {"overall": 3.0, "top": 2.5, "slice": 0.5}
RAILS = (("VDD", SUPPLY_V), ("VSS", 0.0))
PROBE_HALF = 100
EG0_PAIR = ("u_fifo0.u_sram0.u_macro", "u_fifo0.u_sram1.u_macro")

# diagonal orientations only: each maps to the signs of x and y
ORIENT_SIGNS = {"N": (1, 1), "S": (-1, -1), "FN": (-1, 1), "FS": (1, -1)}
SIGNS_ORIENT = {v: k for k, v in ORIENT_SIGNS.items()}


class FlatIrError(Exception):
    pass


def fail(message):
    raise FlatIrError(message)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path) as handle:
        return handle.read()


# def reading

def def_section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not match:
        fail(f"{path}: no {name} section")
    statements = []
    tokens = []
    for token in match.group(2).split():
        if token == ";":
            statements.append(tokens)
            tokens = []
        else:
            tokens.append(token)
    if tokens:
        fail(f"{path}: {name} ends inside a statement")
    if len(statements) != int(match.group(1)):
        fail(f"{path}: {name} holds {len(statements)} statements, its header says {match.group(1)}")
    for statement in statements:
        if statement[0] != "-":
            fail(f"{path}: unparsed {name} statement: {' '.join(statement[:8])}")
    return statements


def def_header(text, path):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not (units and die and design):
        fail(f"{path}: no DESIGN, UNITS or rectangular DIEAREA line")
    return design.group(1), int(units.group(1)), tuple(int(v) for v in die.groups())


def read_def(path):
    text = read_text(path)
    design, units, die = def_header(text, path)
    return {
        "path": path,
        "design": design,
        "units": units,
        "die": die,
        "vias": def_section(text, "VIAS", path),
        "components": def_section(text, "COMPONENTS", path),
        "specialnets": def_section(text, "SPECIALNETS", path),
    }


def placement(statement, path):
    for status in ("PLACED", "FIXED", "COVER"):
        if status in statement:
            index = statement.index(status)
            point = statement[index + 1:index + 6]
            if point[0] != "(" or point[3] != ")":
                break
            return status, int(point[1]), int(point[2]), point[4]
    fail(f"{path}: component {statement[1]} is not placed")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def via_layers(vias, path):
    layers = {}
    for statement in vias:
        name = statement[1]
        if "LAYERS" in statement:
            index = statement.index("LAYERS")
            layers[name] = statement[index + 1]
        else:
            rects = [statement[i + 1] for i, t in enumerate(statement) if t == "RECT"]
            metals = [layer for layer in rects if layer.startswith("M")]
            if not metals:
                fail(f"{path}: via {name} has no metal")
            layers[name] = min(metals, key=lambda layer: int(layer[1:]))
    return layers


def check_symmetric_vias(vias, path):
    # a mirrored placement keeps the via's own orientation, which is right only for a symmetric via
    for statement in vias:
        name = statement[1]
        if any(key in statement for key in ("OFFSET", "ORIGIN", "PATTERN", "POLYGON")):
            fail(f"{path}: via {name} is not symmetric, so it can't be mirrored")
        rects = set()
        for index, token in enumerate(statement):
            if token == "RECT":
                layer = statement[index + 1]
                x1, y1, x2, y2 = (int(statement[index + k]) for k in (3, 4, 7, 8))
                rects.add((layer, x1, y1, x2, y2))
        for layer, x1, y1, x2, y2 in rects:
            if (layer, -x2, y1, -x1, y2) not in rects or (layer, x1, -y2, x2, -y1) not in rects:
                fail(f"{path}: via {name} is not symmetric, so it can't be mirrored")


# placement of a slice

class Placement:
    def __init__(self, x, y, orient, width, height):
        if orient not in ORIENT_SIGNS:
            fail(f"orientation {orient} of a slice is not handled")
        self.sx, self.sy = ORIENT_SIGNS[orient]
        self.x0 = x if self.sx > 0 else x + width
        self.y0 = y if self.sy > 0 else y + height

    def x(self, value):
        return self.x0 + self.sx * value

    def y(self, value):
        return self.y0 + self.sy * value

    def orient(self, orient):
        if orient not in ORIENT_SIGNS:
            fail(f"orientation {orient} of a slice cell is not handled")
        sx, sy = ORIENT_SIGNS[orient]
        return SIGNS_ORIENT[(sx * self.sx, sy * self.sy)]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def flat_components(top, slice_def, slices, sizes, units):
    lines = []
    owner = {}
    for statement in top["components"]:
        name, master = statement[1], statement[2]
        if master == slice_def["design"]:
            continue
        status, x, y, orient = placement(statement, top["path"])
        lines.append(f"- {name} {master} + {status} ( {x} {y} ) {orient} ;")
        owner[name] = "top"
    for instance, place in slices.items():
        for statement in slice_def["components"]:
            name, master = statement[1], statement[2]
            if master not in sizes:
                fail(f"{slice_def['path']}: no LEF size for {master}")
            status, x, y, orient = placement(statement, slice_def["path"])
            width, height = (round(v * units) for v in sizes[master])
            corners_x = sorted((place.x(x), place.x(x + width)))
            corners_y = sorted((place.y(y), place.y(y + height)))
            flat = f"{instance}.{name}"
            lines.append(f"- {flat} {master} + {status} ( {corners_x[0]} {corners_y[0]} ) {place.orient(orient)} ;")
            owner[flat] = instance
    return lines, owner


# special wiring

def wiring_body(statement, path):
    # the connections before the first '+' are replaced by the flat net's own
    if "+" not in statement:
        fail(f"{path}: special net {statement[1]} has no wiring")
    body = statement[statement.index("+"):]
    kept = []
    index = 0
    while index < len(body):
        if body[index] == "+" and index + 1 < len(body) and body[index + 1] == "USE":
            index += 3
            continue
        kept.append(body[index])
        index += 1
    return kept


def transform_wiring(tokens, place, via_names, path):
    out = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            point = tokens[index + 1:close]
            if len(point) not in (2, 3):
                fail(f"{path}: unparsed point {' '.join(point)}")
            x = point[0] if point[0] == "*" else str(place.x(int(point[0])))
            y = point[1] if point[1] == "*" else str(place.y(int(point[1])))
            out += ["(", x, y] + point[2:] + [")"]
            index = close + 1
            continue
        if token in ("RECT", "POLYGON", "STYLE", "VIRTUAL"):
            if token != "RECT":
                fail(f"{path}: special wiring with {token} is not handled")
            layer = tokens[index + 1]
            x1, y1 = place.x(int(tokens[index + 3])), place.y(int(tokens[index + 4]))
            x2, y2 = place.x(int(tokens[index + 7])), place.y(int(tokens[index + 8]))
            out += ["RECT", layer, "(", str(min(x1, x2)), str(min(y1, y2)), ")",
                    "(", str(max(x1, x2)), str(max(y1, y2)), ")"]
            index += 10
            continue
        out.append(via_names.get(token, token))
        index += 1
    return out


def via_points(tokens, layer_of, bottom):
    points = []
    last = None
    for index, token in enumerate(tokens):
        if token == ")" and tokens[index - 3] == "(":
            last = (tokens[index - 2], tokens[index - 1])
        elif token in layer_of and layer_of[token] == bottom and last and "*" not in last:
            points.append((int(last[0]), int(last[1])))
    return points


def wire_boxes(tokens, layer):
    boxes = []
    current = None
    width = 0
    last = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
            current, width, last = tokens[index + 1], int(tokens[index + 2]), None
            index += 3
            continue
        if token == "(" and current == layer:
            x = last[0] if tokens[index + 1] == "*" else int(tokens[index + 1])
            y = last[1] if tokens[index + 2] == "*" else int(tokens[index + 2])
            if last:
                half = width // 2
                boxes.append((min(x, last[0]) - half, min(y, last[1]) - half,
                              max(x, last[0]) + half, max(y, last[1]) + half))
            last = (x, y)
        index += 1
    return boxes


def wrap(tokens, width=20):
    return "\n".join("    " + " ".join(tokens[i:i + width]) for i in range(0, len(tokens), width))


# inputs of the solve

def read_power(path, skip_masters=()):
    text = read_text(path)
    rows = text.splitlines()
    if not rows or rows[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: not a per-instance power report")
    power = {}
    for number, row in enumerate(rows[1:], start=2):
        fields = row.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            total = float(fields[5])
        except ValueError:
            fail(f"{path} line {number}: unparsed: {row[:80]}")
        if not total >= 0.0:
            fail(f"{path} line {number}: negative or undefined power")
        if fields[0] in power:
            fail(f"{path} line {number}: instance {fields[0]} listed twice")
        power[fields[0]] = (fields[1], total)
    return power


def macro_estimates(path):
    config = tomllib.loads(read_text(path))
    estimates = config.get("power", {}).get("macro_mw", {})
    if not estimates:
        fail(f"{path}: no [power] macro_mw")
    return {name: float(value) * 1e-3 for name, value in estimates.items()}


def read_bumps(path):
    config = tomllib.loads(read_text(path))
    sources = config.get("power", {}).get("sources", {})
    bumps = {}
    for rail, _ in RAILS:
        entries = sources.get(rail)
        if not entries:
            fail(f"{path}: no [power] sources.{rail}")
        for entry in entries:
            if len(entry) != 3 or not isinstance(entry[0], str):
                fail(f"{path}: unparsed source {entry}")
        bumps[rail] = [(entry[0], float(entry[1]), float(entry[2])) for entry in entries]
    return bumps


def probe_lef(path, units):
    size = 2 * PROBE_HALF / units
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;']
    for rail, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"MACRO FLAT_IR_PROBE_{rail}", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", f"  SIZE {size} BY {size} ;",
                  f"  PIN {rail}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT",
                  "      LAYER M6 ;", f"        RECT 0 0 {size} {size} ;", "    END", f"  END {rail}",
                  f"END FLAT_IR_PROBE_{rail}"]
    lines.append("END LIBRARY")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# results

def read_voltages(path, rail):
    if not os.path.isfile(path):
        fail(f"the solve of {rail} wrote no {path}")
    voltage = {}
    location = {}
    with open(path) as handle:
        header = handle.readline().strip()
        if header != "Instance,Terminal,Layer,X location,Y location,Voltage":
            fail(f"{path}: unknown header {header}")
        for number, row in enumerate(handle, start=2):
            fields = row.rstrip("\n").split(",")
            try:
                if len(fields) != 6:
                    raise ValueError
                value = float(fields[5])
                point = (float(fields[3]), float(fields[4]))
            except ValueError:
                fail(f"{path} line {number}: unparsed: {row[:80]}")
            if not np.isfinite(value):
                fail(f"{path} line {number}: no solution at {fields[0]}")
            name = fields[0]
            worse = name not in voltage or (value < voltage[name] if rail == "VDD" else value > voltage[name])
            if worse:
                voltage[name] = value
                location[name] = point
    return voltage, location


def check_log(path):
    text = read_text(path)
    problems = [line for line in text.splitlines()
                if line.startswith("[ERROR") or line.startswith("[WARNING PSM") or line.startswith("Error")]
    if problems:
        fail(f"{path}: " + "; ".join(problems[:5]))
    reports = re.findall(r"Net\s+: (\S+)\n.*?Total power\s+: (\S+) W", text, re.S)
    return {net: float(total) for net, total in reports}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--slice-power", required=True)
    parser.add_argument("--top-power", required=True)
    parser.add_argument("--slice-signoff", required=True)
    parser.add_argument("--top-signoff", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--units-lib", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    started = time.time()

    lefs = args.lefs.split()
    sizes = lef_sizes(lefs)
    top = read_def(args.top_def)
    slice_def = read_def(args.slice_def)
    units = top["units"]
    if slice_def["units"] != units:
        fail("the two DEFs have different units")
    sx0, sy0, sx1, sy1 = slice_def["die"]
    if (sx0, sy0) != (0, 0):
        fail(f"{args.slice_def}: die does not start at the origin")
    check_symmetric_vias(slice_def["vias"], args.slice_def)

    # slices and their places
    slices = {}
    boxes = {}
    for statement in top["components"]:
        if statement[2] == slice_def["design"]:
            status, x, y, orient = placement(statement, args.top_def)
            slices[statement[1]] = Placement(x, y, orient, sx1, sy1)
            boxes[statement[1]] = (x, y, x + sx1, y + sy1)
    if not slices:
        fail(f"{args.top_def}: no instance of {slice_def['design']}")

    # components
    component_lines, owner = flat_components(top, slice_def, slices, sizes, units)

    # vias, the slice's renamed
    via_names = {statement[1]: f"slice_{statement[1]}" for statement in slice_def["vias"]}
    via_lines = [" ".join(statement) + " ;" for statement in top["vias"]]
    via_lines += [" ".join([statement[0], via_names[statement[1]]] + statement[2:]) + " ;"
                  for statement in slice_def["vias"]]
    top_via_layer = via_layers(top["vias"], args.top_def)

    # special nets, and a probe on every slice pin that the top's straps via down to
    # the solver gives voltages at instance pins only, so a probe is a cell of no power with its pin on M6
    special_lines = []
    probes = {}
    for rail, _ in RAILS:
        top_net = [s for s in top["specialnets"] if s[1] == rail]
        slice_net = [s for s in slice_def["specialnets"] if s[1] == rail]
        if len(top_net) != 1 or len(slice_net) != 1:
            fail(f"special net {rail} is missing from one of the DEFs")
        top_body = wiring_body(top_net[0], args.top_def)
        slice_body = wiring_body(slice_net[0], args.slice_def)
        tokens = ["-", rail, "(", "*", rail, ")", "+", "USE", "POWER" if rail == "VDD" else "GROUND"] + top_body
        for instance, place in slices.items():
            tokens += transform_wiring(slice_body, place, via_names, args.slice_def)
        special_lines.append(wrap(tokens) + " ;")
        for x, y in via_points(top_body, top_via_layer, "M6"):
            for instance, (x0, y0, x1, y1) in boxes.items():
                if x0 < x < x1 and y0 < y < y1:
                    name = f"flat_ir_probe_{rail}_{len(probes)}"
                    probes[name] = (rail, instance)
                    component_lines.append(f"- {name} FLAT_IR_PROBE_{rail} + PLACED "
                                           f"( {x - PROBE_HALF} {y - PROBE_HALF} ) N ;")
                    owner[name] = "probe"
    for instance in slices:
        for rail, _ in RAILS:
            if not any(p == (rail, instance) for p in probes.values()):
                fail(f"no {rail} strap of the top vias down to {instance}")

    # bumps as the only pins
    bumps = read_bumps(args.bumps)
    for rail, _ in RAILS:
        body = wiring_body([s for s in top["specialnets"] if s[1] == rail][0], args.top_def)
        for layer, x, y in bumps[rail]:
            point = (round(x * units), round(y * units))
            if not any(b[0] <= point[0] <= b[2] and b[1] <= point[1] <= b[3] for b in wire_boxes(body, layer)):
                fail(f"{args.bumps}: {rail} source at ({x}, {y}) um is on no {layer} wire of {rail}")
    pin_lines = []
    for rail, _ in RAILS:
        use = "POWER" if rail == "VDD" else "GROUND"
        for number, (layer, x, y) in enumerate(bumps[rail]):
            pin_lines.append(f"- {rail}_bump_{number} + NET {rail} + SPECIAL + DIRECTION INOUT + USE {use}\n"
                             f"  + PORT + LAYER {layer} ( -800 -800 ) ( 800 800 ) "
                             f"+ FIXED ( {round(x * units)} {round(y * units)} ) N ;")

    flat_def = os.path.join(args.out, "flat.def")
    x0, y0, x1, y1 = top["die"]
    with open(flat_def, "w") as handle:
        handle.write(f"VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN {top['design']}_flat ;\n"
                     f"UNITS DISTANCE MICRONS {units} ;\nDIEAREA ( {x0} {y0} ) ( {x1} {y1} ) ;\n")
        handle.write(f"VIAS {len(via_lines)} ;\n" + "\n".join(via_lines) + "\nEND VIAS\n")
        handle.write(f"COMPONENTS {len(component_lines)} ;\n" + "\n".join(component_lines) + "\nEND COMPONENTS\n")
        handle.write(f"PINS {len(pin_lines)} ;\n" + "\n".join(pin_lines) + "\nEND PINS\n")
        handle.write(f"SPECIALNETS {len(special_lines)} ;\n" + "\n".join(special_lines) + "\nEND SPECIALNETS\n")
        handle.write("END DESIGN\n")
    probe_lef(os.path.join(args.out, "probe.lef"), units)

    # power of every instance, with the macro estimates on top of Liberty's
    slice_power = read_power(args.slice_power)
    top_power = read_power(args.top_power)
    estimates = macro_estimates(args.slice_signoff)
    estimates.update(macro_estimates(args.top_signoff))
    power = {}
    for name, where in owner.items():
        if where == "probe":
            power[name] = 0.0
            continue
        if where == "top":
            key, table, source = unescape(name), top_power, args.top_power
        else:
            key, table, source = unescape(name)[len(where) + 1:], slice_power, args.slice_power
        if key not in table:
            fail(f"{source}: no power for instance {key}")
        cell, total = table[key]
        power[name] = total + estimates.get(cell, 0.0)
    slice_keys = {unescape(s[1]) for s in slice_def["components"]}
    top_keys = {unescape(s[1]) for s in top["components"]}
    for key in slice_power:
        if key not in slice_keys:
            fail(f"{args.slice_power}: instance {key} is not in {args.slice_def}")
    for key in top_power:
        if key not in top_keys:
            fail(f"{args.top_power}: instance {key} is not in {args.top_def}")
    used = {cell for cell, _ in list(slice_power.values()) + list(top_power.values())}
    for cell in estimates:
        if cell not in used:
            fail(f"macro estimate for {cell}, which no report lists")
    power_file = os.path.join(args.out, "power.tsv")
    with open(power_file, "w") as handle:
        for name, value in power.items():
            handle.write(f"{name}\t{value:.9e}\n")
    total_w = sum(power.values())

    # solve
    log = os.path.join(args.out, "solve.log")
    environment = dict(os.environ, FLAT_IR_LEFS=" ".join(lefs), FLAT_IR_PROBE_LEF=os.path.join(args.out, "probe.lef"),
                       FLAT_IR_UNITS_LIB=args.units_lib, FLAT_IR_DEF=flat_def, FLAT_IR_POWER=power_file,
                       FLAT_IR_PLATFORM=args.platform, FLAT_IR_OUT=args.out)
    for rail, _ in RAILS:
        stale = os.path.join(args.out, f"{rail}.csv")
        if os.path.exists(stale):
            os.remove(stale)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_ir.tcl")
    with open(log, "w") as handle:
        result = subprocess.run(["/usr/bin/time", "-v", args.openroad, "-exit", "-no_init", "-no_splash",
                                 "-threads", str(args.threads), script],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment)
    if result.returncode != 0:
        fail(f"the solve stopped with exit code {result.returncode}, see {log}")
    solved = check_log(log)
    for rail, _ in RAILS:
        if rail not in solved:
            fail(f"{log}: no IR report for {rail}")
        if abs(solved[rail] - total_w) > 0.005 * total_w:
            fail(f"{log}: {rail} was solved at {solved[rail]:.4e} W, not the {total_w:.4e} W given")
    memory = re.search(r"Maximum resident set size \(kbytes\): (\d+)", read_text(log))

    # drops
    lines = []
    verdict = True
    mv = lambda drop: f"{drop * 1e3:6.2f} mV {100 * drop / SUPPLY_V:5.2f} %"
    for rail, volts in RAILS:
        voltage, location = read_voltages(os.path.join(args.out, f"{rail}.csv"), rail)
        drop = {name: abs(volts - value) for name, value in voltage.items()}
        for name, where in owner.items():
            if name not in drop and not (where == "probe" and probes[name][0] != rail):
                fail(f"{rail}: no voltage for instance {name}")

        cells = [name for name, where in owner.items() if where != "probe"]
        worst = max(cells, key=drop.get)
        over = drop[worst] > LIMIT_PCT["overall"] * SUPPLY_V / 100
        verdict &= not over
        x, y = location[worst]
        lines.append(f"{rail} worst instance   {mv(drop[worst])}  limit {LIMIT_PCT['overall']} %  "
                     f"{'FAIL' if over else 'pass'}  {unescape(worst)} at ({x:.2f}, {y:.2f}) um")

        top_cells = [name for name in cells if owner[name] == "top"]
        worst_top = max(top_cells, key=drop.get)
        lines.append(f"{rail} top cells/macros {mv(drop[worst_top])}  limit {LIMIT_PCT['top']} %  "
                     f"{'over' if drop[worst_top] > LIMIT_PCT['top'] * SUPPLY_V / 100 else 'within'}  "
                     f"{unescape(worst_top)}")

        for instance in slices:
            pins = [name for name, (r, s) in probes.items() if r == rail and s == instance]
            pin_drop = np.array([drop[name] for name in pins])
            pin_xy = np.array([location[name] for name in pins])
            members = [name for name in cells if owner[name] == instance]
            member_drop = np.array([drop[name] for name in members])
            worst_pin = int(pin_drop.argmax())
            # measured from the slice's worst pin, so that the top's part and this one add up to the worst instance
            inside = member_drop - pin_drop[worst_pin]
            worst_inside = int(inside.argmax())
            lines.append(f"{rail} {instance} pins    {mv(pin_drop[worst_pin])}  limit {LIMIT_PCT['top']} %  "
                         f"{'over' if pin_drop[worst_pin] > LIMIT_PCT['top'] * SUPPLY_V / 100 else 'within'}  "
                         f"at ({pin_xy[worst_pin][0]:.2f}, {pin_xy[worst_pin][1]:.2f}) um, {len(pins)} pins")
            lines.append(f"{rail} {instance} inside  {mv(inside[worst_inside])}  limit {LIMIT_PCT['slice']} %  "
                         f"{'over' if inside[worst_inside] > LIMIT_PCT['slice'] * SUPPLY_V / 100 else 'within'}  "
                         f"{unescape(members[worst_inside])}")

        for name in EG0_PAIR:
            if name not in drop:
                fail(f"no instance {name}")
            x, y = location[name]
            lines.append(f"{rail} eg0 {name}  {mv(drop[name])}  at ({x:.2f}, {y:.2f}) um")

    lines.append(f"power {total_w * 1e3:.2f} mW over {len(owner) - len(probes)} instances, "
                 f"{sum(len(b) for b in bumps.values())} bumps, {len(probes)} slice pins probed")
    lines.append(f"run {time.time() - started:.0f} s, solve memory "
                 f"{int(memory.group(1)) / 1048576:.1f} GB" if memory else "")
    lines.append("flat IR drop: " + ("PASS" if verdict else "FAIL"))
    report = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "flat_ir.rpt"), "w") as handle:
        handle.write(report)
    sys.stdout.write(report)
    return 0 if verdict else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except FlatIrError as error:
        print(f"flat IR drop: ERROR {error}", file=sys.stderr)
        sys.exit(2)
