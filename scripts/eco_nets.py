#!/usr/bin/env python3
"""Names the nets and cells that a metal-only change altered, from the released and the
changed DEF, and checks the counts against the frozen check of the change's sign-off."""

import argparse
import json
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.S | re.M)
NET_NAME = re.compile(r"^\s*-\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def section(text, name):
    start = re.search(rf"^{name}\s+\d+\s*;", text, re.M)
    end = re.search(rf"^END {name}", text, re.M)
    if not start or not end:
        raise SystemExit(f"no {name} section")
    return text[start.end():end.start()]


def components(text):
    cells = {}
    for name, master, rest in COMPONENT.findall(section(text, "COMPONENTS")):
        cells[name.replace("\\", "")] = (master, " ".join(rest.split()))
    return cells


def nets(text):
    found = {}
    for block in section(text, "NETS").split(";"):
        match = NET_NAME.match(block)
        if not match:
            continue
        head, _, routing = block.partition("+ ROUTED")
        pins = sorted(
            f"{instance.replace(chr(92), '')}/{pin}" for instance, pin in CONNECTION.findall(head)
        )
        found[match.group(1).replace("\\", "")] = (pins, " ".join(routing.split()))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("changed")
    parser.add_argument("--report", help="report.json of the change's sign-off, to compare counts with")
    args = parser.parse_args()

    before_text = Path(args.released).read_text()
    after_text = Path(args.changed).read_text()
    before_cells, after_cells = components(before_text), components(after_text)
    before_nets, after_nets = nets(before_text), nets(after_text)

    added = sorted(set(after_cells) - set(before_cells))
    removed = sorted(set(before_cells) - set(after_cells))
    resized = sorted(n for n in set(before_cells) & set(after_cells) if before_cells[n][0] != after_cells[n][0])
    moved = sorted(n for n in set(before_cells) & set(after_cells) if before_cells[n][1] != after_cells[n][1])
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        print(f"cells {label}: {len(names)}")
        for name in names:
            print(f"  cell {label} {name} {(after_cells.get(name) or before_cells.get(name))[0]}")

    # A cell with no connection in the released layout (a spare tie, whose inputs are none)
    # is missing from the frozen check's netlist of the release, which then counts it as added
    # once the change connects it.
    connected_before = {pin.split("/")[0] for pins, _ in before_nets.values() for pin in pins}
    connected_after = {pin.split("/")[0] for pins, _ in after_nets.values() for pin in pins}
    first = sorted(n for n in set(before_cells) & set(after_cells)
                   if n not in connected_before and n in connected_after)
    print(f"cells connected for the first time: {len(first)}")
    for name in first:
        print(f"  cell connected {name} {after_cells[name][0]}")

    changed = []
    for name in sorted(set(before_nets) | set(after_nets)):
        old, new = before_nets.get(name), after_nets.get(name)
        if old == new:
            continue
        if old is None:
            why = f"new, {len(new[0])} pins"
        elif new is None:
            why = "gone"
        else:
            gained = sorted(set(new[0]) - set(old[0]))
            lost = sorted(set(old[0]) - set(new[0]))
            parts = []
            if gained:
                parts.append("gains " + " ".join(gained))
            if lost:
                parts.append("loses " + " ".join(lost))
            if not parts:
                parts.append("wire only")
            why = "; ".join(parts)
        changed.append(name)
        print(f"  net {name}: {why}")
    print(f"nets changed: {len(changed)}")

    if args.report:
        if not Path(args.report).is_file():
            print(f"ECO NETS FAIL: no report {args.report}")
            return 1
        report = json.loads(Path(args.report).read_text())
        figures = report.get("checks", {}).get("frozen", {}).get("figures")
        if not figures:
            print("ECO NETS FAIL: the report has no frozen figures")
            return 1
        ours = {"cells_added": len(added) + len(first), "cells_removed": len(removed), "cells_resized": len(resized),
                "cells_moved": len(moved), "nets_rerouted": len(changed)}
        misses = [f"{key} {value} against {figures[key]['value']}" for key, value in ours.items()
                  if key not in figures or figures[key]["value"] != value]
        if misses:
            print("ECO NETS FAIL: " + ", ".join(misses))
            return 1
        print("frozen check: " + ", ".join(f"{key} {figures[key]['value']}" for key in ours))
    print("ECO NETS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
