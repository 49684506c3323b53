#!/usr/bin/env python3
"""Power of a level by part and by register group, from a power report's instance table.

Flops are grouped by register name, the clock tree's buffers are shared among the register
groups that their sinks belong to (each leaf buffer by its own sinks, the buffers above by
their leaves), and the rest is given by cell kind. The nets come from the level's final DEF.
"""
import argparse
import collections
import csv
import json
import re
import sys


def register_group(name):
    base = re.sub(r"\[\d+\]", "", name.split("$")[0])
    return base.replace("\\", "")


def kind_of(instance, cell):
    if cell.startswith("fakeram"):
        return "macro"
    if cell.startswith(("DECAP", "FILLER", "TAPCELL")):
        return "fill"
    if cell.startswith("ICG"):
        return "clock gate"
    if cell.startswith(("SDF", "DFF")):
        return "flop"
    if instance.startswith(("clkbuf", "clock_buffer", "clkload")):
        return "clock tree"
    return "logic"


def read_nets(def_path, clock_nets):
    """Each clock net's driver and loads as (instance, pin) lists."""
    nets = {}
    inside = False
    current = None
    text = ""
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text += line
            if not line.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)", text)
            if match and clock_nets.match(match.group(1)):
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])
                nets[match.group(1)] = [(instance.replace("\\", ""), pin) for instance, pin in pins]
            text = ""
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="the sign-off run's folder (report.json, power/instances.tsv)")
    parser.add_argument("def_path", help="the level's final DEF")
    parser.add_argument("--top", type=int, default=25, help="register groups listed")
    args = parser.parse_args()

    try:
        report = json.load(open(f"{args.report}/report.json"))
    except (OSError, ValueError) as error:
        sys.exit(f"power groups: cannot read {args.report}/report.json: {error}")
    figures = report.get("figures", {})
    parts = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    missing = [part for part in parts if part not in figures]
    if missing:
        sys.exit(f"power groups: {args.report}/report.json has no {', '.join(missing)}")

    try:
        rows = list(csv.DictReader(open(f"{args.report}/power/instances.tsv"), delimiter="\t"))
    except OSError as error:
        sys.exit(f"power groups: cannot read the instance table: {error}")
    if not rows or "total_w" not in rows[0]:
        sys.exit(f"power groups: {args.report}/power/instances.tsv has no instance rows")
    power = {}
    cell_of = {}
    for row in rows:
        power[row["instance"]] = float(row["total_w"]) * 1e3
        cell_of[row["instance"]] = row["cell"]

    # clock nets and who drives whom
    nets = read_nets(args.def_path, re.compile(r"(clknet|.*core_clk|.*gated_clk|.*_clk$)"))
    if not nets:
        sys.exit(f"power groups: no clock net found in {args.def_path}")
    loads_of = collections.defaultdict(list)
    for pins in nets.values():
        drivers = [instance for instance, pin in pins if pin in ("Y", "GCLK") and instance in cell_of]
        if len(drivers) != 1:
            continue
        loads_of[drivers[0]].extend(instance for instance, pin in pins if instance != drivers[0] and instance in cell_of)

    # the register groups below each clock cell, counted by sink
    memo = {}

    def sinks(instance):
        if instance in memo:
            return memo[instance]
        counts = collections.Counter()
        for load in loads_of.get(instance, []):
            kind = kind_of(load, cell_of[load])
            if kind in ("clock tree", "clock gate") and load in loads_of:
                counts.update(sinks(load))
            elif kind == "flop":
                counts[register_group(load)] += 1
            elif kind == "macro":
                counts["(bank macros)"] += 1
            else:
                counts["(gates and other)"] += 1
        memo[instance] = counts
        return counts

    groups = collections.defaultdict(lambda: {"flops": 0, "flop_mw": 0.0, "clock_mw": 0.0})
    unshared = 0.0
    totals = collections.Counter()
    for instance, value in power.items():
        kind = kind_of(instance, cell_of[instance])
        totals[kind] += value
        if kind == "flop":
            group = groups[register_group(instance)]
            group["flops"] += 1
            group["flop_mw"] += value
        elif kind in ("clock tree", "clock gate"):
            below = sinks(instance)
            count = sum(below.values())
            if not count:
                unshared += value
                continue
            for name, number in below.items():
                groups[name]["clock_mw"] += value * number / count

    print(f"# {args.report}: power {figures['power_mw']:.2f} mW")
    print("| part (sign-off figure) | mW |")
    print("|---|---|")
    for part in parts[1:]:
        print(f"| {part.replace('_power_mw', '')} | {figures[part]:.3f} |")
    print()
    print("| cell kind (instance table) | mW |")
    print("|---|---|")
    for kind, value in sorted(totals.items(), key=lambda item: -item[1]):
        print(f"| {kind} | {value:.3f} |")
    print(f"| (clock cells with no traced sink) | {unshared:.3f} |")
    print()
    print("| register group | flops | flops mW | clock tree share mW | total mW |")
    print("|---|---|---|---|---|")
    ranked = sorted(groups.items(), key=lambda item: -(item[1]["flop_mw"] + item[1]["clock_mw"]))
    for name, group in ranked[:args.top]:
        print(f"| {name} | {group['flops']} | {group['flop_mw']:.3f} | {group['clock_mw']:.3f} | {group['flop_mw'] + group['clock_mw']:.3f} |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
