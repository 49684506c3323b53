#!/usr/bin/env python3
"""Write a copy of a netlist in which one pin of one cell is reconnected."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    select = parser.add_mutually_exclusive_group(required=True)
    select.add_argument("--instance", help="cell instance name, without the escape")
    select.add_argument("--connected", metavar="PIN=NET", help="the cell whose PIN is connected to NET")
    parser.add_argument("--pin", required=True, help="pin to reconnect")
    parser.add_argument("--net", required=True,
                        help="new connection: a net, a constant, @PIN for the net on another pin of the cell, "
                             "or an empty string to leave the pin open")
    options = parser.parse_args()

    with open(options.netlist) as stream:
        text = stream.read()

    matches = []
    for match in INSTANCE.finditer(text):
        if match.group(1) in KEYWORDS:
            continue
        name = match.group(2).lstrip("\\")
        pins = {pin.group(1): pin.group(2).strip() for pin in PIN.finditer(match.group(3))}
        if options.instance is not None:
            chosen = name == options.instance
        else:
            pin, _, net = options.connected.partition("=")
            chosen = pins.get(pin) == net
        if chosen:
            matches.append((match, name, pins))
    if len(matches) != 1:
        sys.exit(f"netlist_edit: {len(matches)} cells match, not one")

    match, name, pins = matches[0]
    if options.pin not in pins:
        sys.exit(f"netlist_edit: {name} has no pin {options.pin}")
    net = options.net
    if net.startswith("@"):
        if net[1:] not in pins:
            sys.exit(f"netlist_edit: {name} has no pin {net[1:]}")
        net = pins[net[1:]]

    body = match.group(3)
    pin = next(pin for pin in PIN.finditer(body) if pin.group(1) == options.pin)
    body = body[:pin.start()] + f".{options.pin}({net})" + body[pin.end():]
    start, end = match.span(3)
    with open(options.output, "w") as stream:
        stream.write(text[:start] + body + text[end:])
    print(f"netlist_edit: {match.group(1)} {name}: .{options.pin}({pins[options.pin]}) is now .{options.pin}({net})")


if __name__ == "__main__":
    main()
