#!/usr/bin/env python3
"""Failing end points grouped by class: start unit and end unit, with count, worst slack and total
negative slack, from the lists of scripts/failing_endpoints.tcl."""
import argparse
import collections
import re


def unit(pin, detail):
    if "/" not in pin:
        return "port " + re.sub(r"\[\d+\]$", "", pin)
    parts = pin.split("/")
    instance = re.sub(r"\$_.*$", "", parts[-2])
    instance = re.sub(r"\\?\[\d+\\?\]", "[*]", instance)
    names = instance.split(".")
    if not detail:
        names = names[:1] if len(names) > 1 else ["(top)"]
    prefix = re.sub(r"u_slice\d", "u_slice*", "".join(part + "/" for part in parts[:-2]))
    return prefix + ".".join(names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lists", nargs="+")
    parser.add_argument("--detail", action="store_true", help="register names as well as units")
    parser.add_argument("--kind", default="max", choices=["max", "min"])
    parser.add_argument("--rows", type=int, default=40)
    args = parser.parse_args()
    for path in args.lists:
        classes = collections.defaultdict(lambda: [0, 0.0, 0.0])
        ends = 0
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                fields = line.split()
                if len(fields) != 4 or fields[0] not in ("max", "min"):
                    raise SystemExit(f"{path}:{number}: unparsed line: {line.strip()}")
                kind, slack, start, end = fields
                if kind != args.kind:
                    continue
                entry = classes[(unit(start, args.detail), unit(end, args.detail))]
                entry[0] += 1
                entry[1] = min(entry[1], float(slack))
                entry[2] += float(slack)
                ends += 1
        print(f"{path}: {ends} failing {args.kind} end points in {len(classes)} classes")
        print(f"{'worst ps':>9} {'total ps':>10} {'ends':>6}  start -> end")
        for (start, end), (count, worst, total) in sorted(classes.items(), key=lambda item: item[1][1])[:args.rows]:
            print(f"{worst:9.1f} {total:10.1f} {count:6d}  {start} -> {end}")


if __name__ == "__main__":
    main()
