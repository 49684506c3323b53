#!/usr/bin/env python3

import argparse
import os
import re
import sys
import textwrap

REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
MAX_CHAIN = 5000


def fail(text):
    raise SystemExit(f"spare_map: {text}")


def read_plan(path):
    radius = None
    kinds = []
    cells = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "radius" and len(words) == 2:
                radius = float(words[1])
            elif words[0] == "kinds" and len(words) > 1:
                kinds = words[1:]
            elif words[0] == "spare" and len(words) == 8:
                cluster, kind, name, master = words[1:5]
                cells.append((cluster, kind, name, master))
            else:
                fail(f"{path}:{number}: unparsed line '{line.strip()}'")
    if radius is None or not kinds or not cells:
        fail(f"{path} has no radius, kinds or spares")
    return radius, kinds, cells


def read_sizes(lefs, masters):
    sizes = {}
    for path in lefs:
        master = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master in masters and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    missing = masters - set(sizes)
    if missing:
        fail(f"no size for {', '.join(sorted(missing))} in the LEFs")
    return sizes


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        fail(f"no {section} section")
    for statement in match.group(1).split(";"):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement[1:].strip()


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"{path} has no units")
    dbu = float(units.group(1))

    components = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        at = (int(place.group(2)) / dbu, int(place.group(3)) / dbu, place.group(4)) if place else None
        components[words[0]] = (words[1], at)

    # connections come ahead of the first option of a net
    pins = {}
    nets = {}
    for statement in statements(text, "NETS"):
        name, _, rest = statement.partition(" ")
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", re.split(r"\s\+\s", rest)[0])
        nets[name] = connections
        for connection in connections:
            pins[connection] = name
    return dbu, components, pins, nets


def chain_of(flop, components, pins, nets):
    """Scan output port reached from a flop, forward through the chain's flops and repeaters."""
    seen = set()
    current = flop
    for _ in range(MAX_CHAIN):
        seen.add(current)
        pending = [pins.get((current, "QN"))]
        visited = set()
        nexts = []
        ports = []
        while pending:
            net = pending.pop()
            if net is None or net in visited:
                continue
            visited.add(net)
            for instance, pin in nets[net]:
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        ports.append(pin)
                    continue
                master = components.get(instance, ("", None))[0]
                if SCAN_FLOP.match(master) and pin == "SI":
                    nexts.append(instance)
                elif REPEATER.match(master) and pin == "A":
                    pending.append(pins.get((instance, "Y")))
        if ports and not nexts:
            return ports[0].replace("\\", "")
        if len(nexts) != 1 or nexts[0] in seen:
            return ""
        current = nexts[0]
    return ""


def level_table(plan, layout, sizes):
    radius, kinds, cells = plan
    dbu, components, pins, nets = layout
    clusters = {}
    for cluster, kind, name, master in cells:
        clusters.setdefault(cluster, []).append((kind, name, master))

    rows = []
    totals = {"cells": 0, "flops": 0, "missing": 0}
    for cluster in sorted(clusters):
        boxes = []
        held = set()
        flops = []
        for kind, name, master in clusters[cluster]:
            component = components.get(name)
            if not component or component[0] != master or component[1] is None:
                totals["missing"] += 1
                continue
            x, y, orient = component[1]
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((x, y, x + width, y + height))
            held.add(kind)
            if kind.startswith("flop"):
                flops.append(name)
        totals["cells"] += len(boxes)
        totals["flops"] += len(flops)
        if boxes:
            centre_x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
            centre_y = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2
        lacking = [kind for kind in kinds if not any(re.fullmatch(rf"{kind}\d*", member) for member in held)]
        chains = [chain_of(flop, components, pins, nets) or "none found" for flop in flops]
        rows.append([cluster,
                     f"{centre_x:.1f}" if boxes else "",
                     f"{centre_y:.1f}" if boxes else "",
                     str(len(boxes)),
                     "all" if not lacking else "lacks " + ", ".join(lacking),
                     ", ".join(f"``{chain}``" if chain.startswith("scan") else chain for chain in chains) or "none"])
    placed = sum(1 for master, at in components.values()
                 if at and not re.match(r"^(FILLER|DECAP|TAPCELL|fakeram|rob_slice)", master))
    return rows, totals, placed, len(clusters)


def read_change(path):
    """Spares that a change file names, in the order of their first line."""
    names = []
    with open(path) as stream:
        for line in stream:
            for name in re.findall(r"spare_c\d+_\w+(?=/)", line.split("#")[0]):
                if name not in names:
                    names.append(name)
    return names


def change_tables(plan, layout, names):
    _, _, cells = plan
    _, components, pins, _ = layout
    connections = {}
    for (instance, pin), net in pins.items():
        connections.setdefault(instance, []).append(f"{pin} ``{net.replace(chr(92), '')}``")

    clusters = {}
    stock = {}
    used = []
    for cluster, kind, name, master in cells:
        component = components.get(name)
        present = bool(component) and component[0] == master and component[1] is not None
        free = present and name not in names
        clusters.setdefault(cluster, []).append((name, free))
        if name in names:
            used.append([cluster, f"``{name}``", master.split("_")[0],
                         ", ".join(sorted(connections.get(name, []))) or "none"])
        if kind != "tie":
            counts = stock.setdefault(master.split("_")[0], [0, 0])
            counts[0] += free
            counts[1] += 1
    unknown = [name for name in names if name not in {cell[2] for cell in cells}]
    rows = [[cluster, ", ".join(f"``{name}``" for name, free in members if name in names),
             f"{sum(free for _, free in members)} of {len(members)}"]
            for cluster, members in sorted(clusters.items()) if any(name in names for name, _ in members)]
    complete = sum(all(free for _, free in members) for members in clusters.values())
    stock_rows = [[master, str(free), str(total)] for master, (free, total) in sorted(stock.items())]
    return rows, used, stock_rows, unknown, complete, len(clusters)


