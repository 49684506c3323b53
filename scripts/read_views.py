#!/usr/bin/env python3

import argparse
import filecmp
import os
import re
import subprocess
import sys

LEVELS = ["rob_slice", "rob_top"]
CORNERS = ["ss", "tt", "ff"]
MODES = ["func", "bist", "shift"]
LINE = re.compile(r"^(PASS|FAIL) (.+?): (.*)$")

# DEF orientations as functions of a shape's offset from its pin's place
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def expected_items():
    items = []
    for level in LEVELS:
        items += [f"liberty {level}_{corner}.lib" for corner in CORNERS]
        items += [f"liberty {level} corners", f"netlist {level}.v read"]
        items += [f"sdc {level}_{mode}.sdc" for mode in MODES]
        items += [f"spef {level}_{corner}.spef" for corner in CORNERS]
        items += [f"lef {level}.lef", f"netlist {level}.v sign-off", f"gds {level}.gds layers"]
    items += ["gds rob_top.gds slice placements", "gds rob_top.gds slice copy"]
    return items


def run(command, log, env=None):
    # one tool session; its result lines, and its exit status as a line when it failed
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=env).returncode
    lines = []
    with open(log, errors="replace") as stream:
        for line in stream:
            match = LINE.match(line.rstrip("\n"))
            if match:
                lines.append(match.groups())
    return lines, status


def def_pins(path):
    # units, die area and every pin's direction and shapes of a DEF, with the shapes placed
    units = area = None
    pins = {}
    statement = ""
    section = False
    with open(path) as stream:
        for line in stream:
            if not section:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
                if match:
                    units = int(match.group(1))
                match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
                if match:
                    area = tuple(int(value) for value in match.groups())
                section = line.startswith("PINS ")
                continue
            if line.startswith("END PINS"):
                break
            statement += " " + line.strip()
            if statement.endswith(";"):
                name, pin = def_pin(statement.split()[:-1], path)
                pins[name] = pin
                statement = ""
    if units is None or area is None or not section:
        raise ValueError(f"{path}: no units, die area or pins")
    return units, area, pins


def def_pin(words, path):
    if len(words) < 2 or words[0] != "-":
        raise ValueError(f"{path}: unparsed pin {' '.join(words)}")
    name = words[1]
    direction = None
    ports = [[[], None]]
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise ValueError(f"{path}: pin {name}: unparsed at {' '.join(words[index:index + 4])}")
        key = words[index + 1]
        if key == "PORT":
            if ports[-1][0] or ports[-1][1]:
                ports.append([[], None])
            index += 2
        elif key in ("NET", "USE"):
            index += 3
        elif key == "DIRECTION":
            direction = words[index + 2].lower()
            index += 3
        elif key == "SPECIAL":
            index += 2
        elif key == "LAYER":
            layer = words[index + 2]
            index += 3
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            if words[index] != "(" or words[index + 4] != "(":
                raise ValueError(f"{path}: pin {name}: unparsed shape")
            x0, y0 = int(words[index + 1]), int(words[index + 2])
            x1, y1 = int(words[index + 5]), int(words[index + 6])
            ports[-1][0].append((layer, x0, y0, x1, y1))
            index += 8
        elif key in ("PLACED", "FIXED", "COVER"):
            ports[-1][1] = (int(words[index + 3]), int(words[index + 4]), words[index + 6])
            index += 7
        else:
            raise ValueError(f"{path}: pin {name}: {key} is not read by this check")
    shapes = []
    for port_shapes, place in ports:
        if port_shapes and place is None:
            raise ValueError(f"{path}: pin {name} is not placed")
        for layer, x0, y0, x1, y1 in port_shapes:
            x, y, orientation = place
            turn = ORIENTATIONS[orientation]
            ax, ay = turn(x0, y0)
            bx, by = turn(x1, y1)
            shapes.append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
    return name, (direction, sorted(shapes))


def lef_pins(path):
    macro = None
    pins = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[0] == "macro":
                macro = [int(value) for value in words[2:]]
            elif words[0] == "pin":
                direction, shapes = pins.setdefault(words[1], (words[2], []))
                shapes.append((words[3], *[int(value) for value in words[4:8]]))
            else:
                raise ValueError(f"{path}: unparsed line {line.strip()!r}")
    if macro is None:
        raise ValueError(f"{path}: no macro line")
    return macro, {name: (direction, sorted(shapes)) for name, (direction, shapes) in pins.items()}


