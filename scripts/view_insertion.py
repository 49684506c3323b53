#!/usr/bin/env python3
"""Compare the clock insertion delay of two timing views of one block.

Each view's min_clock_tree_path and max_clock_tree_path tables (rise and fall) are compared
entry by entry, and the largest difference must stay within the limit.
"""
import argparse
import re
import sys


def insertion_tables(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"view insertion: cannot read {path}: {error}")
    tables = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        found = [match.start() for match in re.finditer(rf"timing_type\s*:\s*{kind}\s*;", text)]
        if len(found) != 1:
            sys.exit(f"view insertion: {path} has {len(found)} {kind} arcs, not one")
        block = text[found[0]:found[0] + 2000]
        for edge in ("cell_rise", "cell_fall"):
            match = re.search(rf"{edge}\s*\([^)]*\)\s*\{{\s*values\s*\(\s*\"([^\"]+)\"", block)
            if not match:
                sys.exit(f"view insertion: {path} has no {edge} table under {kind}")
            tables[(kind, edge)] = [float(value) for value in match.group(1).split(",")]
    return tables


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("view")
    parser.add_argument("--limit", type=float, required=True, help="ps")
    args = parser.parse_args()

    reference = insertion_tables(args.reference)
    view = insertion_tables(args.view)
    worst = 0.0
    for key in sorted(reference):
        if len(reference[key]) != len(view[key]):
            sys.exit(f"view insertion: the {key[0]} {key[1]} tables differ in size")
        differences = [new - old for old, new in zip(reference[key], view[key])]
        largest = max(differences, key=abs)
        worst = max(worst, abs(largest))
        print(f"{key[0]:20s} {key[1]:9s} reference {reference[key][0]:7.1f} view {view[key][0]:7.1f} ps "
              f"at the smallest slew, largest difference {largest:+6.1f} ps")
    if worst > args.limit:
        print(f"VIEW INSERTION FAIL: {worst:.1f} ps over {args.limit:.1f} ps ({args.view} against {args.reference})")
        return 1
    print(f"VIEW INSERTION PASS: within {worst:.1f} ps of the reference (limit {args.limit:.1f} ps)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
