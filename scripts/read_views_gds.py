import os
import re
import xml.etree.ElementTree as tree

import pya

# arguments, from klayout -rd
views_dir = views
slice_def = os.path.abspath(slice_def_path)
top_def = os.path.abspath(top_def_path)
tech_file = os.path.abspath(tech)
properties_file = os.path.abspath(properties)

# DEF orientations as KLayout rotation (quarter turns) and mirror at the x axis
ORIENTATIONS = {
    "N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
    "FS": (0, True), "FW": (1, True), "FN": (2, True), "FE": (3, True),
}


def result(status, item, text):
    print(f"{status} {item}: {text}")


def read_def(path, master=None):
    # units, die area and the placed instances of one master; the COMPONENTS section ends the read
    units = area = None
    placed = {}
    in_components = False
    statement = ""
    with open(path) as stream:
        for line in stream:
            if not in_components:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
                if match:
                    units = int(match.group(1))
                match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
                if match:
                    area = tuple(int(value) for value in match.groups())
                in_components = line.startswith("COMPONENTS ")
                if in_components and master is None:
                    break
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += " " + line.strip()
            if not statement.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3 or words[0] != "-":
                raise ValueError(f"{path}: unparsed component {' '.join(words)}")
            if words[2] != master:
                continue
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
            if not match:
                raise ValueError(f"{path}: {words[1]} is not placed")
            placed[words[1]] = (int(match.group(1)), int(match.group(2)), match.group(3))
    if units is None or area is None:
        raise ValueError(f"{path}: no units or die area")
    return units, area, placed


def kit_layers():
    # the layer map of the kit's LEF and DEF reader and the layer table of its layer properties
    layers = {}
    technology = pya.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    mapping = config.layer_map.to_string()
    for number, datatype in re.findall(r"(\d+)/(\d+)", mapping):
        layers[(int(number), int(datatype))] = os.path.basename(tech_file)
    for source in tree.parse(properties_file).getroot().iter("source"):
        match = re.match(r"\s*(\d+)/(\d+)", source.text or "")
        if match:
            layers.setdefault((int(match.group(1)), int(match.group(2))), os.path.basename(properties_file))
    return layers


def used_layers(layout, cell):
    used = set()
    for index in layout.layer_indexes():
        if not cell.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            used.add((info.layer, info.datatype))
    return used


def read_gds(level):
    path = os.path.join(views_dir, level, f"{level}.gds")
    item = f"gds {level}.gds layers"
    if not os.path.exists(path):
        result("FAIL", item, f"missing {path}")
        return None
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        result("FAIL", item, f"not read: {error}")
        return None
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        result("FAIL", item, f"top cells {', '.join(tops) or 'none'}, not {level}")
        return None
    used = used_layers(layout, layout.cell(level))
    unknown = sorted(used - set(known))
    if unknown:
        names = ", ".join(f"{number}/{datatype}" for number, datatype in unknown)
        result("FAIL", item, f"{len(unknown)} of {len(used)} layers not in the kit's layer map: {names}")
    else:
        result("PASS", item, f"{len(used)} layers, all in the kit's layer map")
    return layout


known = kit_layers()
if not known:
    result("FAIL", "gds layer map", f"no layers in {tech_file} or {properties_file}")
slice_layout = read_gds("rob_slice")
top_layout = read_gds("rob_top")

# the slice's placements in the top against the top DEF's slice instances
item = "gds rob_top.gds slice placements"
if top_layout is None:
    result("FAIL", item, "no top layout")
