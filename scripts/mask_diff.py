#!/usr/bin/env python3
# usage: mask_diff.py BEFORE.gds AFTER.gds LAYER_PROPERTIES.lyp
# prints every GDS layer whose drawn shapes differ between two layouts of the
# same block, by an XOR of the flattened shapes, and the masks that differ.
# the two must share a top cell name
import re
import sys

import klayout.db as db


def fail(message):
    print(f"mask_diff: FAIL {message}", flush=True)
    sys.exit(1)


if len(sys.argv) != 4:
    fail("usage: mask_diff.py BEFORE.gds AFTER.gds LAYER_PROPERTIES.lyp")
before_path, after_path, properties_path = sys.argv[1:]

# layer names
try:
    properties = open(properties_path).read()
except OSError as error:
    fail(f"cannot read {properties_path}: {error}")
names = {}
for match in re.finditer(r"<name>([^<]*)</name>\s*<source>\s*(\d+)\s*/\s*(\d+)", properties):
    label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", match.group(1))
    names[(int(match.group(2)), int(match.group(3)))] = " ".join(label.split())
if not names:
    fail(f"no layers named in {properties_path}")

# layouts
layouts = []
for path in (before_path, after_path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    layouts.append(layout)
if layouts[0].top_cells()[0].name != layouts[1].top_cells()[0].name:
    fail("the two layouts have different top cells")

keys = set()
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))

# the shapes are flattened per layer, so only the geometry counts, not the
# cell tree that holds it
changed = []
for key in sorted(keys):
    regions = []
    for layout in layouts:
        index = layout.find_layer(db.LayerInfo(key[0], key[1]))
        region = db.Region()
        if index is not None:
            region = db.Region(layout.top_cells()[0].begin_shapes_rec(index))
        region.merge()
        regions.append(region)
    difference = regions[0] ^ regions[1]
    name = names.get(key, "unnamed")
    area = difference.area() * layouts[0].dbu * layouts[0].dbu
    if difference.is_empty():
        print(f"mask_diff: {key[0]}/{key[1]} {name}: same ({regions[0].count()} polygons)", flush=True)
    else:
        only_before = (regions[0] - regions[1]).count()
        only_after = (regions[1] - regions[0]).count()
        print(f"mask_diff: {key[0]}/{key[1]} {name}: differs, {area:.4f} um2 in {difference.count()} polygons "
              f"({only_before} polygons before only, {only_after} after only)", flush=True)
        changed.append(name)

print(f"mask_diff: layers that differ: {', '.join(changed) if changed else 'none'}", flush=True)