def change_map(options, plans, changes, radius):
    lines = [".. generated by scripts/spare_map.py, do not edit", "", "Spare cells after the change",
             "============================", ""]
    lines += wrap("The metal-only change uses spare cells of the released layouts and leaves the others in "
                  "place, tied and unloaded. This map was generated from the spare plans of the release "
                  "(``reports/spares.plan``), the changed layouts (``build/eco/<level>/5_eco.def``) and the "
                  f"change files of run {options.run}. ``make eco-check-spares`` checks that every spare that "
                  "a change file names is connected as it says and that every other spare is still free.")
    lines += wrap("A spare is free when no change file names it. A cluster is complete while all of its "
                  f"spares are free, and only complete clusters count for the {radius:g} um spread of the "
                  "next change. The cluster's own tie is left out of the stock.")

    summary = []
    for name, plan_path, def_path in options.level:
        if name not in changes:
            fail(f"no change file for {name}")
        layout = read_def(def_path)
        rows, used, stock, unknown, complete, count = change_tables(plans[name], layout, changes[name][1])
        lines += [f"``{name}``", "-" * (len(name) + 4), ""]
        clusters = f"{len(rows)} cluster" + ("" if len(rows) == 1 else "s")
        lines += wrap(f"The change file ``{changes[name][0]}`` uses {len(used)} spares in {clusters}.")
        if unknown:
            lines += wrap(f"It also names {', '.join(unknown)}, which the plan does not list.")
        if rows:
            lines += table(["Cluster", "Used spares", "Free in cluster"], rows) + [""]
            lines += table(["Cluster", "Spare", "Cell", "Pins and nets"], used) + [""]
        lines += table(["Cell", "Free", "Total"], stock) + [""]
        free = sum(int(row[1]) for row in stock)
        total = sum(int(row[2]) for row in stock)
        summary.append([f"``{name}``", str(len(used)), f"{free} of {total}", f"{complete} of {count}"])

    lines += ["Totals", "------", ""]
    lines += table(["Level", "Used spares", "Free spares", "Complete clusters"], summary)
    return lines


def wrap(text):
    return textwrap.wrap(text, 78) + [""]


def table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="spare map of both levels as reStructuredText")
    parser.add_argument("--run", required=True, help="layout run that made the plans and layouts")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "PLAN", "DEF"))
    parser.add_argument("--lefs", required=True, help="cell LEFs, separated by spaces")
    parser.add_argument("--out", required=True)
    parser.add_argument("--change", nargs=2, action="append", default=[], metavar=("NAME", "FILE"),
                        help="change file of a level, for the map of the changed layouts")
    options = parser.parse_args()
    for path in [path for level in options.level for path in level[1:]] + options.lefs.split() + \
            [change[1] for change in options.change]:
        if not os.path.isfile(path):
            fail(f"no file {path}")

    plans = {name: read_plan(plan) for name, plan, _ in options.level}
    masters = {master for plan in plans.values() for _, _, _, master in plan[2]}
    sizes = read_sizes(options.lefs.split(), masters)

    radius = max(plan[0] for plan in plans.values())
    if options.change:
        changes = {name: (path, read_change(path)) for name, path in options.change}
        with open(options.out, "w") as stream:
            stream.write("\n".join(change_map(options, plans, changes, radius)) + "\n")
        print(f"spare map of the change written to {options.out}")
        return
    lines = [".. generated by scripts/spare_map.py, do not edit", "", "Spare cells", "===========", ""]
    lines += wrap("Spare cells allow a change of function after the masks are made to be done in the "
                  "metal layers alone. They stand in clusters of one cell of every kind. The inputs of a "
                  "cluster's gates are held by a tie cell of its own and their outputs are open. The "
                  "cluster's flop is a working scan flop on a chain. This map was generated from the spare "
                  "plans (``reports/spares.plan``) and the final layouts (``5_eco.def``) of both levels "
                  f"of run {options.run}. ``make check-spares`` checks the layouts against the plans.")
    lines += wrap("The centre of a cluster is that of the box around its cells, in um from the level's "
                  f"origin. Every row position is meant to lie within {radius:g} um of a cluster. The "
                  "chain is named by the scan output that the cluster's flop reaches.")

    summary = []
    for name, plan_path, def_path in options.level:
        layout = read_def(def_path)
        rows, totals, placed, count = level_table(plans[name], layout, sizes)
        lines += [f"``{name}``", "-" * (len(name) + 4), ""]
        lines += table(["Cluster", "x (um)", "y (um)", "Cells", "Kinds", "Chain"], rows)
        lines.append("")
        if totals["missing"]:
            lines += wrap(f"{totals['missing']} planned spares are missing from the layout or have another master.")
        share = 100.0 * totals["cells"] / placed if placed else 0.0
        summary.append([f"``{name}``", str(count), str(totals["cells"]), str(totals["flops"]),
                        f"{placed:,}", f"{share:.2f} %"])

    lines += ["Totals", "------", ""]
    lines += wrap("The spare cells include each cluster's own tie. The placed standard cells include the "
                  "spares and leave out fill, decap, taps and macros.")
    lines += table(["Level", "Clusters", "Spare cells", "Spare flops", "Placed cells", "Share"], summary)
    with open(options.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"spare map written to {options.out}")


if __name__ == "__main__":
    sys.exit(main())
