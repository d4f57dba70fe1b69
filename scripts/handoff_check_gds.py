#!/usr/bin/env python3
"""Hand-off GDS read-back in KLayout."""

import argparse
import sys

# Run under $PYTHON_EXE, which has the klayout module.
import klayout.db as db

# Seal ring and fill layers
# The chip's fill step (flow/gsc/fill.py) draws fill on datatype 22 of each layer.
EDGE_SEAL = (39, 0)
FILL_DATATYPE = 22


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="the view's file name, as the line names it")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--seal-ring", action="store_true", help="the top cell must hold the seal ring")
    parser.add_argument("--fill", action="store_true", help="the top cell must hold fill")
    parser.add_argument("--tile", help="a cell that the top cell must hold copies of")
    parser.add_argument("--copies", type=int, default=0)
    args = parser.parse_args()

    def verdict(status, text):
        print(f"{status} {args.name}: {text}")
        sys.exit(0 if status == "PASS" else 1)

    # Read the layout
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        verdict("FAIL", f"KLayout cannot read it: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        verdict("FAIL", f"top cells {', '.join(tops) or 'none'}, not {args.top} alone")
    top = layout.cell(args.top)
    box = top.dbbox()
    text = f"KLayout read: top cell {args.top}, {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells"

    # Seal ring around every cell
    if args.seal_ring:
        layer = layout.find_layer(*EDGE_SEAL)
        shapes = 0 if layer is None else top.shapes(layer).size()
        if not shapes:
            verdict("FAIL", f"no seal ring (EdgeSeal {EDGE_SEAL[0]}/{EDGE_SEAL[1]}) in {args.top}")
        ring = db.Region(top.shapes(layer)).bbox()
        if not top.bbox().contains(ring.p1) or not top.bbox().contains(ring.p2):
            verdict("FAIL", f"the seal ring {ring} leaves the die {top.bbox()}")
        outside = [inst for inst in top.each_inst() if not ring.contains(inst.bbox().p1) or not ring.contains(inst.bbox().p2)]
        if outside:
            verdict("FAIL", f"{len(outside)} cells reach out of the seal ring {ring}, {outside[0].cell.name} first")
        text += f", seal ring of {shapes} shapes around every cell"

    # Fill in the top cell
    if args.fill:
        fill = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.datatype == FILL_DATATYPE:
                count = top.shapes(index).size()
                if count:
                    fill[info.layer] = count
        if not fill:
            verdict("FAIL", f"no fill (datatype {FILL_DATATYPE}) in {args.top}")
        text += f", {sum(fill.values())} fill shapes on {len(fill)} layers"

    # Count the tile's copies
    if args.tile:
        tile = layout.cell(args.tile)
        copies = 0 if tile is None else sum(1 for inst in top.each_inst() if inst.cell_index == tile.cell_index())
        if copies != args.copies:
            verdict("FAIL", f"{args.top} holds {copies} copies of {args.tile}, not {args.copies}")
        text += f", {copies} copies of {args.tile}"
    verdict("PASS", text)


if __name__ == "__main__":
    main()
