# DC current density of the supply grid
#
# Run it with openroad -python -exit, which provides the odb module.

import argparse
import collections
import csv
import glob
import os
import sys

BUCKET = 20000


def fail(text):
    print(f"ERROR current_density: {text}")
    sys.exit(1)


try:
    import odb
except ImportError:
    fail("the odb module is missing; run the script under openroad -python")


# Read each layer's DC limit from the technology LEF
def read_limits(path):
    if not os.path.isfile(path):
        fail(f"no technology LEF at {path}")
    limits = {}
    layer = None
    kind = None
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and layer is None:
            layer, kind = words[1], None
        elif words[0] == "END" and layer is not None and words[1:] == [layer]:
            layer = None
        elif layer is not None and words[0] == "TYPE":
            kind = words[1]
        elif layer is not None and words[0] == "DCCURRENTDENSITY":
            if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                fail(f"{path}:{number}: unparsed DCCURRENTDENSITY: {line.strip()}")
            if kind not in ("ROUTING", "CUT"):
                fail(f"{path}:{number}: DCCURRENTDENSITY on {layer} of type {kind}")
            limits[layer] = (kind, float(words[2]))
    if not limits:
        fail(f"{path} gives no DCCURRENTDENSITY")
    return limits


def buckets(xlo, ylo, xhi, yhi):
    for i in range(xlo // BUCKET, xhi // BUCKET + 1):
        for j in range(ylo // BUCKET, yhi // BUCKET + 1):
            yield i, j


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


# Collect a supply net's wires, vias and pins
class Grid:
    def __init__(self, block, net):
        self.wires = collections.defaultdict(list)
        self.vias = collections.defaultdict(list)
        self.via_metal = collections.defaultdict(list)
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    self.add_via(box)
                else:
                    self.add_wire(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    self.add_wire(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
        for iterm in net.getITerms():
            for layer, rect in iterm.getGeometries():
                self.add_wire(layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())

    def add_wire(self, layer, xlo, ylo, xhi, yhi):
        box = (xlo, ylo, xhi, yhi)
        for key in buckets(*box):
            self.wires[layer, key].append(box)

    def add_via(self, box):
        block_via = box.getBlockVia()
        if block_via:
            if block_via.hasParams():
                params = block_via.getViaParams()
                bottom, cut, top = params.getBottomLayer(), params.getCutLayer(), params.getTopLayer()
                cuts = params.getNumCutRows() * params.getNumCutCols()
            else:
                bottom, cut, top, cuts = self.via_layers(block_via.getBoxes())
        else:
            bottom, cut, top, cuts = self.via_layers(box.getTechVia().getBoxes())
        entry = ((box.xMin(), box.yMin(), box.xMax(), box.yMax()), cut.getName(), cuts)
        layers = frozenset((bottom.getName(), top.getName()))
        for key in buckets(*entry[0]):
            self.vias[layers, key].append(entry)
            for layer in layers:
                self.via_metal[layer, key].append(entry[0])

    @staticmethod
    def via_layers(boxes):
        cuts = [box for box in boxes if box.getTechLayer().getType() == "CUT"]
        metals = sorted({box.getTechLayer() for box in boxes if box.getTechLayer().getType() != "CUT"},
                        key=lambda layer: layer.getRoutingLevel())
        if not cuts or len(metals) != 2:
            fail("a via without one cut layer between two metals")
        return metals[0], cuts[0].getTechLayer(), metals[1], len(cuts)

    # Width across the flow
    # Take the widest shape that holds the whole segment. A segment that runs from one shape of
    # a cell's pin into the next takes the narrowest side of the shapes at its ends. A segment
    # that lies on no wire or pin lies inside a stack of vias, whose metal is only the vias'
    # own landing: it then takes the outline of the vias (run 9 left 1,084 of the chip's VDD
    # segments in the ring's via stacks unmatched).
    def width(self, layer, x0, y0, x1, y1):
        found = self.width_in(self.wires, layer, x0, y0, x1, y1)
        if found is None:
            found = self.width_in(self.via_metal, layer, x0, y0, x1, y1)
        return found

    @staticmethod
    def width_in(shapes, layer, x0, y0, x1, y1):
        whole = []
        ends = []
        for box in shapes.get((layer, (x0 // BUCKET, y0 // BUCKET)), []):
            if inside(box, x0, y0) and inside(box, x1, y1):
                if y0 == y1 and x0 != x1:
                    whole.append(box[3] - box[1])
                elif x0 == x1 and y0 != y1:
                    whole.append(box[2] - box[0])
                else:
                    whole.append(min(box[2] - box[0], box[3] - box[1]))
        if whole:
            return max(whole)
        for x, y in ((x0, y0), (x1, y1)):
            for box in shapes.get((layer, (x // BUCKET, y // BUCKET)), []):
                if inside(box, x, y):
                    ends.append(min(box[2] - box[0], box[3] - box[1]))
        return min(ends) if ends else None

    # Cut count of the via that joins two nodes
    # The solver puts a via's nodes on the nearest points of each layer's grid, which can lie
    # outside the via, so take the via nearest the middle of the two nodes, within a micron.
    def via(self, layers, x0, y0, x1, y1, reach):
        xlo, ylo = min(x0, x1) - reach, min(y0, y1) - reach
        xhi, yhi = max(x0, x1) + reach, max(y0, y1) + reach
        middle = ((x0 + x1) / 2, (y0 + y1) / 2)
        best = None
        for key in buckets(xlo, ylo, xhi, yhi):
            for box, cut, cuts in self.vias.get((layers, key), []):
                if box[2] < xlo or box[0] > xhi or box[3] < ylo or box[1] > yhi:
                    continue
                distance = abs((box[0] + box[2]) / 2 - middle[0]) + abs((box[1] + box[3]) / 2 - middle[1])
                if best is None or distance < best[0]:
                    best = (distance, cuts, cut)
        return best[1:] if best else None


def dbu(text, units):
    return int(round(float(text) * units))


def measure_net(level, grid, path, limits, units, results):
    net = os.path.basename(path).split(".")[0]
    worst = {}
    unmatched = 0
    rows = 0
    with open(path, newline="") as file:
        reader = csv.reader(file)
        header = next(reader, None)
        if header != ["Node0 Layer", "Node0 X location", "Node0 Y location",
                      "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]:
            fail(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            try:
                layer0, x0, y0, layer1, x1, y1, amperes = row
                x0, y0, x1, y1 = (dbu(value, units) for value in (x0, y0, x1, y1))
                milliamperes = abs(float(amperes)) * 1e3
            except ValueError:
                fail(f"{path}:{number}: unparsed row {row}")
            rows += 1

            # Density of a wire segment (mA/um) or of a via's cuts (mA a cut)
            if layer0 == layer1:
                layer = layer0
                width = grid.width(layer, x0, y0, x1, y1)
                if width is None or width <= 0:
                    unmatched += 1
                    continue
                density = milliamperes / (width / units)
                unit = "mA/um"
            else:
                found = grid.via(frozenset((layer0, layer1)), x0, y0, x1, y1, units)
                if found is None:
                    unmatched += 1
                    continue
                cuts, layer = found
                density = milliamperes / cuts
                unit = "mA a cut"
            if layer not in limits:
                fail(f"{path}:{number}: {layer} carries current but the LEF gives it no DCCURRENTDENSITY")
            ratio = density / limits[layer][1]
            entry = worst.setdefault(layer, {"ratio": -1.0, "over": 0, "count": 0})
            entry["count"] += 1
            if ratio > 1:
                entry["over"] += 1
            if ratio > entry["ratio"]:
                entry.update(ratio=ratio, density=density, unit=unit, place=(x0 / units, y0 / units))
    if not rows:
        fail(f"{path} has no segments")
    print(f"current_density: {level} {net}: {rows} segments and vias from {path}")
    if unmatched:
        result(results, "MISS", f"current/{level}/{net}/unmatched",
               f"{unmatched} segments or vias lie on no wire, pin or via of the net")
    for layer in sorted(worst, key=lambda name: list(limits).index(name)):
        entry = worst[layer]
        result(results, "MISS" if entry["over"] else "PASS", f"current/{level}/{net}/{layer}",
               f"worst {entry['density']:.4f} {entry['unit']} at ({entry['place'][0]:.2f}, "
               f"{entry['place'][1]:.2f}), {100 * entry['ratio']:.1f}% of {limits[layer][1]:g}; "
               f"{entry['over']} of {entry['count']} over")


def result(results, status, item, text):
    results.append(status)
    print(f"{status} {item}: {text}")


def main():
    parser = argparse.ArgumentParser(description="DC current density of signoff's ir currents")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--run", action="append", required=True, help="a level's signoff run folder")
    parser.add_argument("--limit-scale", type=float, default=1.0, help="share of the LEF's limits to allow")
    args = parser.parse_args()
    if not 0 < args.limit_scale <= 1:
        fail(f"--limit-scale {args.limit_scale:g} would loosen the LEF's limits")

    limits = {layer: (kind, value * args.limit_scale) for layer, (kind, value) in read_limits(args.tech_lef).items()}
    print("current_density: limits " + ", ".join(
        f"{layer} {value:g} {'mA/um' if kind == 'ROUTING' else 'mA a cut'}" for layer, (kind, value) in limits.items()))

    results = []
    for run in args.run:
        database = os.path.join(run, "layout", "final.odb")
        currents = sorted(glob.glob(os.path.join(run, "ir", "*.current.csv")))
        if not os.path.isfile(database):
            fail(f"no database at {database}")
        if not currents:
            fail(f"no ir/*.current.csv in {run}")
        db = odb.dbDatabase.create()
        odb.read_db(db, database)
        block = db.getChip().getBlock()
        level = block.getName()
        units = block.getDbUnitsPerMicron()
        print(f"current_density: {level} from {database}")
        for path in currents:
            name = os.path.basename(path).split(".")[0]
            net = block.findNet(name)
            if net is None or net.getSigType() not in ("POWER", "GROUND"):
                fail(f"{path} names {name}, which is no supply net of {level}")
            measure_net(level, Grid(block, net), path, limits, units, results)
        odb.dbDatabase.destroy(db)

    missed = results.count("MISS")
    print(f"current_density: {len(results) - missed} passed, {missed} missed")
    sys.exit(1 if missed or not results else 0)


main()
