# Chip stream

import hashlib
import os
import re
import sys

import klayout.db as db

top_name = os.environ["TOP"]
def_path = os.environ["DEF"]
gds_path = os.environ["GDS"]

# Load the kit's layer mapping
# The technology's LEF paths count from the DEF's folder, and a DEF read
# without its LEFs loses every via with no more than a warning. The LEFs and
# the map are therefore named here by their full paths.
technology = db.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.abspath(os.environ["KLAYOUT_MAP"])
config.read_lef_with_def = False
config.lef_files = [os.path.abspath(path) for path in os.environ["LEFS"].split()]

# Read the chip's DEF
layout = db.Layout()
layout.read(def_path, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"stream: {def_path} has no cell {top_name}")
die = top.dbbox()
print(f"stream: read {def_path}, die {die.width():.3f} x {die.height():.3f} um")

# Find the used vias without layout
# The tile's GDS holds VIA_ cells of the same names, so the vias are looked
# up before any GDS file is read.
used = set()
wiring = False
with open(def_path) as file:
    for line in file:
        words = line.split()
        if words[:1] in (["NETS"], ["SPECIALNETS"]):
            wiring = True
        elif words[:1] == ["END"]:
            wiring = False
        elif wiring:
            for match in re.finditer(r"\)\s+([A-Za-z_]\S*)", line):
                if match.group(1) not in ("NEW", "RECT", "MASK", "VIRTUAL"):
                    used.add(match.group(1))
missing = [name for name in sorted(used) if layout.cell(f"VIA_{name}") is None]
for name in missing:
    print(f"stream: via {name} has no layout, so its LEF was not read")

# Empty the LEF abstracts
abstracts = []
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        abstracts.append(cell.name)
waiting = set(abstracts)


# Fingerprint a cell's shapes and instances, the children's by their own
# fingerprints, so that two cells of one name can be compared across files
def fingerprint(source, index, known):
    if index in known:
        return known[index]
    cell = source.cell(index)
    shapes = {}
    for layer in source.layer_indexes():
        info = source.get_info(layer)
        for shape in cell.shapes(layer).each():
            text = f"text {shape.text}" if shape.is_text() else str(shape.polygon)
            shapes.setdefault((info.layer, info.datatype), []).append(text)
    digest = hashlib.sha1()
    for key in sorted(shapes):
        digest.update(f"layer {key[0]}/{key[1]}\n".encode())
        for text in sorted(shapes[key]):
            digest.update(text.encode())
    children = sorted(f"{fingerprint(source, inst.cell_index, known)} {inst.cplx_trans} {inst.a} {inst.b} {inst.na} {inst.nb}"
                      for inst in cell.each_inst())
    for text in children:
        digest.update(text.encode())
    known[index] = digest.hexdigest()
    return known[index]


# Copy each cell of a GDS file into the layout once
# A cell whose name is already taken is kept only when it is identical to
# the one in place. The kit's cells must be, and any other cell of a tile
# that differs is renamed with the tile's name in front.
kit_names = set()
layout_prints = {}


def merge(path, tile=False):
    source = db.Layout()
    source.read(path)
    if source.dbu != layout.dbu:
        sys.exit(f"stream: {path} has a database unit of {source.dbu} um, the DEF {layout.dbu} um")
    source_prints = {}
    mapped = {}
    renamed = []
    for index in source.each_cell_bottom_up():
        cell = source.cell(index)
        name = cell.name
        target = layout.cell(name)
        if target is not None and name in waiting:
            waiting.discard(name)
        elif target is not None:
            if fingerprint(layout, target.cell_index(), layout_prints) == fingerprint(source, index, source_prints):
                mapped[index] = target.cell_index()
                continue
            if not tile or name in kit_names:
                sys.exit(f"stream: {path} holds a cell {name} that differs from the one already read")
            prefix = source.top_cell().name
            name = f"{prefix}_{name}"
            if layout.cell(name) is not None:
                sys.exit(f"stream: {path} holds a cell {cell.name}, and {name} is taken")
            target = layout.create_cell(name)
            renamed.append(cell.name)
        else:
            target = layout.create_cell(name)
        for layer in source.layer_indexes():
            if not cell.shapes(layer).is_empty():
                target.shapes(layout.layer(source.get_info(layer))).insert(cell.shapes(layer))
        for inst in cell.each_inst():
            array = inst.cell_inst.dup()
            array.cell_index = mapped[inst.cell_index]
            target.insert(array)
        mapped[index] = target.cell_index()
        if not tile:
            kit_names.add(name)
    print(f"stream: read {path}")
    for name in renamed:
        print(f"stream: {path} holds a cell {name} unlike the chip's, kept as {source.top_cell().name}_{name}")


# Replace the abstracts with the kit's layouts, then with the tiles'
for path in os.environ["GDS_FILES"].split():
    merge(path)
for path in os.environ["BLOCK_GDS"].split():
    merge(path, tile=True)

# Stop on a placed cell without layout
errors = len(missing)
for name in abstracts:
    if layout.cell(name).is_empty():
        print(f"stream: cell {name} has no layout")
        errors += 1
if errors:
    sys.exit(f"stream: {errors} errors, {gds_path} not written")

# Keep the top cell's tree alone
final = db.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top_name)
final_top.copy_tree(top)
names = [cell.name for cell in final.each_cell()]
if len(names) != len(set(names)):
    sys.exit(f"stream: {len(names) - len(set(names))} cell names are defined twice")

# Add the seal ring as shapes of the top cell
ring = db.Layout()
ring.read(os.environ["SEALRING_GDS"])
ring_top = ring.top_cell()
boundary = ring.layer(39, 4)
if db.Region(ring_top.begin_shapes_rec(boundary)).bbox() != final_top.bbox():
    sys.exit(f"stream: the seal ring's boundary {db.Region(ring_top.begin_shapes_rec(boundary)).bbox()} is not the die")
ring_shapes = db.Region()
for layer in ring.layer_indexes():
    shapes = db.Region(ring_top.begin_shapes_rec(layer))
    final_top.shapes(final.layer(ring.get_info(layer))).insert(shapes)
    if layer != boundary:
        ring_shapes += shapes

# Check the ring's clearance to the cells along the die's edge
# Pad.d asks for 7.5 um between a pad and the seal ring, and Pad.dR
# recommends 25 um.
reach = 100000
inner = final_top.bbox().enlarged(-reach, -reach)
outlines = db.Region()
for inst in final_top.each_inst():
    if not inst.bbox().inside(inner):
        outlines.insert(inst.bbox())
ring_shapes.merge()
if ring_shapes.interacting(outlines).count():
    sys.exit("stream: the seal ring touches a cell")
gap = min((pair.distance() for pair in ring_shapes.separation_check(outlines, reach).each()), default=reach)
if gap < 7500:
    sys.exit(f"stream: the seal ring is {gap / 1000:.3f} um from a cell, below Pad.d (7.5 um)")
print(f"stream: the seal ring keeps {gap / 1000:.3f} um from the nearest cell")

final.write(gds_path)
print(f"stream: wrote {gds_path} with {len(abstracts)} kinds of cell, {len(used)} kinds of via and the seal ring")
