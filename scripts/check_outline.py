#!/usr/bin/env python3

import argparse
import re
import sys

ASPECT = {"rob_slice": 2.0, "rob_top": 1.5}
ASPECT_TOLERANCE = 0.02
UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 0.02
CHANNEL_LIMIT = 12.0
SLICE_INSTANCE = re.compile(r"^u_slice\d+$")
PHYSICAL_CLASSES = {"WELLTAP", "SPACER", "ENDCAP"}


def read_lefs(paths):
    """Sizes and classes of the macros and sites in the LEF files."""
    masters = {}
    sites = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for kind, name, body in re.findall(r"^\s*(MACRO|SITE)\s+(\S+)(.*?)^\s*END\s+\2\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                continue
            width, height = float(size.group(1)), float(size.group(2))
            if kind == "SITE":
                sites[name] = (width, height)
                continue
            found = re.search(r"\bCLASS\s+(\w+)(?:\s+(\w+))?", body)
            masters[name] = {
                "width": width,
                "height": height,
                "class": found.group(1) if found else "CORE",
                "subclass": found.group(2) if found and found.group(2) else "",
            }
    return masters, sites


def read_def(path):
    """Die, rows and components of a DEF, in microns."""
    with open(path) as stream:
        text = stream.read()

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise ValueError("no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))

    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if not die:
        raise ValueError("no DIEAREA")
    points = [(float(x) / scale, float(y) / scale)
              for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) < 2:
        raise ValueError("DIEAREA has fewer than two points")
    if len(points) > 4:
        raise ValueError("DIEAREA is a polygon, not a rectangle")
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    die_box = (min(xs), min(ys), max(xs), max(ys))

    rows = []
    for match in re.finditer(
            r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)(?:\s+DO\s+(\d+)\s+BY\s+(\d+)"
            r"(?:\s+STEP\s+(\d+)\s+(\d+))?)?", text, re.M):
        site, x, y, orient, across, up, step_x, step_y = match.groups()
        rows.append({
            "site": site,
            "x": float(x) / scale,
            "y": float(y) / scale,
            "across": int(across or 1),
            "up": int(up or 1),
            "step_x": float(step_x or 0) / scale,
            "step_y": float(step_y or 0) / scale,
        })

    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    components = []
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        components.append({
            "name": words[1],
            "master": words[2],
            "placed": bool(place),
            "x": float(place.group(2)) / scale if place else 0.0,
            "y": float(place.group(3)) / scale if place else 0.0,
            "orient": place.group(4) if place else "N",
        })
    return die_box, rows, components


def outline(component, master):
    """Box of a placed component, with its size turned for R90 and the like."""
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def core_box(rows, sites):
    """Bounding box of the rows, which is the core."""
    boxes = []
    for row in rows:
        if row["site"] not in sites:
            raise ValueError(f"row site {row['site']} is in no LEF given")
        site_width, site_height = sites[row["site"]]
        step_x = row["step_x"] or site_width
        step_y = row["step_y"] or site_height
        width = step_x * (row["across"] - 1) + site_width
        height = step_y * (row["up"] - 1) + site_height
        boxes.append((row["x"], row["y"], row["x"] + width, row["y"] + height))
    if not boxes:
        raise ValueError("the DEF has no rows")
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def overlaps(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b) > 1e-6


def channels(slices, blocks):
    """Gaps between facing slice outlines with no other slice between them.

    The band between two rows (or columns) of slices that holds another hard
    block is a logic region, such as the spine with the FIFO macros, and is
    returned apart from the plain channels.
    """
    found = []
    for axis in (0, 1):
        other = 1 - axis
        for first_name, first in slices.items():
            for second_name, second in slices.items():
                if first_name == second_name or second[axis] < first[axis + 2] - 1e-6:
                    continue
                if not overlaps(first[other], first[other + 2], second[other], second[other + 2]):
                    continue
                low, high = first[axis + 2], second[axis]
                between = [name for name, box in slices.items()
                           if name not in (first_name, second_name)
                           and box[axis] < high - 1e-6 and box[axis + 2] > low + 1e-6
                           and overlaps(box[other], box[other + 2],
                                        max(first[other], second[other]), min(first[other + 2], second[other + 2]))]
                if between:
                    continue
                holders = sorted(name for name, box in blocks.items()
                                 if box[axis] < high - 1e-6 and box[axis + 2] > low + 1e-6)
                direction = "horizontal" if axis == 0 else "vertical"
                found.append((direction, first_name, second_name, high - low, holders))
    return found


def main():
    parser = argparse.ArgumentParser(description="Check a DEF against the outline rules of its level.")
    parser.add_argument("level", choices=sorted(ASPECT), help="the level, rob_slice or rob_top")
    parser.add_argument("def_file", help="placed or routed DEF, or the floorplan's")
    parser.add_argument("lefs", nargs="+", help="LEF files of the technology, cells, macros and slice")
    args = parser.parse_args()

    try:
        masters, sites = read_lefs(args.lefs)
        die, rows, components = read_def(args.def_file)
        core = core_box(rows, sites)
    except (OSError, ValueError) as error:
        print(f"check_outline: {error}")
        print("OUTLINE FAIL")
        return 2

    missing = sorted({component["master"] for component in components if component["master"] not in masters})
    if missing:
        print(f"check_outline: no LEF size for {', '.join(missing[:5])}" + (" and more" if len(missing) > 5 else ""))
        print("OUTLINE FAIL")
        return 2

    misses = 0
    print(f"check_outline: {args.level}, {args.def_file}")

    # outline
    width = die[2] - die[0]
    height = die[3] - die[1]
    ratio = width / height
    target = ASPECT[args.level]
    text = f"die {width:.3f} x {height:.3f} um, aspect {ratio:.4f}:1 against {target:g}:1 within 2%"
    if abs(ratio / target - 1) > ASPECT_TOLERANCE:
        print(f"MISS {text}")
        misses += 1
    else:
        print(f"ok   {text}")

    # utilization of standard cells and macros over the core
    cell_area = 0.0
    macro_area = 0.0
    unplaced = 0
    for component in components:
        master = masters[component["master"]]
        area = master["width"] * master["height"]
        if master["class"] == "BLOCK":
            macro_area += area
        elif master["class"] == "CORE" and master["subclass"] not in PHYSICAL_CLASSES:
            cell_area += area
            unplaced += not component["placed"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (cell_area + macro_area) / core_area
    floorplan = unplaced > 0
    text = (f"utilization {utilization:.2f}% (cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, "
            f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um)")
    if args.level == "rob_slice" and floorplan:
        text += f" against {UTILIZATION:g}% within 2% at the floorplan"
        if abs(utilization / UTILIZATION - 1) > UTILIZATION_TOLERANCE:
            print(f"MISS {text}")
            misses += 1
        else:
            print(f"ok   {text}")
    elif args.level == "rob_slice":
        print(f"note {text}, placed, so not held to {UTILIZATION:g}%")
    else:
        print(f"note {text}, slices count as macros")

    # plain channels between the slices
    if args.level == "rob_top":
        slices = {}
        blocks = {}
        for component in components:
            master = masters[component["master"]]
            if master["class"] != "BLOCK":
                continue
            if not component["placed"]:
                print(f"MISS {component['name']} is not placed")
                misses += 1
                continue
            box = outline(component, master)
            if SLICE_INSTANCE.match(component["name"]):
                slices[component["name"]] = box
            else:
                blocks[component["name"]] = box
        if len(slices) < 2:
            print(f"MISS {len(slices)} placed u_slice instances, no channel to measure")
            misses += 1
        for direction, first, second, gap, holders in channels(slices, blocks):
            text = f"{direction} gap {first} to {second} {gap:.3f} um"
            if holders:
                print(f"note {text} holds {', '.join(holders[:2])}" + (" and more" if len(holders) > 2 else "")
                      + ", so it is a logic region, not a plain channel")
            elif gap > CHANNEL_LIMIT + 1e-6:
                print(f"MISS {text} is over {CHANNEL_LIMIT:g} um")
                misses += 1
            else:
                print(f"ok   {text}, at most {CHANNEL_LIMIT:g} um")

    if misses:
        print(f"OUTLINE FAIL {args.level}: {misses}")
        return 1
    print(f"OUTLINE PASS {args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
