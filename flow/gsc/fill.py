# Chip fill

import fnmatch
import multiprocessing
import os
import sys
import time

import klayout.db as db

top_name = os.environ["TOP"]
source_path = os.environ["STREAM_GDS"]
gds_path = os.environ["GDS"]
threads = int(os.environ.get("THREADS", "4"))
keep_clear = os.environ["FILL_KEEP_CLEAR"].split()
started = time.time()

layout = db.Layout()
layout.read(source_path)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"fill: {source_path} has no cell {top_name}")
die = top.bbox()
print(f"fill: read {source_path}")


def um(value):
    return int(round(value / layout.dbu))


# Fill layers
# Activ and GatPoly fill are squares on a 5 um grid, GatPoly 0.2 um over
# Activ on each side (GFil.j), and stay out of every cell. Metal fill is the
# free area cut into a mesh. An entry names the layers to keep clear of, each
# with its distance, and the density aimed at in each window, where None fills
# all it can. Metal2 to Metal5 keep 1 um from drawn metal, over the rules'
# 0.42 um, because extraction does not see the fill.
def metal(number, pitch, gap, width, distance, transistor_distance):
    return {"layer": (number, 22), "mesh": (pitch, gap, width), "cells": "kit", "target": 0.45,
            "clear": [(number, 0, distance), (number, 2, distance), (number, 23, 0.0), (number, 24, distance),
                      (26, 0, transistor_distance), (160, 0, 0.0)]}


fills = {
    "Activ": {"layer": (1, 22), "grid": (5.0, (0.6, 0.6, 4.4, 4.4)), "cells": "all", "target": None,
              "clear": [(1, 0, 0.42), (1, 20, 0.42), (1, 23, 0.0), (5, 0, 1.1), (6, 0, 1.1), (31, 0, 1.0), (32, 0, 1.0),
                        (26, 0, 1.0), (46, 21, 1.5), (7, 21, 1.0), (28, 0, 1.0)]},
    "GatPoly": {"layer": (5, 22), "grid": (5.0, (0.4, 0.4, 4.6, 4.6)), "cells": "all", "target": None,
                "clear": [(1, 0, 1.1), (5, 0, 1.1), (5, 23, 0.0), (6, 0, 1.1), (14, 0, 1.1), (7, 21, 1.1), (28, 0, 1.1),
                          (31, 0, 1.1), (32, 0, 1.1), (26, 0, 1.1)]},
    "Metal1": metal(8, 5.0, 0.6, 1.0, 0.42, 1.0),
    "Metal2": metal(10, 5.0, 0.6, 1.0, 1.0, 1.0),
    "Metal3": metal(30, 5.0, 0.6, 1.0, 1.0, 1.0),
    "Metal4": metal(50, 5.0, 0.6, 1.0, 1.0, 1.0),
    "Metal5": metal(67, 5.0, 0.6, 1.0, 1.0, 1.0),
    "TopMetal1": metal(126, 13.0, 3.0, 5.0, 3.0, 4.9),
    "TopMetal2": metal(134, 13.0, 3.0, 5.0, 3.0, 4.9),
}

# Find the area inside the seal ring
# Keep 5 um inside the ring, since Seal.b holds Activ 4.9 um away from it.
edge_seal = layout.find_layer(39, 0)
ring = db.Region() if edge_seal is None else db.Region(top.begin_shapes_rec(edge_seal))
if ring.is_empty():
    sys.exit(f"fill: {source_path} has no seal ring (EdgeSeal, 39/0)")
inside = [part for part in (db.Region(die) - ring).each() if part.inside(die.center())]
if len(inside) != 1:
    sys.exit("fill: the seal ring does not enclose the die's centre")
fill_area = db.Region(inside[0]).sized(-um(5.0))

# Find the cells that fill keeps clear of
# Activ and GatPoly fill keep clear of every cell, and metal fill of the
# kit's SRAMs and pads on the layers that these draw.
kit_cells = set()
for cell in layout.each_cell():
    if any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in keep_clear):
        kit_cells.add(cell.cell_index())
print(f"fill: metal fill keeps clear of {len(kit_cells)} kinds of cell")


def outlines_near(fill, box):
    region = db.Region()
    for inst in top.each_touching_inst(box):
        if fill["cells"] == "all":
            region.insert(inst.bbox())
        elif inst.cell_index in kit_cells:
            layer = layout.find_layer(fill["layer"][0], 0)
            if layer is not None and not inst.cell.bbox_per_layer(layer).empty():
                region.insert(inst.bbox())
    return region


