#!/usr/bin/env python3
"""The worst path of each class split into the budget of one cycle, in ps: the clock (capture
less launch arrival, with the common-path credit), the launching register's clock-to-output and
the capturing one's setup, cell delays, wire delays and the uncertainty. An input port's path
starts at the clock's reference arrival plus the external delay, which is given apart."""
import argparse
import json
import pathlib
import re


def read_checks(path):
    # the timer's warnings land in the redirected report ahead of the JSON; any other line fails
    lines = path.read_text().splitlines(keepends=True)
    start = next((index for index, line in enumerate(lines) if line.startswith("{")), None)
    if start is None:
        raise SystemExit(f"{path}: no JSON report")
    for line in lines[:start]:
        if not re.match(r"Warning \d+: ", line):
            raise SystemExit(f"{path}: unparsed line ahead of the report: {line.strip()}")
        print(f"note: {path.name}: {line.strip()}")
    return json.loads("".join(lines[start:]))["checks"]


def budget(path, uncertainty, external):
    checks = read_checks(path)
    if not checks:
        raise SystemExit(f"{path}: no path")
    check = checks[0]
    source = check["source_path"]
    launch_clock = check["source_clock_path"][-1]["arrival"] if check.get("source_clock_path") else 0.0
    capture_clock = check["target_clock_path"][-1]["arrival"] if check.get("target_clock_path") else 0.0
    period = check["required_time"] - capture_clock - check["crpr"] + check["margin"] + uncertainty
    # the timer writes four significant digits, so the parts carry about 0.5 ps each
    period = round(period * 1e12) * 1e-12
    first = source[0]
    outside = 0.0
    if first["instance"] == "":
        # an input port: its arrival is the reference clock arrival plus the external delay
        # the clock's share is then counted from the reference register's arrival
        port = first["pin"]
        delays = [delay for prefix, delay in external if port.startswith(prefix)]
        if not delays:
            raise SystemExit(f"{path}: no external delay given for {port}")
        outside = delays[0] * 1e-12
        launch_clock = first["arrival"] - outside
        flop = 0.0
    else:
        flop = first["arrival"] - launch_clock
    cell = wire = 0.0
    for before, after in zip(source, source[1:]):
        step = after["arrival"] - before["arrival"]
        if "capacitance" in after:
            cell += step
        else:
            wire += step
    flop += check["margin"]
    clock = capture_clock - launch_clock + check["crpr"]
    slack = check["slack"]
    total = period + clock - uncertainty - flop - cell - wire - outside
    if abs(total - slack) > 3e-12:
        raise SystemExit(f"{path}: the parts do not add up to the slack ({total * 1e12:.1f} ps against {slack * 1e12:.1f} ps)")
    return [value * 1e12 for value in (slack, period, clock, flop, cell, wire, uncertainty, outside)], check


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths", nargs="+", type=pathlib.Path)
    parser.add_argument("--uncertainty-ps", type=float, default=33.0)
    parser.add_argument("--external", action="append", default=[], metavar="PREFIX=PS",
                        help="external delay of the input ports whose names start with PREFIX")
    args = parser.parse_args()
    print(f"{'class':<26} {'slack':>7} {'period':>7} {'clock':>7} {'flop':>7} {'logic':>7} {'wire':>7} {'uncert':>7} {'outside':>8}  start -> end")
    for path in args.paths:
        external = [(entry.split("=")[0], float(entry.split("=")[1])) for entry in args.external]
        values, check = budget(path, args.uncertainty_ps * 1e-12, external)
        print(f"{path.stem:<26} " + " ".join(f"{value:7.0f}" for value in values[:-1]) + f" {values[-1]:8.0f}"
              + f"  {check['startpoint']} -> {check['endpoint']}")


if __name__ == "__main__":
    main()
