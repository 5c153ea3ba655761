import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def fail(message):
    print(f"FAIL mask_list: {message}")
    sys.exit(1)


def setting(name, default=None):
    value = globals().get(name, default)
    if value is None or value == "":
        fail(f"-rd {name}=... is not given")
    return value


# INPUTS
# The spare level's GDS is the reference and the fixed level's the one that
# changed. Both must hold one top cell of the same name.
reference_file = setting("spare_gds")
changed_file = setting("fix_gds")
out_file = setting("out_file")
layer_map = setting("layer_map", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/KLayout/asap7.lyp"))
threads = int(setting("threads", "4"))

layouts = []
for path in (reference_file, changed_file):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} cannot be read: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells ({' '.join(tops)}), not one")
    layouts.append(layout)
reference, changed = layouts
if reference.top_cell().name != changed.top_cell().name:
    fail(f"top cells differ: {reference.top_cell().name} and {changed.top_cell().name}")
if abs(reference.dbu - changed.dbu) > 1e-12:
    fail(f"database units differ: {reference.dbu} and {changed.dbu}")

# LAYER NAMES
# Names come from the kit's layer properties, whose entries read
# "19 / 0 M1 drawing" with the source "19/0@1".
if not os.path.isfile(layer_map):
    fail(f"layer map {layer_map} is missing")
names = {}
try:
    tree = ElementTree.parse(layer_map)
except ElementTree.ParseError as error:
    fail(f"layer map {layer_map} cannot be read: {error}")
for entry in tree.iter("properties"):
    source = entry.findtext("source") or ""
    label = entry.findtext("name") or ""
    found = re.match(r"(\d+)/(\d+)@", source)
    words = re.match(r"\s*\d+\s*/\s*\d+\s+(\S.*)$", label)
    if found and words:
        names[(int(found.group(1)), int(found.group(2)))] = " ".join(words.group(1).split())
if not names:
    fail(f"layer map {layer_map} names no layer")

# METAL AND BASE LAYERS
# Metal and via layers are the routing layers M1 to M9 and the cuts between
# them, V1 to V9, with every datatype on their GDS numbers (drawing, pin,
# label, net and blockage). Every other layer is a base layer: wells, fins,
# gate, active, selects, the local interconnect LIG and LISD, the Vt and
# boundary layers, text, and any number that the map does not name. V0, the
# cut from the local interconnect to M1, counts as a base layer, because
# only the cells draw it and the router never uses it.
metal_numbers = {}
for (number, datatype), name in names.items():
    mask = name.split()[0]
    if re.fullmatch(r"[MV][1-9]", mask):
        metal_numbers[number] = mask
if sorted(set(metal_numbers.values())) != sorted([f"M{i}" for i in range(1, 10)] + [f"V{i}" for i in range(1, 10)]):
    fail(f"layer map {layer_map} does not name M1 to M9 and V1 to V9")


def layer_name(number, datatype):
    if (number, datatype) in names:
        return names[(number, datatype)]
    if number in metal_numbers:
        return f"{metal_numbers[number]} datatype {datatype}"
    return "unnamed"


# COMPARISON
# Every layer and datatype of either file is compared on the flattened shapes
# below the top cell: polygons by an XOR, which the deep mode works out
# hierarchically, and texts by string and place.
store = db.DeepShapeStore()
store.threads = threads


def layer_keys(layout):
    return {(info.layer, info.datatype) for info in (layout.get_info(index) for index in layout.layer_indexes())}


def region(layout, key):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec(index), store)


def texts(layout, key):
    index = layout.find_layer(*key)
    found = set()
    if index is None:
        return found
    shapes = layout.top_cell().begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.add((text.string, text.x, text.y))
        shapes.next()
    return found


rows = []
for key in sorted(layer_keys(reference) | layer_keys(changed)):
    difference = region(reference, key) ^ region(changed, key)
    moved_texts = len(texts(reference, key) ^ texts(changed, key))
    if difference.is_empty() and moved_texts == 0:
        continue
    number, datatype = key
    kind = "metal" if number in metal_numbers else "base"
    area = difference.area() * reference.dbu * reference.dbu
    rows.append((layer_name(number, datatype), f"{number}/{datatype}", kind, area, difference.count(), moved_texts))

# MASK LIST
header = ("layer", "gds", "kind", "area_um2", "polygons", "texts")
lines = ["\t".join(header)]
for name, gds, kind, area, count, moved_texts in rows:
    lines.append(f"{name}\t{gds}\t{kind}\t{area:.4f}\t{count}\t{moved_texts}")
try:
    with open(out_file, "w") as handle:
        handle.write("\n".join(lines) + "\n")
except OSError as error:
    fail(f"cannot write {out_file}: {error}")

print(f"compared {reference_file} with {changed_file}")
for line in lines:
    print(line)
masks = sorted({row[0].split()[0] for row in rows if row[2] == "metal"}, key=lambda mask: (mask[0], int(mask[1:])))
base = [f"{row[0]} ({row[1]})" for row in rows if row[2] == "base"]
print(f"masks to remake: {' '.join(masks) if masks else 'none'}")
if base:
    print(f"FAIL mask_list: {len(base)} base layers differ: {', '.join(base)}")
    sys.exit(1)
print(f"PASS mask_list: {len(rows)} layers differ, all metal or via")