else:
    try:
        units, slice_area, _ = read_def(slice_def)
        top_units, _, instances = read_def(top_def, "rob_slice")
        if top_units != units:
            raise ValueError(f"the DEFs' units differ ({units}, {top_units})")
    except (OSError, ValueError) as error:
        result("FAIL", item, str(error))
        instances = None
    if instances is not None:
        scale = units * top_layout.dbu
        top = top_layout.cell("rob_top")
        placed = []
        misses = []
        if top_layout.has_cell("rob_slice"):
            slice_index = top_layout.cell("rob_slice").cell_index()
            for instance in top.each_inst():
                if instance.cell_index != slice_index:
                    continue
                if instance.is_complex():
                    misses.append(f"a placement {instance.cplx_trans} with a magnification or an odd angle")
                    continue
                array = instance.cell_inst
                for a in range(max(array.na, 1)):
                    for b in range(max(array.nb, 1)):
                        shift = array.a * a + array.b * b if array.is_regular_array() else pya.Vector()
                        placed.append(pya.Trans(shift) * instance.trans)
            parents = {top_layout.cell(index).name for index in top_layout.cell("rob_slice").each_parent_cell()}
        else:
            parents = set()
        if parents - {"rob_top"}:
            misses.append(f"rob_slice also placed in {', '.join(sorted(parents - {'rob_top'}))}")
        for name, (x, y, orientation) in sorted(instances.items()):
            rotation, mirror = ORIENTATIONS[orientation]
            turned = pya.Trans(rotation, mirror, 0, 0)
            outline = turned * pya.Box(slice_area[0], slice_area[1], slice_area[2], slice_area[3])
            # DEF places the lower left corner of the turned outline, GDS the cell's origin
            shift = (x - outline.left, y - outline.bottom)
            if any(round(value / scale) * scale != value for value in shift):
                misses.append(f"{name} at ({x} {y}) is off the GDS grid")
                continue
            expected = pya.Trans(rotation, mirror, round(shift[0] / scale), round(shift[1] / scale))
            if expected in placed:
                placed.remove(expected)
            else:
                misses.append(f"{name} {orientation} ({x / units:g} {y / units:g}) has no placement {expected}")
        for extra in placed:
            misses.append(f"a placement {extra} that the DEF lacks")
        if len(instances) != 4:
            misses.append(f"the top DEF has {len(instances)} slice instances, not 4")
        if misses:
            result("FAIL", item, "; ".join(misses))
        else:
            result("PASS", item, f"rob_slice placed 4 times in rob_top at the DEF's places and orientations "
                   f"({', '.join(f'{name} {orientation}' for name, (_, _, orientation) in sorted(instances.items()))})")

# the slice as the top's GDS holds it against the slice's own GDS, cell by cell and layer by layer
item = "gds rob_top.gds slice copy"
if slice_layout is None or top_layout is None or not top_layout.has_cell("rob_slice"):
    result("FAIL", item, "no slice in the top layout, or no slice layout")
else:
    own = slice_layout.cell("rob_slice")
    copy = top_layout.cell("rob_slice")
    own_layers = used_layers(slice_layout, own)
    copy_layers = used_layers(top_layout, copy)
    differences = []
    if own_layers != copy_layers:
        differences.append(f"layers {sorted(own_layers ^ copy_layers)} used in one only")
    events = {}
    diff = pya.LayoutDiff()
    for name in ("on_cell_name_differs", "on_bbox_differs", "on_cell_in_a_only", "on_cell_in_b_only",
                 "on_instance_in_a_only", "on_instance_in_b_only", "on_polygon_in_a_only", "on_polygon_in_b_only",
                 "on_box_in_a_only", "on_box_in_b_only", "on_path_in_a_only", "on_path_in_b_only",
                 "on_text_in_a_only", "on_text_in_b_only", "on_edge_in_a_only", "on_edge_in_b_only",
                 "on_dbu_differs"):
        getattr(diff, name)(lambda *arguments, name=name: events.__setitem__(name, events.get(name, 0) + 1))
    diff.compare(own, copy, 0)
    differences += [f"{name[3:].replace('_', ' ')} {count} times" for name, count in sorted(events.items())]
    cells = len(own.called_cells()) + 1
    if differences:
        result("FAIL", item, "; ".join(differences))
    else:
        result("PASS", item, f"the top's rob_slice equals rob_slice.gds in {cells} cells and {len(own_layers)} layers")
