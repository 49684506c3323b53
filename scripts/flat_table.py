#!/usr/bin/env python3

import re
import sys
from pathlib import Path

MODES = ["func", "bist", "shift"]
CORNERS = ["ss", "ff"]
NUMBER = r"(-?\d+\.\d)"
SUMMARY = re.compile(rf"^flat (\w+) (\w+): setup {NUMBER} ps \(tns {NUMBER}\), hold {NUMBER} ps \(tns {NUMBER}\)$")
SLACK = re.compile(rf"^\s*{NUMBER}\s+slack \((MET|VIOLATED)\)$")
PATH_TYPE = re.compile(r"^Path Type: (max|min)$")
VERDICT = re.compile(r"^FLAT (PASS|FAIL) (\w+) (\w+)$")


class LogError(Exception):
    pass


def read_log(path, mode, corner):
    if not path.is_file():
        raise LogError(f"{path}: missing")
    summary = None
    verdict = None
    paths = []
    current = None

    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number}"
        if line.startswith("Error"):
            raise LogError(f"{where}: {line}")

        if line.startswith("flat "):
            match = SUMMARY.match(line)
            if not match or summary:
                raise LogError(f"{where}: unparsed summary: {line!r}")
            if match.group(1, 2) != (mode, corner):
                raise LogError(f"{where}: summary of {match.group(1)} {match.group(2)}, not {mode} {corner}")
            summary = {"setup": float(match.group(3)), "hold": float(match.group(5))}
        elif line.startswith("FLAT "):
            match = VERDICT.match(line)
            if not match or match.group(2, 3) != (mode, corner):
                raise LogError(f"{where}: unparsed verdict: {line!r}")
            verdict = match.group(1)

        elif line.startswith("Startpoint:"):
            if current:
                raise LogError(f"{where}: path from {current['start']} has no slack")
            current = {"start": line.split()[1]}
        elif line.startswith("Endpoint:"):
            if not current:
                raise LogError(f"{where}: endpoint outside a path: {line!r}")
            current["end"] = line.split()[1]
        elif line.startswith("Path Type:") and current:
            match = PATH_TYPE.match(line)
            if not match:
                raise LogError(f"{where}: unparsed path type: {line!r}")
            current["type"] = match.group(1)
        elif "slack (" in line:
            match = SLACK.match(line)
            if not match or not current or "end" not in current or "type" not in current:
                raise LogError(f"{where}: unparsed slack: {line!r}")
            current["slack"] = float(match.group(1))
            paths.append(current)
            current = None

    if current:
        raise LogError(f"{path}: last path has no slack")
    if not summary:
        raise LogError(f"{path}: no summary line")
    if not verdict:
        raise LogError(f"{path}: no FLAT PASS or FLAT FAIL line")

    # worst reported path of each check must be the one the summary gives
    row = {}
    for check, kind in [("setup", "max"), ("hold", "min")]:
        found = [entry for entry in paths if entry["type"] == kind]
        if not found:
            raise LogError(f"{path}: no {kind} path reported")
        worst = min(found, key=lambda entry: entry["slack"])
        if round(abs(worst["slack"] - summary[check]), 1) > 0.1:
            raise LogError(f"{path}: worst {kind} path {worst['slack']} ps against summary {summary[check]} ps")
        row[check] = summary[check]
        row[check + "_end"] = worst["end"]
    return row


def table(rows):
    width = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * size for size in width)
    lines = [rule, "  ".join(text.ljust(size) for text, size in zip(rows[0], width)).rstrip(), rule]
    for row in rows[1:]:
        lines.append("  ".join(text.ljust(size) for text, size in zip(row, width)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: flat_table.py BUILD")
    logs = Path(sys.argv[1]) / "rob_top" / "logs"

    rows = [["Mode", "Corner", "Setup (ps)", "Hold (ps)", "Worst setup endpoint", "Worst hold endpoint"]]
    try:
        for mode in MODES:
            for corner in CORNERS:
                row = read_log(logs / f"flat_{mode}_{corner}.log", mode, corner)
                rows.append([mode, corner.upper(), f"{row['setup']:.1f}", f"{row['hold']:.1f}",
                             f"``{row['setup_end']}``", f"``{row['hold_end']}``"])
    except LogError as error:
        sys.exit(f"flat_table.py: {error}")
    print(table(rows))


if __name__ == "__main__":
    main()