def compare_lef(level, out, layout):
    # the placer's reading of a level's LEF against the pins and die of that level's DEF
    dump = os.path.join(out, f"{level}.lef.pins")
    def_path = os.path.join(layout, level, "5_eco.def")
    if not os.path.exists(dump):
        return "FAIL", "the placer wrote no pins"
    try:
        (lef_dbu, width, height, origin_x, origin_y), lef = lef_pins(dump)
        units, area, pins = def_pins(def_path)
    except (OSError, ValueError) as error:
        return "FAIL", str(error)
    if lef_dbu % units:
        return "FAIL", f"LEF units of {lef_dbu} a micron are no multiple of the DEF's {units}"
    scale = lef_dbu // units
    misses = []
    die = ((area[2] - area[0]) * scale, (area[3] - area[1]) * scale)
    if (width, height) != die:
        misses.append(f"macro {width / lef_dbu:g} x {height / lef_dbu:g} um, die {die[0] / lef_dbu:g} x {die[1] / lef_dbu:g} um")
    # the LEF is drawn from the macro's origin, the DEF from its die's lower left corner
    shift_x = origin_x - area[0] * scale
    shift_y = origin_y - area[1] * scale
    shapes = 0
    for name in sorted(set(lef) | set(pins)):
        if name not in pins:
            misses.append(f"LEF pin {name} is not in the DEF")
            continue
        if name not in lef:
            misses.append(f"DEF pin {name} is not in the LEF")
            continue
        lef_direction, lef_shapes = lef[name]
        def_direction, def_shapes = pins[name]
        placed = sorted((layer, x0 * scale + shift_x, y0 * scale + shift_y, x1 * scale + shift_x, y1 * scale + shift_y)
                        for layer, x0, y0, x1, y1 in def_shapes)
        if lef_direction != def_direction:
            misses.append(f"{name} is {lef_direction} in the LEF, {def_direction} in the DEF")
        if lef_shapes != placed:
            lef_only = sorted(set(lef_shapes) - set(placed))
            def_only = sorted(set(placed) - set(lef_shapes))
            misses.append(f"{name} has LEF shapes {lef_only[:2]} and DEF shapes {def_only[:2]} (database units)")
        shapes += len(lef_shapes)
    if misses:
        return "FAIL", "; ".join(misses[:3]) + (f" (and {len(misses) - 3} more)" if len(misses) > 3 else "")
    return "PASS", (f"{len(lef)} pins and {shapes} shapes equal the DEF's in name, direction, layer and rectangle, "
                    f"{width / lef_dbu:g} x {height / lef_dbu:g} um equals the die")


TOKEN = re.compile(r"\\\S+\s|;|[^\\;]+")


def statements(path):
    # A structural netlist as sorted statements, whitespace removed outside escaped names and
    # the connections of each instance sorted by pin. Declarations and instances may come in any
    # order, and a pin's place in the list carries no meaning.
    with open(path) as stream:
        text = stream.read()
    chunks = []
    current = []
    for token in TOKEN.findall(text):
        if token == ";":
            chunks.append("".join(current))
            current = []
        else:
            current.append(token)
    rest = "".join(current).split()
    if rest != ["endmodule"]:
        raise ValueError(f"{path}: ends with {' '.join(rest)[:60]!r}, not endmodule")
    result = []
    for chunk in chunks:
        words = chunk.split()
        if words[0] == "endmodule":
            words = words[1:]
        if not words:
            continue
        if words[0] == "module" and len(result):
            raise ValueError(f"{path}: a second module {words[1]}")
        if words[0] in ("module", "input", "output", "inout", "wire", "assign"):
            result.append(" ".join(words))
            continue
        match = re.match(r"^(\S+)\s+(\\\S+\s|[^\s(]+)\s*\((.*)\)$", chunk.strip(), re.S)
        if not match:
            raise ValueError(f"{path}: unparsed statement {' '.join(words)[:80]!r}")
        pins = []
        depth = 0
        start = 0
        body = match.group(3)
        for index, character in enumerate(body + ","):
            if character in "({":
                depth += 1
            elif character in ")}":
                depth -= 1
            elif character == "," and depth == 0:
                pin = "".join(body[start:index].split())
                if pin:
                    pins.append(pin)
                start = index + 1
        if any(not pin.startswith(".") for pin in pins):
            raise ValueError(f"{path}: a connection by order in {match.group(2).strip()}")
        result.append(f"{match.group(1)} {match.group(2).strip()} ({','.join(sorted(pins))})")
    return sorted(result)


