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


# Pads around the die, counter-clockwise from the north end of the west side
def read_ring(path):
    if not os.path.isfile(path):
        fail(f"no database at {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    sides = {"west": [], "south": [], "east": [], "north": []}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() not in DIRECTIONS and master.getType() != "PAD_POWER":
            continue
        box = inst.getBBox()
        x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        gaps = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin(), "north": die.yMax() - y}
        sides[min(gaps, key=gaps.get)].append((x, y, inst))
    ring = sorted(sides["west"], key=lambda pad: -pad[1]) + sorted(sides["south"], key=lambda pad: pad[0]) \
        + sorted(sides["east"], key=lambda pad: pad[1]) + sorted(sides["north"], key=lambda pad: -pad[0])

    pins = []
    for _, _, inst in ring:
        master = inst.getMaster()
        if master.getType() == "PAD_POWER":
            if master.getName() not in SUPPLY_PADS:
                fail(f"{inst.getName()} is a supply pad of unknown type {master.getName()}")
            pins.append((inst.getName(), master.getName(), SUPPLY_PADS[master.getName()], "supply"))
            continue
        pad = inst.findITerm("pad")
        net = pad.getNet() if pad else None
        ports = [bterm.getName() for bterm in net.getBTerms()] if net else []
        if len(ports) != 1:
            fail(f"{inst.getName()} carries {len(ports)} ports on its pad pin")
        pins.append((inst.getName(), master.getName(), ports[0], DIRECTIONS[master.getType()]))
    return pins


def main():
    parser = argparse.ArgumentParser(description="compares the chip's pad ring with the pin table")
    parser.add_argument("--db", required=True, help="the chip's database")
    parser.add_argument("--table", required=True, help="the document that holds the pin table")
    parser.add_argument("--section", default="Pins")
    parser.add_argument("--pins", type=int, required=True, help="pins in the package")
    args = parser.parse_args()

    results = []

    def result(status, item, text):
        results.append(status)
        print(f"{status} {item}: {text}")

    # Read the ring
    ring = read_ring(args.db)
    print(f"pinout: {len(ring)} pads in {args.db}")
    for number, (inst, master, name, direction) in enumerate(ring, 1):
        print(f"pinout: pin {number:2d} {name:12s} {direction:6s} {inst} ({master})")
    result("PASS" if len(ring) == args.pins else "MISS", "pads", f"{len(ring)} pads for {args.pins} pins")
    supplies = {}
    for _, master, name, direction in ring:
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
    for _, _, name, direction in ring:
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

    missed = results.count("MISS")
    print(f"pinout: {len(results) - missed} passed, {missed} missed")
    sys.exit(1 if missed else 0)


main()
