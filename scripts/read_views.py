#!/usr/bin/env python3

import argparse
import filecmp
import gzip
import os
import re
import shlex
import subprocess
import sys
import tomllib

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
        items += [f"liberty {level}_{corner}.lib conditions" for corner in CORNERS]
        items += [f"liberty {level} corners", f"netlist {level}.v read"]
        items += [f"sdc {level}_{mode}.sdc" for mode in MODES]
        items += [f"sdc {level}_{mode}.sdc ports" for mode in MODES]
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
    # sign-off keeps its own copy of the DEF that it read, and the path that its script names
    # may since have been rebuilt, so the copy is compared
    read = os.path.join(signoff, "layout", "final.def")
    def_path = os.path.join(layout, level, "5_eco.def")
    for path, what in ((written, "the timer's netlist"), (reference, "sign-off's netlist"), (read, "sign-off's DEF"),
                       (def_path, "the build's DEF")):
        if not os.path.exists(path):
            return "FAIL", f"missing {what} {path}"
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
    return "PASS", (f"{len(ours)} statements equal sign-off's final.v after sorting, without the pinless cells, "
                    f"and its layout/final.def equals {def_path} byte for byte")


LIBERTY_CONDITIONS = re.compile(r"^\s*(nom_process|nom_temperature|nom_voltage|default_operating_conditions)\s*:\s*([^;]+);")
OPERATING = re.compile(r"operating_conditions\s*\(\s*\"?([^)\"]+)\"?\s*\)\s*\{([^}]*)\}")


def liberty_conditions(path):
    # the library-level nominal process, voltage and temperature and the operating conditions,
    # read from the header up to the first cell
    opener = gzip.open if path.endswith(".gz") else open
    header = []
    with opener(path, "rt") as stream:
        for line in stream:
            if re.match(r"^\s*cell\s*\(", line):
                break
            header.append(line)
    values = {}
    for line in header:
        match = LIBERTY_CONDITIONS.match(line)
        if match:
            values[match.group(1)] = match.group(2).strip().strip('"')
    for key in ("nom_process", "nom_temperature", "nom_voltage"):
        if key not in values:
            raise ValueError(f"{path}: no {key}")
        values[key] = float(values[key])
    conditions = {}
    for name, body in OPERATING.findall("".join(header)):
        group = dict(re.findall(r"(process|temperature|voltage)\s*:\s*([-\d.eE+]+)\s*;", body))
        if set(group) != {"process", "temperature", "voltage"}:
            raise ValueError(f"{path}: operating conditions {name} lack process, temperature or voltage")
        conditions[name] = (float(group["process"]), float(group["voltage"]), float(group["temperature"]))
    default = values.get("default_operating_conditions")
    if default is not None and default not in conditions:
        raise ValueError(f"{path}: default operating conditions {default} are not defined")
    return (values["nom_process"], values["nom_voltage"], values["nom_temperature"]), conditions, default


def compare_conditions(level, corner, views, kit_libs):
    # a view's corner against the kit's standard cell libraries of the same corner
    kit = {}
    for path in kit_libs:
        if os.path.basename(path).startswith("asap7sc7p5t_"):
            try:
                nominal, conditions, default = liberty_conditions(path)
            except (OSError, ValueError) as error:
                return "FAIL", str(error)
            kit[nominal] = (conditions.get(default), default, path)
    if len(kit) != 1:
        return "FAIL", f"the kit's {corner.upper()} libraries give {len(kit)} nominal conditions, not one"
    (nominal, (operating, default, kit_path)), = kit.items()
    if operating is not None and operating != nominal:
        return "FAIL", f"{kit_path}: {default} differs from its own nominal conditions"
    path = os.path.join(views, level, f"{level}_{corner}.lib")
    if not os.path.exists(path):
        return "FAIL", f"missing {path}"
    try:
        view, conditions, view_default = liberty_conditions(path)
    except (OSError, ValueError) as error:
        return "FAIL", str(error)
    text = "process {:g}, {:g} V, {:g} C"
    if view != nominal:
        return "FAIL", f"nominal {text.format(*view)}, the kit's {corner.upper()} cells are at {text.format(*nominal)}"
    misses = [name for name, value in conditions.items() if value != nominal]
    if misses:
        return "FAIL", f"operating conditions {', '.join(misses)} are not at the kit's {text.format(*nominal)}"
    kept = f"operating conditions {view_default}" if view_default else "no operating conditions of its own"
    return "PASS", f"nominal {text.format(*nominal)} as the kit's {corner.upper()} cells ({default}), {kept}"


PORT_DELAY = re.compile(r"^set_(input|output)_delay .*-(min|max) .*\[get_ports \{(.+?)\}\]$")