# Keep only pieces with right angles on the 5 nm grid
# Sizing a slanted edge of a pad cell leaves corners off the grid, and
# snapping them could break a spacing, so such pieces are dropped.
def on_grid(polygon):
    grid = um(0.005)
    points = list(polygon.each_point_hull())
    for hole in range(polygon.holes()):
        points += list(polygon.each_point_hole(hole))
    return polygon.is_rectilinear() and all(point.x % grid == 0 and point.y % grid == 0 for point in points)


def shapes_near(layer, datatype, box):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec_touching(index, box))


# Fill one window
# Grid squares and mesh pieces sit on one grid over the die, and each
# belongs to the window that holds its grid point, so neighbouring windows
# never crowd each other. Where a target is set, a share of the pieces is
# dropped, spread evenly by a low-discrepancy pattern, so that drawn and fill
# shapes together come to the target in the window.
def fill_window(window):
    result = {}
    for name, fill in fills.items():
        pitch = um(fill["grid"][0] if "grid" in fill else fill["mesh"][0])
        reach = pitch + um(max(distance for _, _, distance in fill["clear"])) + um(1.0)
        near = window.enlarged(reach, reach)
        free = (fill_area & db.Region(near)) - outlines_near(fill, near)
        edge = free.sized(um(max(distance for _, _, distance in fill["clear"])))

        # Take out the drawn shapes with their distances
        # Activ and GatPoly fill needs only the shapes at the cells' edges, and
        # sizing all of them would cost minutes.
        drawn = db.Region()
        for layer, datatype, distance in fill["clear"]:
            shapes = shapes_near(layer, datatype, near)
            if (layer, datatype) == (fill["layer"][0], 0):
                drawn = shapes.dup()
            shapes.merged_semantics = False
            if fill["cells"] == "all":
                shapes = shapes.interacting(edge)
                shapes.merged_semantics = False
            free -= shapes.sized(um(distance))
        first_x = -((die.left - window.left) // pitch)
        first_y = -((die.bottom - window.bottom) // pitch)
        points = [(column, row) for column in range(first_x, -((die.left - window.right) // pitch))
                  for row in range(first_y, -((die.bottom - window.top) // pitch))]
        pieces = []
        if "grid" in fill:
            left, bottom, right, top_edge = (um(value) for value in fill["grid"][1])
            candidates = db.Region()
            for column, row in points:
                x = die.left + column * pitch
                y = die.bottom + row * pitch
                candidates.insert(db.Box(x + left, y + bottom, x + right, y + top_edge))
            pieces = [polygon for polygon in candidates.inside(free).each()]
        else:
            gap = um(fill["mesh"][1])
            half_width = um(fill["mesh"][2]) // 2
            mesh = db.Region()
            for column, row in points:
                x = die.left + column * pitch
                y = die.bottom + row * pitch
                mesh.insert(db.Box(x, y, x + pitch - gap, y + pitch - gap))
            opened = (mesh & free).sized(-half_width).sized(half_width).merged()

            # Drop the pieces that the opening leaves too narrow or too close
            # A square opening still leaves diagonal necks and short gaps
            # that the kit's Euclidean width and space checks flag.
            narrow = opened.width_check(2 * half_width).edges() + opened.space_check(gap).edges()
            pieces = [polygon for polygon in opened.not_interacting(narrow).each() if on_grid(polygon)]
        share = 1.0
        filled = sum(polygon.area() for polygon in pieces)
        if fill["target"] is not None and filled:
            inner = db.Region(window) & fill_area
            drawn_area = (drawn & inner).area()
            share = min(1.0, max(0.0, (fill["target"] * inner.area() - drawn_area) / filled))
        kept = []
        for polygon in pieces:
            box = polygon.bbox()
            column = (box.left - die.left) // pitch
            row = (box.bottom - die.bottom) // pitch
            if (column * 0.7548776662 + row * 0.5698402910) % 1.0 < share:
                kept.append(polygon)
        result[name] = kept
    return result


# Split the die into windows and fill them in parallel
window_size = um(400.0)
windows = []
for x in range(die.left, die.right, window_size):
    for y in range(die.bottom, die.top, window_size):
        windows.append(db.Box(x, y, min(x + window_size, die.right), min(y + window_size, die.top)))
with multiprocessing.get_context("fork").Pool(threads) as pool:
    results = pool.map(fill_window, windows, chunksize=1)
print(f"fill: filled {len(windows)} windows in {time.time() - started:.0f} s")

# Add the fill to the top cell
for name, fill in fills.items():
    shapes = top.shapes(layout.layer(*fill["layer"]))
    area = 0
    for result in results:
        for polygon in result[name]:
            shapes.insert(polygon)
            area += polygon.area()
    print(f"fill: {name:9s} {shapes.size():7d} shapes, {100 * area / die.area():4.1f}% of the die")

layout.write(gds_path)
print(f"fill: wrote {gds_path} in {time.time() - started:.0f} s")
