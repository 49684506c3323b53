#!/usr/bin/env python3
"""Compare the outline and pins of two abstracts of one block.

A drop-in keeps the block's size, class, and every pin's direction, use, layer and shapes;
obstructions are left out, since they follow the placement.
"""
import argparse
import re
import sys


def read_abstract(path, macro):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"lef pins: cannot read {path}: {error}")
    match = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.S | re.M)
    if not match:
        sys.exit(f"lef pins: {path} has no macro {macro}")
    body = match.group(1)
    outline = {}
    for key in ("CLASS", "SIZE", "FOREIGN", "ORIGIN", "SYMMETRY"):
        found = re.search(rf"^\s*{key}\s+([^;]*);", body, re.M)
        outline[key] = " ".join(found.group(1).split()) if found else None
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
        name, text_of_pin = pin.group(1), pin.group(2)
        shapes = []
        layer = None
        for line in text_of_pin.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                shapes.append((layer, words[0], tuple(round(float(value), 4) for value in words[1:])))
        direction = re.search(r"DIRECTION\s+(\S+)", text_of_pin)
        use = re.search(r"USE\s+(\S+)", text_of_pin)
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None, sorted(shapes))
    if not pins:
        sys.exit(f"lef pins: {path} has no pins under {macro}")
    return outline, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("abstract")
    parser.add_argument("--macro", required=True)
    args = parser.parse_args()

    outline_ref, pins_ref = read_abstract(args.reference, args.macro)
    outline, pins = read_abstract(args.abstract, args.macro)
    faults = []
    for key in outline_ref:
        if outline_ref[key] != outline[key]:
            faults.append(f"{key} {outline[key]} where the reference has {outline_ref[key]}")
    for name in sorted(set(pins_ref) | set(pins)):
        if name not in pins:
            faults.append(f"pin {name} is missing")
        elif name not in pins_ref:
            faults.append(f"pin {name} is new")
        elif pins[name] != pins_ref[name]:
            faults.append(f"pin {name} differs: {pins[name]} where the reference has {pins_ref[name]}")
    shapes = sum(len(pin[2]) for pin in pins_ref.values())
    print(f"lef pins: {args.macro} size {outline_ref['SIZE']}, {len(pins_ref)} pins with {shapes} shapes in the reference")
    for fault in faults[:20]:
        print(f"lef pins: {fault}")
    if faults:
        print(f"LEF PINS FAIL: {len(faults)} differences ({args.abstract} against {args.reference})")
        return 1
    print(f"LEF PINS PASS: outline and every pin equal to the reference's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