def compare_netlist(level, out, layout, signoff):
    written = os.path.join(out, f"{level}.timer.v")
    reference = os.path.join(signoff, "layout", "final.v")
    script = os.path.join(signoff, "layout", "export.tcl")
    def_path = os.path.join(layout, level, "5_eco.def")
    for path, what in ((written, "the timer's netlist"), (reference, "sign-off's netlist"), (script, "sign-off's export script")):
        if not os.path.exists(path):
            return "FAIL", f"missing {what} {path}"
    with open(script) as stream:
        match = re.search(r'^set ::so::def "(.*)"$', stream.read(), re.M)
    if not match:
        return "FAIL", f"{script} names no DEF"
    read = match.group(1)
    if not os.path.exists(read) or not os.path.exists(def_path):
        return "FAIL", f"sign-off read {read}, and {def_path} is to be compared with it: one is missing"
    if not filecmp.cmp(read, def_path, shallow=False):
        return "FAIL", f"sign-off read {read}, which differs from {def_path}"
    try:
        ours = statements(written)
        theirs = statements(reference)
    except (OSError, ValueError) as error:
        return "FAIL", str(error)
    if ours != theirs:
        only_ours = sorted(set(ours) - set(theirs))
        only_theirs = sorted(set(theirs) - set(ours))
        example = (only_ours or only_theirs or ["a repeated statement"])[0][:160]
        return "FAIL", (f"{len(only_ours)} statements of the hand-off netlist and {len(only_theirs)} of sign-off's "
                        f"final.v differ, first {example}")
    return "PASS", (f"{len(ours)} statements equal sign-off's final.v (written from {os.path.basename(os.path.dirname(read))}"
                    f"/{os.path.basename(read)}) after sorting, without the pinless cells")


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views of both levels with the tools that consume them.")
    parser.add_argument("--views", required=True, help="hand-off folder holding rob_slice/ and rob_top/")
    parser.add_argument("--layout", required=True, help="build folder holding rob_slice/5_eco.def and rob_top/5_eco.def")
    parser.add_argument("--slice-signoff", required=True, help="sign-off output of the slice")
    parser.add_argument("--top-signoff", required=True, help="sign-off output of the top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform", required=True)
    for corner in CORNERS:
        parser.add_argument(f"--{corner}-libs", required=True, help=f"kit libraries at {corner.upper()}")
    parser.add_argument("--threads", type=int, default=1)
    options = parser.parse_args()

    os.makedirs(options.out, exist_ok=True)
    for level in LEVELS:
        for suffix in ("ports", "timer.v", "lef.pins"):
            path = os.path.join(options.out, f"{level}.{suffix}")
            if os.path.exists(path):
                os.remove(path)
    here = os.path.dirname(os.path.abspath(__file__))
    lines = []

    # the timer, the slice first, since the top's run compares the slice's Liberty with its ports
    for level in LEVELS:
        env = dict(os.environ, VIEWS_LEVEL=level, VIEWS_DIR=options.views, VIEWS_OUT=options.out)
        for corner in CORNERS:
            env[f"VIEWS_{corner.upper()}_LIBS"] = getattr(options, f"{corner}_libs")
        found, status = run(["sta", "-no_splash", "-exit", "-threads", str(options.threads),
                             os.path.join(here, "read_views.tcl")], os.path.join(options.out, f"{level}_timer.log"), env)
        lines += found
        if status:
            lines.append(("FAIL", f"timer {level}", f"exit {status}, see {options.out}/{level}_timer.log"))

    # the placer
    env = dict(os.environ, VIEWS_DIR=options.views, VIEWS_OUT=options.out,
               VIEWS_TECH_LEF=os.path.join(options.platform, "lef", "asap7_tech_1x_201209.lef"))
    found, status = run(["openroad", "-no_splash", "-exit", "-threads", str(options.threads),
                         os.path.join(here, "read_views_lef.tcl")], os.path.join(options.out, "placer.log"), env)
    lines += found
    if status:
        lines.append(("FAIL", "placer", f"exit {status}, see {options.out}/placer.log"))
    for level in LEVELS:
        item = f"lef {level}.lef"
        if item not in {seen for _, seen, _ in lines}:
            status, text = compare_lef(level, options.out, options.layout)
            lines.append((status, item, text))

    # the layout viewer
    found, status = run(["klayout", "-zz", "-r", os.path.join(here, "read_views_gds.py"),
                         "-rd", f"views={options.views}",
                         "-rd", f"slice_def_path={os.path.join(options.layout, 'rob_slice', '5_eco.def')}",
                         "-rd", f"top_def_path={os.path.join(options.layout, 'rob_top', '5_eco.def')}",
                         "-rd", f"tech={os.path.join(options.platform, 'KLayout', 'asap7.lyt')}",
                         "-rd", f"properties={os.path.join(options.platform, 'KLayout', 'asap7.lyp')}"],
                        os.path.join(options.out, "layout.log"))
    lines += found
    if status:
        lines.append(("FAIL", "layout viewer", f"exit {status}, see {options.out}/layout.log"))

    # the netlists against what sign-off read
    for level, signoff in (("rob_slice", options.slice_signoff), ("rob_top", options.top_signoff)):
        status, text = compare_netlist(level, options.out, options.layout, signoff)
        lines.append((status, f"netlist {level}.v sign-off", text))

    reported = {item for _, item, _ in lines}
    for item in expected_items():
        if item not in reported:
            lines.append(("FAIL", item, "not reported: the tool that reads it stopped first"))
    order = {item: index for index, item in enumerate(expected_items())}
    lines.sort(key=lambda line: order.get(line[1], -1))
    for status, item, text in lines:
        print(f"{status} {item}: {text}")
    failed = sum(status == "FAIL" for status, _, _ in lines)
    print(f"read views: {len(lines)} items, {len(lines) - failed} passed, {failed} failed ({options.views})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
