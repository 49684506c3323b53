# Writes the bad input of the flat drop check: the top's bump map without the VDD bumps over
# the north-west slice (u_slice0), x below 165 um and y above 130 um. The check must then fail
# on the drop in that slice, not stop on an error.
# usage: python3 tests/cases/flat_ir_cut_feed.py BUMPS.toml OUT.toml
import re
import sys

source, target = sys.argv[1], sys.argv[2]
rail = None
removed = 0
lines = []
for line in open(source):
    heading = re.match(r"\s*sources\.(\w+)\s*=", line)
    if heading:
        rail = heading.group(1)
    point = re.match(r'\s*\["M9",\s*([-\d.]+),\s*([-\d.]+)\],?\s*$', line)
    if point and rail == "VDD" and float(point.group(1)) < 165 and float(point.group(2)) > 130:
        removed += 1
        continue
    lines.append(line)
if removed == 0:
    sys.exit("no VDD bump lies over u_slice0")
open(target, "w").writelines(lines)
print(f"removed {removed} VDD bumps over u_slice0")
