# Counts the standard cells of each stage's DEF by the way they came in: logic from synthesis,
# port buffers, timing and electrical buffers, hold buffers, clock tree cells and spares, so that
# the cells each stage adds can be read as differences. Fill, tap and decap are left out, and the
# last column is the total without the spares and their ties.
# usage: cell_counts.py LEVEL STAGE.def...
import re
import sys

CLASSES = ["logic", "port", "hold", "clock", "repair", "spare", "total", "base"]


def classify(name, master):
    if re.match(r"(FILLER|DECAP|TAPCELL)", master):
        return None
    if re.match(r"spare_c\d+_", name):
        return "spare"
    if re.match(r"(input|output)\d+$", name):
        return "port"
    if re.match(r"(capture_)?hold\d+$", name):
        return "hold"
    if re.match(r"(clkbuf|clkload|clock_buffer|cts)", name) or master.startswith("ICG"):
        return "clock"
    if re.match(r"(BUF|HB|INV)", master) and not name.startswith("_"):
        return "repair"
    return "logic"


def count(path):
    counts = dict.fromkeys(CLASSES, 0)
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            return counts
        if inside:
            fields = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if not fields:
                continue
            kind = classify(fields.group(1).replace("\\", ""), fields.group(2))
            if kind:
                counts[kind] += 1
                counts["total"] += 1
                if kind != "spare":
                    counts["base"] += 1
    raise SystemExit(f"{path}: no COMPONENTS section")


if len(sys.argv) < 3:
    raise SystemExit("usage: cell_counts.py LEVEL STAGE.def...")
level = sys.argv[1]
print(f"{level:10s} {'stage':18s} " + " ".join(f"{name:>7s}" for name in CLASSES))
for path in sys.argv[2:]:
    counts = count(path)
    stage = re.sub(r"\.def$", "", path.split("/")[-1])
    print(f"{level:10s} {stage:18s} " + " ".join(f"{counts[name]:7d}" for name in CLASSES))
