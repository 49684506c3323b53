#!/usr/bin/env python3

import argparse
import json
import re
import sys
from pathlib import Path

TOTAL = re.compile(r"^(\d+(?:\.\d+)?) mW on the run test=(\S+), mode (\w+), corner (\w+)$")
SLICE_NOTE = re.compile(r"^each rob_slice counts with the (\d+(?:\.\d+)?) mW of its own run$")


class ReportError(Exception):
    pass


def power_check(folder, level):
    path = Path(folder) / "report.json"
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise ReportError(f"{path}: not JSON ({error})")

    if report.get("top") != level:
        raise ReportError(f"{path}: the report is of {report.get('top')}, not {level}")
    check = report.get("checks", {}).get("power")
    if check is None:
        raise ReportError(f"{path}: the power check was not run")
    if check.get("status") != "pass":
        raise ReportError(f"{path}: the power check ended {check.get('status')}")

    totals = [item for item in check.get("items", []) if item.get("name") == "total"]
    if len(totals) != 1:
        raise ReportError(f"{path}: not one total in the power check")
    match = TOTAL.match(totals[0].get("text", ""))
    if not match:
        raise ReportError(f"{path}: total not understood: {totals[0].get('text')}")
    if match.group(4) != "TT":
        raise ReportError(f"{path}: the total is at {match.group(4)}, not TT")

    figures = report.get("figures", {})
    for name in ("power_mw", "macro_power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            raise ReportError(f"{path}: no figure {name}")
    return report, check, match.group(2)


def engine_power(top_folder, slice_folder):
    top, top_check, workload = power_check(top_folder, "rob_top")
    part, _, stream = power_check(slice_folder, "rob_slice")
    slice_power = part["figures"]["power_mw"]

    # the top counts each slice at the figure of a slice run, which must be this one
    counted = [SLICE_NOTE.match(note) for note in top_check.get("notes", [])]
    counted = [float(match.group(1)) for match in counted if match]
    if len(counted) != 1:
        raise ReportError(f"{top_folder}: no note of the power counted for each slice")
    if abs(counted[0] - slice_power) > 0.006:
        raise ReportError(f"{top_folder}: counts {counted[0]} mW a slice, but {slice_folder} gives "
                          f"{slice_power:.2f} mW")

    total = top["figures"]["power_mw"]
    macros = top["figures"]["macro_power_mw"]
    return {
        "engine": total,
        "macros and slices": macros,
        "top's own cells": total - macros,
        "one slice": slice_power,
        "runs": f"top test={workload} in {top_folder}, slice test={stream} in {slice_folder}",
    }


def main():
    parser = argparse.ArgumentParser(description="engine power at TT before and after a change")
    parser.add_argument("--before", nargs=2, metavar=("TOP", "SLICE"), required=True)
    parser.add_argument("--after", nargs=2, metavar=("TOP", "SLICE"), required=True)
    args = parser.parse_args()

    try:
        before = engine_power(*args.before)
        after = engine_power(*args.after)
    except ReportError as error:
        print(f"power: {error}")
        print("POWER FAIL")
        return 1

    print("power at TT          before      after     change")
    for name in ("engine", "macros and slices", "top's own cells", "one slice"):
        print(f"{name:<18}{before[name]:7.1f} mW {after[name]:7.1f} mW {after[name] - before[name]:+7.2f} mW")
    print(f"before: {before['runs']}")
    print(f"after: {after['runs']}")
    print("POWER PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
