#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter

SLVT_LIMIT = 28.0

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}

# taps, fillers and decaps are left out, because they would dilute the SLVT share
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^(\w+)_ASAP7_75t_(\w+)$")

KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
    "supply0", "supply1", "tri", "wand", "wor", "parameter", "localparam",
    "defparam", "specify", "endspecify", "always", "initial", "generate",
    "endgenerate", "genvar", "integer", "real", "function", "endfunction",
    "task", "endtask", "begin", "end", "logic",
}

INSTANCE = re.compile(
    r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(")


def read_modules(paths):
    """Instance counts by cell or module name, for each module of the files."""
    modules = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)

        current = None
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                current = re.match(r"\s*module\s+([\w$]+)", line).group(1)
                modules[current] = Counter()
                continue
            if words[0] == "endmodule":
                current = None
                continue
            if current is None or words[0] in KEYWORDS:
                continue
            match = INSTANCE.match(line)
            if match:
                modules[current][match.group(1)] += 1
    return modules


def count_cells(modules, name, totals, excluded, depth=0):
    """Add the cells under one instance of module NAME to the counters."""
    if depth > 50:
        raise RecursionError(f"instances nest too deeply at {name}")
    for master, number in modules[name].items():
        if master in modules:
            below_totals = Counter()
            below_excluded = Counter()
            count_cells(modules, master, below_totals, below_excluded, depth + 1)
            for key, value in below_totals.items():
                totals[key] += value * number
            for key, value in below_excluded.items():
                excluded[key] += value * number
            continue

        match = CELL.match(master)
        if not match:
            excluded[f"{master} (macro or block)"] += number
        elif PHYSICAL_ONLY.match(match.group(1)):
            excluded[f"{master} (physical only)"] += number
        elif match.group(2) in FLAVOURS:
            totals[FLAVOURS[match.group(2)]] += number
        else:
            raise ValueError(f"{master} has an unknown threshold suffix")


def main():
    parser = argparse.ArgumentParser(description="Count cells by threshold flavour.")
    parser.add_argument("netlists", nargs="+", help="mapped Verilog netlists")
    parser.add_argument("--top", help="module to count, by default the one that no other instantiates")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        modules = read_modules(args.netlists)
    except OSError as error:
        print(f"check_vt: cannot read {error.filename}: {error.strerror}")
        print("VT FAIL")
        return 2

    if args.top:
        top = args.top
    else:
        used = {master for counts in modules.values() for master in counts}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            print(f"check_vt: give --top, the netlists have the tops {', '.join(tops) or 'none'}")
            print("VT FAIL")
            return 2
        top = tops[0]
    if top not in modules:
        print(f"check_vt: no module {top} in the netlists")
        print("VT FAIL")
        return 2

    totals = Counter()
    excluded = Counter()
    try:
        count_cells(modules, top, totals, excluded)
    except (ValueError, RecursionError) as error:
        print(f"check_vt: {error}")
        print("VT FAIL")
        return 2

    cells = sum(totals.values())
    if cells == 0:
        print(f"check_vt: {top} holds no standard cells")
        print("VT FAIL")
        return 2

    print(f"check_vt: {top}")
    print(f"{'flavour':8} {'cells':>8} {'share':>7}")
    for flavour in ("RVT", "LVT", "SLVT", "SRAM"):
        if flavour in totals or flavour != "SRAM":
            print(f"{flavour:8} {totals[flavour]:8d} {100.0 * totals[flavour] / cells:6.1f}%")
    print(f"{'total':8} {cells:8d}")
    for name, number in sorted(excluded.items()):
        print(f"left out: {number} x {name}")

    share = 100.0 * totals["SLVT"] / cells
    if share > args.limit:
        print(f"MISS SLVT share {share:.2f}% is over {args.limit:g}%")
        print("VT FAIL")
        return 1
    print(f"SLVT share {share:.2f}%, at most {args.limit:g}%")
    print("VT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
