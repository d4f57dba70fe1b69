# Pad ring against the interface specification's pin table
#
# Run it with openroad -python -exit, which provides the odb module.

import argparse
import os
import re
import sys


def fail(text):
    print(f"ERROR pinout: {text}")
    sys.exit(1)


try:
    import odb
except ImportError:
    fail("the odb module is missing; run the script under openroad -python")

SUPPLY_PADS = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}
DIRECTIONS = {"PAD_INPUT": "in", "PAD_OUTPUT": "out", "PAD_INOUT": "inout"}
NUMBER_COLUMNS = ("Number", "Numbers", "Pin number", "Pin numbers")
SIDES = ("west", "south", "east", "north")
PAD_LIST_COLUMNS = ("Pin", "Side", "Name", "Pad cell", "Direction", "Domain", "Bond pad x (um)", "Bond pad y (um)")
PAD_LIST_FORMATS = (r"\d+", "|".join(SIDES), r"``[A-Za-z_][A-Za-z0-9_]*(?:\[\d+\])?``", r"sg13g2_\w+",
                    r"in|out|inout|supply", r"\w+/\w+", r"-?\d+(?:\.\d+)?", r"-?\d+(?:\.\d+)?")
# Half the pad list's 0.1 um step
BOND_TOLERANCE_UM = 0.05


# Rows of the first list-table under the section heading
def read_table(path, section):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail(f"can't read {path}: {error}")
    start = None
    for index in range(len(lines) - 1):
        if lines[index].strip() == section and re.fullmatch(r"-{3,}", lines[index + 1].strip()):
            start = index + 2
            break
    if start is None:
        fail(f"{path} has no section {section}")
    index = start
    while index < len(lines) and not lines[index].startswith(".. list-table::"):
        if re.fullmatch(r"[-=~]{3,}", lines[index].strip()) and index > start:
            fail(f"the section {section} of {path} has no list-table")
        index += 1
    if index == len(lines):
        fail(f"the section {section} of {path} has no list-table")

    # A row starts with "* -", each further cell with "-" under the "-" of the row, and deeper
    # lines continue the cell above them
    rows = []
    indent = None
    for number, line in enumerate(lines[index + 1:], index + 2):
        if not line.strip() or line.strip().startswith(":"):
            continue
        if not line.startswith(" "):
            break
        row = re.match(r"^( *)\* -(?: (.*))?$", line)
        if row and (indent is None or len(row.group(1)) == indent):
            indent = len(row.group(1))
            rows.append([(row.group(2) or "").strip()])
        elif rows and re.match(r"^ {%d}-(?: |$)" % (indent + 2), line):
            rows[-1].append(line[indent + 3:].strip())
        elif rows and line.startswith(" " * (indent + 4)):
            rows[-1][-1] = (rows[-1][-1] + " " + line.strip()).strip()
        else:
            fail(f"{path}:{number}: unparsed table line: {line.strip()}")
    if len(rows) < 2:
        fail(f"the pin table in {path} has no rows")
    header = rows[0]
    for row in rows[1:]:
        if len(row) != len(header):
            fail(f"the pin table row {row} has {len(row)} cells for {len(header)} columns")
    return [dict(zip(header, row)) for row in rows[1:]], header


# Pin names of one row, a bus written high to low as several
def expand(cell):
    found = re.fullmatch(r"``([A-Za-z_][A-Za-z0-9_]*)(?:\[(\d+):(\d+)\])?``", cell)
    if not found:
        fail(f"unparsed pin name {cell!r}")
    name, high, low = found.groups()
    if high is None:
        return [name]
    step = -1 if int(high) >= int(low) else 1
    return [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]


def numbers(cell):
    result = []
    for part in re.split(r",\s*", cell.strip()):
        found = re.fullmatch(r"(\d+)(?:-(\d+))?", part)
        if not found:
            fail(f"unparsed pin numbers {cell!r}")
        first, last = int(found.group(1)), int(found.group(2) or found.group(1))
        result += list(range(first, last + 1)) if last >= first else list(range(first, last - 1, -1))
    return result


# Pad cells that the text of the pin section names for inputs and outputs
def read_pad_cells(path, section):
    lines = open(path).read().split("\n")
    start = next((index + 2 for index in range(len(lines) - 1) if lines[index].strip() == section
                  and re.fullmatch(r"-{3,}", lines[index + 1].strip())), None)
    if start is None:
        fail(f"{path} has no section {section}")
    text = []
    for line in lines[start:]:
        if line.startswith(".. list-table::") or re.fullmatch(r"[-=~]{3,}", line.strip()):
            break
        text.append(line.strip())
    cells = {}
    for kind, cell in re.findall(r"\b(inputs|outputs)\b(?:\s+use)?(?:\s+the kit's)?\s+``(sg13g2_\w+)``",
                                 " ".join(text), re.IGNORECASE):
        cells["in" if kind.lower() == "inputs" else "out"] = cell
    for direction in ("in", "out"):
        if direction not in cells:
            fail(f"the section {section} of {path} names no pad cell for the {direction} pins")
    return cells


