#!/usr/bin/env python3
"""Compare the mean clock arrivals of two clock reports (scripts/clock_report.tcl) group by group."""
import argparse
import re
import sys


def means(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"clock compare: cannot read {path}: {error}")
    if not any(line.startswith("clock report:") for line in lines):
        sys.exit(f"clock compare: {path} is no clock report")
    found = {}
    for line in lines:
        match = re.match(r"^(\S+)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s", line)
        if match:
            found[match.group(1)] = float(match.group(5))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("report")
    parser.add_argument("--limit", type=float, required=True, help="ps")
    parser.add_argument("--groups", nargs="+", required=True, help="groups held to the limit")
    parser.add_argument("--shown", nargs="*", default=[], help="groups printed, not judged")
    args = parser.parse_args()
    reference = means(args.reference)
    report = means(args.report)
    faults = 0
    for group in args.groups + args.shown:
        if group not in reference or group not in report:
            print(f"clock compare: no group {group} in both reports")
            faults += 1
            continue
        difference = report[group] - reference[group]
        judged = group in args.groups
        print(f"clock compare {args.report}: {group:10s} mean {reference[group]:7.1f} -> {report[group]:7.1f} ps "
              f"({difference:+.1f}){'' if judged else ', shown only'}")
        if judged and abs(difference) > args.limit:
            faults += 1
    if faults:
        print(f"CLOCK COMPARE FAIL: {faults} groups over {args.limit:.1f} ps or missing")
        return 1
    print(f"CLOCK COMPARE PASS: {', '.join(args.groups)} within {args.limit:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
