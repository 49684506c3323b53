import argparse
import collections
import os
import sys
import time

try:
    import pya
except ImportError:
    import klayout.db as pya


def layer_set(text):
    result = set()
    for item in (text or "").replace(",", " ").split():
        layer, _, datatype = item.partition("/")
        result.add((int(layer), int(datatype or 0)))
    return result


def name(key):
    return f"{key[0]}/{key[1]}"


# arguments from klayout -rd, else from the command line
if "reference" in globals():
    options = argparse.Namespace(
        reference=reference,
        candidate=globals().get("candidate"),
        top=globals().get("top") or None,
        allowed=globals().get("allowed", ""),
        expect_only_in_reference=globals().get("expect_only_in_reference", ""),
        threads=int(globals().get("threads", 4)),
    )
else:
    parser = argparse.ArgumentParser(description="compare two GDS streams of one top cell layer by layer")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--top")
    parser.add_argument("--allowed", default="")
    parser.add_argument("--expect-only-in-reference", default="")
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()

allowed = layer_set(options.allowed)
only_in_reference = layer_set(options.expect_only_in_reference)
start = time.time()
failures = []


def fail(message):
    print(f"FAIL {message}")
    failures.append(message)


def finish():
    elapsed = time.time() - start
    if failures:
        print(f"GDS LAYERS FAIL: {len(failures)} problems, {elapsed:.1f} s")
        sys.exit(1)
    print(f"GDS LAYERS PASS: {elapsed:.1f} s")
    sys.exit(0)


def load(label, path):
    if not path or not os.path.isfile(path):
        fail(f"{label} {path}: no such file")
        return None
    layout = pya.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"{label} {path}: unreadable ({str(error).splitlines()[0]})")
        return None
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{label} {path}: {len(tops)} top cells ({' '.join(cell.name for cell in tops[:5])})")
        return None
    if options.top and tops[0].name != options.top:
        fail(f"{label} {path}: top cell {tops[0].name}, not {options.top}")
        return None
    return layout


reference_layout = load("reference", options.reference)
candidate_layout = load("candidate", options.candidate)
if reference_layout is None or candidate_layout is None:
    finish()
if abs(reference_layout.dbu - candidate_layout.dbu) > 1e-12:
    fail(f"database units differ: {reference_layout.dbu} and {candidate_layout.dbu}")
    finish()
dbu = reference_layout.dbu
top_name = reference_layout.top_cell().name
if candidate_layout.top_cell().name != top_name:
    fail(f"top cells differ: {top_name} and {candidate_layout.top_cell().name}")
    finish()


# placements of each cell in the flattened top, for the flat shape counts
def placements(layout):
    count = collections.Counter({layout.top_cell().cell_index(): 1})
    for index in layout.each_cell_top_down():
        if count[index]:
            for instance in layout.cell(index).each_inst():
                count[instance.cell_index] += count[index] * instance.size()
    return count


# flat shape and text counts of every layer with shapes under the top
def layer_counts(layout):
    result = {}
    count = placements(layout)
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        shapes = texts = 0
        for index, times in count.items():
            container = layout.cell(index).shapes(layer)
            if container.is_empty():
                continue
            shapes += container.size() * times
            texts += sum(1 for _ in container.each(pya.Shapes.STexts)) * times
        if shapes:
            key = (info.layer, info.datatype)
            total = result.setdefault(key, [0, 0, layer])
            total[0] += shapes
            total[1] += texts
    return result


# cells by name
reference_cells = {cell.name for cell in reference_layout.each_cell()}
candidate_cells = {cell.name for cell in candidate_layout.each_cell()}
for cell in sorted(reference_cells - candidate_cells):
    fail(f"cell {cell} only in the reference")
for cell in sorted(candidate_cells - reference_cells):
    fail(f"cell {cell} only in the candidate")


# The XOR below sees a text's place alone, so the strings are compared in each cell of both.
def cell_texts(layout, cell):
    result = collections.Counter()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        for shape in cell.shapes(layer).each(pya.Shapes.STexts):
            result[(info.layer, info.datatype, shape.text_string, str(shape.text_trans))] += 1
    return result


for cell in sorted(reference_cells & candidate_cells):
    reference_texts = cell_texts(reference_layout, reference_layout.cell(cell))
    candidate_texts = cell_texts(candidate_layout, candidate_layout.cell(cell))
    changed = {key[:2] for key in (reference_texts - candidate_texts) + (candidate_texts - reference_texts)}
    for key in sorted(changed - allowed - only_in_reference):
        fail(f"cell {cell}: texts differ on layer {name(key)}")

# Both tops are flattened per layer in deep mode, which keeps the hierarchy of the slices and
# cells while the XOR is taken, because a flat top of several million shapes a layer is slow.
# Texts take part as small markers at their origins.
store = pya.DeepShapeStore()
store.threads = options.threads
reference_counts = layer_counts(reference_layout)
candidate_counts = layer_counts(candidate_layout)


def flat_layer(layout, counts, key):
    if key not in counts:
        return pya.Region()
    iterator = layout.top_cell().begin_shapes_rec(counts[key][2])
    region = pya.Region(iterator, store)
    if counts[key][1]:
        region += pya.Texts(layout.top_cell().begin_shapes_rec(counts[key][2]), store).polygons(1)
    return region


differing = []
for key in sorted(set(reference_counts) | set(candidate_counts)):
    layer_start = time.time()
    reference_shapes, reference_texts = reference_counts.get(key, [0, 0])[:2]
    candidate_shapes, candidate_texts = candidate_counts.get(key, [0, 0])[:2]
    difference = flat_layer(reference_layout, reference_counts, key) ^ flat_layer(candidate_layout, candidate_counts, key)
    equal = difference.is_empty() and (reference_shapes, reference_texts) == (candidate_shapes, candidate_texts)
    if key in only_in_reference:
        if not reference_shapes or candidate_shapes:
            fail(f"layer {name(key)} is expected in the reference only: reference {reference_shapes} shapes, "
                 f"candidate {candidate_shapes} shapes")
    if equal:
        continue
    differing.append(key)
    area = difference.area() * dbu * dbu
    note = "allowed" if key in allowed or key in only_in_reference else "not allowed"
    print(f"layer {name(key)}: reference {reference_shapes} shapes ({reference_texts} texts), "
          f"candidate {candidate_shapes} shapes ({candidate_texts} texts), difference {area:.4f} um2 in "
          f"{difference.count()} polygons, {time.time() - layer_start:.1f} s, {note}")
    if note == "not allowed":
        fail(f"layer {name(key)} differs")
for key in sorted(only_in_reference - set(reference_counts) - set(candidate_counts)):
    fail(f"layer {name(key)} is expected in the reference only: in neither stream")

print(f"{top_name}: {len(set(reference_counts) | set(candidate_counts))} layers compared, {len(differing)} differ"
      f"{' (' + ' '.join(name(key) for key in differing) + ')' if differing else ''}, "
      f"{len(reference_cells)} cells in the reference, {len(candidate_cells)} in the candidate")
finish()