# Rows of the pad list's table, read through the file's includes
def read_pad_list(path):
    def lines_of(name, depth=0):
        try:
            text = open(name).read().split("\n")
        except OSError as error:
            fail(f"can't read {name}: {error}")
        for number, line in enumerate(text, 1):
            include = re.fullmatch(r"\.\. include:: (\S+)\s*", line)
            if include and depth < 2:
                yield from lines_of(os.path.join(os.path.dirname(name), include.group(1)), depth + 1)
            else:
                yield name, number, line

    lines = list(lines_of(path))
    for name, number, line in lines:
        if number == 1 and line.startswith(".. Generated by"):
            print(f"pinout: pad list {name}: {line[3:].strip()}")
    borders = [index for index, (_, _, line) in enumerate(lines) if re.fullmatch(r"=+( +=+)+\s*", line)]
    tables = [index for index in borders
              if index + 2 < len(lines) and lines[index + 2][2].strip() == lines[index][2].strip()
              and [cell.strip() for cell in re.split(r"\s{2,}", lines[index + 1][2].strip())] == list(PAD_LIST_COLUMNS)]
    if len(tables) != 1:
        fail(f"{path} holds {len(tables)} tables with the pad list's columns, not 1")
    first = tables[0]
    last = next((index for index in borders if index > first + 2), None)
    if last is None:
        fail(f"the pad list's table in {path} has no closing border")
    spans = [(found.start(), found.end()) for found in re.finditer(r"=+", lines[first][2])]

    rows = []
    for name, number, line in lines[first + 3:last]:
        if not line.strip():
            continue
        ends = [start for start, _ in spans[1:]] + [None]
        cells = [line[start:end].strip() for (start, _), end in zip(spans, ends)]
        spills = [line[stop:ends[column]] for column, (_, stop) in enumerate(spans[:-1])]
        if any(spill.strip() for spill in spills) or \
                not all(re.fullmatch(pattern, cell) for pattern, cell in zip(PAD_LIST_FORMATS, cells)):
            fail(f"{name}:{number}: unparsed pad-list row: {line.strip()}")
        pin, side, pin_name, cell, direction, domain, x, y = cells
        rows.append((int(pin), side, pin_name.strip("`"), cell, direction, domain, float(x), float(y)))
    return rows


# Pads around the die, counter-clockwise from the north end of the west side, each with its side, its supply pair
# and the bond pad outside it
def read_ring(path):
    if not os.path.isfile(path):
        fail(f"no database at {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    sides = {"west": [], "south": [], "east": [], "north": []}
    bonds = []
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        if master.getType() == "COVER" and master.getName().startswith("bondpad"):
            bonds.append((x, y, inst))
        if master.getType() not in DIRECTIONS and master.getType() != "PAD_POWER":
            continue
        gaps = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin(), "north": die.yMax() - y}
        sides[min(gaps, key=gaps.get)].append((x, y, inst))
    ring = [(pad, "west") for pad in sorted(sides["west"], key=lambda pad: -pad[1])] \
        + [(pad, "south") for pad in sorted(sides["south"], key=lambda pad: pad[0])] \
        + [(pad, "east") for pad in sorted(sides["east"], key=lambda pad: pad[1])] \
        + [(pad, "north") for pad in sorted(sides["north"], key=lambda pad: -pad[0])]

    def net_of(inst, pin):
        iterm = inst.findITerm(pin)
        return iterm.getNet().getName() if iterm and iterm.getNet() else None

    # The bond pad of a pad lies between the pad cell and the die edge, within the cell's span along the side
    def bond_of(inst, side):
        box = inst.getBBox()
        outside = {"west": lambda x, y: x < box.xMin() and box.yMin() <= y <= box.yMax(),
                   "east": lambda x, y: x > box.xMax() and box.yMin() <= y <= box.yMax(),
                   "south": lambda x, y: y < box.yMin() and box.xMin() <= x <= box.xMax(),
                   "north": lambda x, y: y > box.yMax() and box.xMin() <= x <= box.xMax()}[side]
        found = [(abs(x - (box.xMin() + box.xMax()) / 2) + abs(y - (box.yMin() + box.yMax()) / 2), x, y, bond)
                 for x, y, bond in bonds if outside(x, y)]
        if not found:
            return None
        _, x, y, bond = min(found, key=lambda item: item[0])
        return x / dbu, y / dbu, net_of(bond, "pad")

    pins = []
    for (_, _, inst), side in ring:
        master = inst.getMaster()
        core = f"{net_of(inst, 'vdd')}/{net_of(inst, 'vss')}"
        pad_ring = f"{net_of(inst, 'iovdd')}/{net_of(inst, 'iovss')}"
        if master.getType() == "PAD_POWER":
            if master.getName() not in SUPPLY_PADS:
                fail(f"{inst.getName()} is a supply pad of unknown type {master.getName()}")
            name = SUPPLY_PADS[master.getName()]
            domain = pad_ring if name in pad_ring.split("/") else core
            pins.append((inst.getName(), master.getName(), name, "supply", side, bond_of(inst, side), domain))
            continue
        pad = inst.findITerm("pad")
        net = pad.getNet() if pad else None
        ports = [bterm.getName() for bterm in net.getBTerms()] if net else []
        if len(ports) != 1:
            fail(f"{inst.getName()} carries {len(ports)} ports on its pad pin")
        pins.append((inst.getName(), master.getName(), ports[0], DIRECTIONS[master.getType()], side,
                     bond_of(inst, side), pad_ring))
    return pins


