#!/usr/bin/env python3

import json
import random
import sys

TAIL = 64


def write_pattern(pins, cycles, path):
    generator = random.Random(1)
    with open(path, "w") as stream:
        for _ in range(cycles):
            stream.write(f"{generator.getrandbits(pins):0{(pins + 3) // 4}x}\n")


def read_pattern(pins, path):
    with open(path) as stream:
        words = [int(line, 16) for line in stream if line.strip()]
    return [[(word >> pin) & 1 for word in words] for pin in range(pins)]


def read_samples(pins, path):
    with open(path) as stream:
        lines = [line.strip() for line in stream if line.strip()]
    if any(len(line) != pins for line in lines):
        return None
    return [[line[pins - 1 - pin] for line in lines] for pin in range(pins)]


def find_lag(sent, seen):
    """Smallest lag and inversion at which seen repeats sent to the end of the run."""
    cycles = len(sent)
    for lag in range(1, len(seen) - TAIL):
        for inverted in (0, 1):
            if all(seen[sample] == str(sent[sample - lag] ^ inverted) for sample in range(lag, min(len(seen), cycles + lag))):
                return lag, inverted
    return None


def check(chains_path, pattern_path, samples_path):
    with open(chains_path) as stream:
        traced = json.load(stream)
    chains = traced["chains"]
    pins = len(chains)
    sent = read_pattern(pins, pattern_path)
    seen = read_samples(pins, samples_path)
    if seen is None:
        print(f"FAIL samples: {samples_path} has a line that is not {pins} bits wide")
        return True
    failed = False

    for fault in traced["faults"]:
        print(f"FAIL netlist: {fault}")
        failed = True

    for chain in chains:
        pin = chain["pin"]
        clock = " ".join(chain["clocks"]) or "none"
        expected = None if chain["fault"] else (chain["flops"], chain["parity"])
        measured = find_lag(sent[pin], seen[pin])
        length = "unknown" if chain["fault"] else chain["flops"]
        label = f"scan_out[{pin}] {traced['level']} length {length} clock {clock}"
        if measured is None:
            others = [other for other in range(pins) if other != pin and find_lag(sent[other], seen[pin])]
            if others:
                print(f"FAIL {label}: shows the pattern of scan_in[{others[0]}]")
            else:
                unknown = seen[pin].count("x") + seen[pin].count("z")
                print(f"FAIL {label}: no pattern arrives ({unknown} of {len(seen[pin])} samples unknown)")
            failed = True
        elif expected is None:
            print(f"FAIL {label}: the pattern arrives after {measured[0]} cycles on a chain the netlist shows as broken")
            failed = True
        elif measured != expected:
            polarity = ["true", "inverted"]
            print(f"FAIL {label}: the pattern arrives {polarity[measured[1]]} after {measured[0]} cycles, "
                  f"expected {polarity[expected[1]]} after {expected[0]}")
            failed = True
        else:
            output = "inverted" if measured[1] else "true"
            print(f"scanshift: {label}, pattern arrives {output} after {measured[0]} cycles")
    return failed


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "pattern":
        write_pattern(int(sys.argv[2]), int(sys.argv[3]), sys.argv[4])
        return 0
    if len(sys.argv) == 5 and sys.argv[1] == "check":
        return 1 if check(*sys.argv[2:]) else 0
    print("usage: check.py pattern PINS CYCLES FILE | check CHAINS PATTERN SAMPLES", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main())
