#!/usr/bin/env python3
import csv
import sys

SUPPLY_V = 0.7
LIMIT_PCT = 2.5


def worst(path, net, blocks):
    rows = 0
    worst_drop = 0.0
    worst_place = None
    with open(path, newline="") as table:
        for row in csv.DictReader(table):
            rows += 1
            if row["Instance"].split("/")[0] in blocks:
                continue
            volts = float(row["Voltage"])
            drop = SUPPLY_V - volts if net == "VDD" else volts
            if drop > worst_drop:
                worst_drop = drop
                worst_place = (row["Instance"], row["X location"], row["Y location"])
    if rows == 0:
        raise ValueError(f"{path}: no rows")
    return worst_drop, worst_place


def main():
    if len(sys.argv) < 3:
        print("usage: check_drop.py IR_FOLDER BLOCK_INSTANCE...")
        return 2
    folder = sys.argv[1]
    blocks = set(sys.argv[2:])
    failed = False
    for net in ("VDD", "VSS"):
        try:
            drop, place = worst(f"{folder}/{net}.voltage.csv", net, blocks)
        except (OSError, KeyError, ValueError) as error:
            print(f"DROP FAIL: cannot read {net}: {error}")
            return 2
        percent = 100.0 * drop / SUPPLY_V
        verdict = "ok  " if percent <= LIMIT_PCT else "MISS"
        failed = failed or percent > LIMIT_PCT
        print(f"{verdict} {net} {percent:.3f} % ({drop * 1000:.2f} mV) at {place[0]} ({place[1]}, {place[2]}), at most {LIMIT_PCT} %")
    print("DROP FAIL" if failed else "DROP PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