def main():
    parser = argparse.ArgumentParser(description="compares the chip's pad ring with the pin table")
    parser.add_argument("--db", required=True, help="the chip's database")
    parser.add_argument("--table", required=True, help="the document that holds the pin table")
    parser.add_argument("--section", default="Pins")
    parser.add_argument("--pins", type=int, required=True, help="pins in the package")
    parser.add_argument("--pad-list", help="the pad list to compare with the table and the ring")
    args = parser.parse_args()

    results = []

    def result(status, item, text):
        results.append(status)
        print(f"{status} {item}: {text}")

    # Read the ring
    ring = read_ring(args.db)
    print(f"pinout: {len(ring)} pads in {args.db}")
    for number, (inst, master, name, direction, *_) in enumerate(ring, 1):
        print(f"pinout: pin {number:2d} {name:12s} {direction:6s} {inst} ({master})")
    result("PASS" if len(ring) == args.pins else "MISS", "pads", f"{len(ring)} pads for {args.pins} pins")
    supplies = {}
    for _, master, name, direction, *_ in ring:
        if direction == "supply":
            supplies[name] = supplies.get(name, 0) + 1
    print("pinout: supply pads " + ", ".join(f"{count} {name}" for name, count in sorted(supplies.items())))

    # Read the table
    rows, header = read_table(args.table, args.section)
    for column in ("Pin", "Direction"):
        if column not in header:
            fail(f"the pin table has no {column} column")
    number_column = next((column for column in header if column in NUMBER_COLUMNS), None)
    table = {}
    numbered = {}
    for row in rows:
        names = expand(row["Pin"])
        direction = row["Direction"].strip()
        if direction in ("power", "ground", "supply"):
            direction = "supply"
        elif direction not in DIRECTIONS.values():
            fail(f"unparsed direction {direction!r} of {row['Pin']}")
        given = numbers(row[number_column]) if number_column and row[number_column].strip() else []
        if direction == "supply":
            table[names[0]] = (direction, len(given))
            for number in given:
                numbered.setdefault(number, []).append(names[0])
            continue
        if given and len(given) != len(names):
            fail(f"{row['Pin']} gives {len(given)} numbers for {len(names)} pins")
        for index, name in enumerate(names):
            if name in table:
                fail(f"the pin table lists {name} twice")
            table[name] = (direction, 1)
            if given:
                numbered.setdefault(given[index], []).append(name)
    print(f"pinout: {len(table)} pin names in the table of {args.table}")

    # Compare each signal with the pad that carries it
    carried = {}
    for _, _, name, direction, *_ in ring:
        if direction != "supply":
            carried.setdefault(name, []).append(direction)
    for name, (direction, _) in table.items():
        if direction == "supply":
            continue
        pads = carried.get(name, [])
        if len(pads) != 1:
            result("MISS", f"port/{name}", f"carried by {len(pads)} pads")
        elif pads[0] != direction:
            result("MISS", f"port/{name}", f"on an {pads[0]} pad, but the table says {direction}")
        else:
            result("PASS", f"port/{name}", f"on one {direction} pad")
    for name in sorted(carried):
        if name not in table:
            result("MISS", f"port/{name}", "carried by a pad, but not in the table")

    # Compare the supplies by pad type
    for name, count in sorted(supplies.items()):
        if name not in table:
            result("MISS", f"supply/{name}", f"{count} pads, but the table lists no {name} pin")
        elif table[name][1] != count:
            result("MISS", f"supply/{name}", f"{count} pads, but the table numbers {table[name][1]}")
        else:
            result("PASS", f"supply/{name}", f"{count} pads")

    # Compare the order, pin by pin
    missing = [number for number in range(1, args.pins + 1) if number not in numbered]
    if missing:
        result("MISS", "numbers", f"the table gives no number for {len(missing)} of {args.pins} pins "
                                  f"({len(numbered)} numbered), so the order can't be compared")
    for number in sorted(numbered):
        names = numbered[number]
        if number < 1 or number > args.pins or len(names) != 1:
            result("MISS", f"order/pin {number}", f"the table gives it to {', '.join(names)}")
            continue
        if number > len(ring):
            result("MISS", f"order/pin {number}", f"the table has {names[0]}, the ring has no such pin")
            continue
        found = ring[number - 1][2]
        result("PASS" if found == names[0] else "MISS", f"order/pin {number}",
               f"the table has {names[0]}, the ring {found}")

    # Compare each pad-list row with the table and the ring
    if args.pad_list:
        if args.pins % len(SIDES):
            fail(f"{args.pins} pins do not fill {len(SIDES)} equal sides")
        cells = read_pad_cells(args.table, args.section)
        rows = read_pad_list(args.pad_list)
        print(f"pinout: {len(rows)} rows in the pad list {args.pad_list}")
        row_numbers = [row[0] for row in rows]
        twice = sorted({number for number in row_numbers if row_numbers.count(number) > 1})
        absent = [number for number in range(1, args.pins + 1) if number not in row_numbers]
        extra = sorted(number for number in set(row_numbers) if not 1 <= number <= args.pins)
        if twice or absent or extra:
            result("MISS", "padlist/rows", f"{len(rows)} rows; listed twice {twice or 'none'}, "
                                           f"missing {absent or 'none'}, outside 1 to {args.pins} {extra or 'none'}")
        else:
            result("PASS", "padlist/rows", f"{len(rows)} rows, pins 1 to {args.pins} once each")
        for number, side, name, cell, direction, domain, x, y in rows:
            listed = {"name": name, "side": side, "pad cell": cell, "direction": direction, "domain": domain}
            expected = {field: {} for field in listed}
            notes = []

            # Against the interface specification
            source = "the interface specification"
            names = numbered.get(number, [])
            if len(names) != 1:
                notes.append(f"{source} gives pin {number} to {', '.join(names) or 'no pin'}")
            else:
                expected["name"][source] = names[0]
                if names[0] == name:
                    expected["direction"][source] = table[name][0]
                    if table[name][0] in cells:
                        expected["pad cell"][source] = cells[table[name][0]]
            if 1 <= number <= args.pins:
                expected["side"][source] = SIDES[(number - 1) // (args.pins // len(SIDES))]

            # Against the database
            source = "the database"
            if not 1 <= number <= len(ring):
                notes.append(f"{source} has no pin {number}")
            else:
                _, ring_cell, ring_name, ring_direction, ring_side, bond, ring_domain = ring[number - 1]
                for field, value in (("name", ring_name), ("side", ring_side), ("pad cell", ring_cell),
                                     ("direction", ring_direction), ("domain", ring_domain)):
                    expected[field][source] = value
                if bond is None:
                    notes.append(f"{source} has no bond pad outside the pad")
                else:
                    if max(abs(x - bond[0]), abs(y - bond[1])) > BOND_TOLERANCE_UM:
                        notes.append(f"bond pad at ({x:.1f}, {y:.1f}), {source} ({bond[0]:.1f}, {bond[1]:.1f})")
                    if bond[2] != ring_name:
                        notes.append(f"{source}'s bond pad is on {bond[2]}, not {ring_name}")

            # Name each field that differs, with the sources that disagree
            differences = []
            for field, value in listed.items():
                others = {}
                for source, other in expected[field].items():
                    if other != value:
                        others.setdefault(other, []).append(source)
                if others:
                    differences.append(f"{field} {value}, " + ", ".join(
                        f"{' and '.join(sources)} {other}" for other, sources in others.items()))
            differences += notes
            if differences:
                result("MISS", f"padlist/pin {number}", ", ".join(differences))
            else:
                result("PASS", f"padlist/pin {number}", f"{name} {direction} {side} {cell} {domain} at ({x:.1f}, {y:.1f}) "
                                                        "as in the interface specification and the database")

    missed = results.count("MISS")
    print(f"pinout: {len(results) - missed} passed, {missed} missed")
    sys.exit(1 if missed else 0)


main()