def port_delays(path):
    # every port with its input or output delay sides, from a file that the timer wrote
    delays = {}
    with open(path) as stream:
        for line in stream:
            match = PORT_DELAY.match(line.strip())
            if match:
                direction, side, port = match.groups()
                delays.setdefault((direction, port), set()).add(side)
    return delays


def compare_ports(level, mode, out, views, project):
    written = os.path.join(out, f"{level}_project_{mode}.sdc")
    path = os.path.join(views, level, f"{level}_{mode}.sdc")
    if not os.path.exists(written):
        return "FAIL", f"the timer wrote no constraints of {project} in mode {mode}"
    if not os.path.exists(path):
        return "FAIL", f"missing {path}"
    expected = port_delays(written)
    found = port_delays(path)
    if not expected:
        return "FAIL", f"{project} gives no port a delay in mode {mode}"
    misses = []
    for (direction, port), sides in sorted(expected.items()):
        missing = sides - found.get((direction, port), set())
        if missing:
            misses.append(f"{port} has no {direction} delay ({'/'.join(sorted(missing))})")
    for key in sorted(set(found) - set(expected)):
        misses.append(f"{key[1]} has an {key[0]} delay that {project} does not give")
    if misses:
        return "FAIL", f"{len(misses)} ports differ from {project}, first {misses[0]}"
    inputs = sum(direction == "input" for direction, _ in expected)
    return "PASS", f"{inputs} input and {len(expected) - inputs} output ports with min and max delays as {project} gives"


def mode_constraints(config):
    # the constraint file of each mode, from the level's sign-off configuration
    with open(config, "rb") as stream:
        modes = {mode["name"]: mode.get("sdc", []) for mode in tomllib.load(stream).get("mode", [])}
    result = {}
    for mode in MODES:
        files = modes.get(mode, [])
        if len(files) != 1:
            raise ValueError(f"{config}: mode {mode} names {len(files)} constraint files, not one")
        result[mode] = files[0]
    return result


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
    parser.add_argument("--slice-config", required=True, help="sign-off configuration of the slice, naming its constraints")
    parser.add_argument("--top-config", required=True, help="sign-off configuration of the top")
    parser.add_argument("--placer", required=True, help="command line that runs the placer on a Tcl script")
    parser.add_argument("--threads", type=int, default=1)
    options = parser.parse_args()

    os.makedirs(options.out, exist_ok=True)
    for level in LEVELS:
        stale = [f"{level}.{suffix}" for suffix in ("ports", "timer.v", "lef.pins")]
        stale += [f"{level}_project_{mode}.sdc" for mode in MODES]
        for name in stale:
            path = os.path.join(options.out, name)
            if os.path.exists(path):
                os.remove(path)
    here = os.path.dirname(os.path.abspath(__file__))
    lines = []
    constraints = {}
    for level, config in (("rob_slice", options.slice_config), ("rob_top", options.top_config)):
        try:
            constraints[level] = mode_constraints(config)
        except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
            print(f"FAIL {level} constraints: {error}")
            print(f"read views: 1 items, 0 passed, 1 failed ({options.views})")
            return 1

    # the timer, the slice first, since the top's run compares the slice's Liberty with its ports
    for level in LEVELS:
        env = dict(os.environ, VIEWS_LEVEL=level, VIEWS_DIR=options.views, VIEWS_OUT=options.out)
        for corner in CORNERS:
            env[f"VIEWS_{corner.upper()}_LIBS"] = getattr(options, f"{corner}_libs")
        for mode, path in constraints[level].items():
            env[f"VIEWS_SDC_{mode.upper()}"] = path
        found, status = run(["sta", "-no_splash", "-exit", "-threads", str(options.threads),
                             os.path.join(here, "read_views.tcl")], os.path.join(options.out, f"{level}_timer.log"), env)
        lines += found
        if status:
            lines.append(("FAIL", f"timer {level}", f"exit {status}, see {options.out}/{level}_timer.log"))
        for mode, path in constraints[level].items():
            status, text = compare_ports(level, mode, options.out, options.views, path)
            lines.append((status, f"sdc {level}_{mode}.sdc ports", text))
        for corner in CORNERS:
            status, text = compare_conditions(level, corner, options.views, getattr(options, f"{corner}_libs").split())
            lines.append((status, f"liberty {level}_{corner}.lib conditions", text))

    # the placer
    env = dict(os.environ, VIEWS_DIR=options.views, VIEWS_OUT=options.out,
               VIEWS_TECH_LEF=os.path.join(options.platform, "lef", "asap7_tech_1x_201209.lef"))
    # the command line may begin with settings of the environment, as a make variable does
    placer = shlex.split(options.placer)
    while placer and re.match(r"^[A-Za-z_]\w*=", placer[0]):
        name, value = placer.pop(0).split("=", 1)
        env[name] = value
    found, status = run(placer + [os.path.join(here, "read_views_lef.tcl")], os.path.join(options.out, "placer.log"), env)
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
