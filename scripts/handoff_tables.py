#!/usr/bin/env python3
# Hand-off guide tables from a hand-off build

import argparse
import hashlib
import json
import os
import re
import sys
import textwrap

PROBLEMS = []
MISSING = set()

TIME = re.compile(r"^handoff-time: (\S+) (\d+) s, (\d+) threads, load (\d+\.\d+)(?:, (\d+) of (\d+) views written)?$")
VIEWS_DONE = re.compile(r"^handoff-views: done in (\d+) s$")
LIBERTY_DONE = re.compile(r"^handoff-liberty: wrote (\S+) in (\d+) s$")
LIBERTY_DROPPED = re.compile(r"^handoff-liberty: left out (\d+) tables of transitions that no path makes$")
LIBERTY_TABLE = re.compile(r"^handoff-liberty: (\S+) from (\S+) (rise|fall): no path makes a (rise|fall), left out (\S+)$")
VERDICT = re.compile(r"^(PASS|FAIL) (\S+): (.*)$")
SUMMARY = re.compile(r"^handoff-check: (\S+): (\d+) passed, (\d+) failed$")
SDC_LINE = re.compile(r"^OpenSTA read_sdc on \S+ with its parasitics at (\S+): no warnings, clocks [^;]+; "
                      r"setup WNS (-?\d+\.\d+) ns, hold WNS (-?\d+\.\d+) ns$")
TREE_DIRTY = re.compile(r"^dirty: (\d+) paths differ from the commit \((.*)\)$")
COMPARE_HEADER = re.compile(r"^handoff-compare: worst slack \(ns\) at (\S+), flat chip against its timing model; "
                            r"model - flat > 0 is optimistic$")
COMPARE_COLUMNS = re.compile(r"^port\s+check\s+bits\s+flat\s+model\s+model - flat$")
COMPARE_ROW = re.compile(r"^(\S+)\s+(setup|hold)\s+(\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+"
                         r"([+-]\d+\.\d+(?: to [+-]\d+\.\d+)?)(?:, (\d+) bits timed on one side only)?$")
COMPARE_NONE = re.compile(r"^(\S+)\s+(setup|hold)\s+(\d+)\s+-\s+-\s+(timed on one side only|untimed on both sides)$")
C_UNIT = re.compile(rb"^\*C_UNIT (\S+) (\S+)$")

# Ports of the comparison, by the clock or bound that times them
INTERFACES = [
    ("``ev_clk``", ("ev_d", "ev_valid", "ev_frame")),
    ("``res_clk``", ("res_d", "res_valid")),
    ("``chg_clk``", ("chg_code", "chg_dir", "chg_strobe")),
    ("max delay", ("rst_n", "drop_sync", "stream_rdy", "fault")),
]

# Read-back lines shown in the guide, by view
SHOWN = ("gsc.gds", "gsc.lef", "gsc.v", "gsc_{slow}.lib", "gsc_{slow}.spef", "gsc_func.sdc")


def miss(what, detail):
    PROBLEMS.append(f"MISS handoff/{what}: {detail}")


def read_lines(path, what):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        if what not in MISSING:
            miss(what, f"missing ({error.strerror}: {path})")
        MISSING.add(what)
        return None


def duration(seconds):
    if seconds == 0:
        return "under 1 s"
    return f"{seconds // 60} min {seconds % 60} s" if seconds >= 60 else f"{seconds} s"


def size(count):
    return f"{count / 1e6:.1f} MB" if count >= 1e6 else f"{count / 1e3:.1f} kB"


def spread(texts):
    ordered = sorted(set(texts), key=lambda text: float(text.split()[0]))
    return ordered[0] if len(ordered) == 1 else f"{ordered[0]} to {ordered[-1]}"


def english_list(items):
    return items[0] if len(items) == 1 else f"{', '.join(items[:-1])} and {items[-1]}"


# Manifest
def read_manifest(folder):
    lines = read_lines(os.path.join(folder, "MANIFEST.tsv"), "MANIFEST.tsv")
    if lines is None:
        return None
    header = {}
    rows = {}
    columns = None
    for line in lines:
        if line.startswith("# ") and "\t" in line:
            key, value = line[2:].split("\t", 1)
            header[key] = value
        elif line.startswith("#"):
            continue
        elif columns is None:
            columns = line.split("\t")
        else:
            fields = line.split("\t")
            if columns is None or len(fields) != len(columns) or not fields[1].isdigit():
                miss("MANIFEST.tsv", f"unparsed row: {line}")
                continue
            rows[fields[0]] = int(fields[1])
    for key in ("commit", "tree"):
        if key not in header:
            miss("MANIFEST.tsv", f"no '# {key}' line")
    if columns is None or columns[:2] != ["file", "bytes"]:
        miss("MANIFEST.tsv", "no column line starting with file and bytes")
    for name, count in rows.items():
        if count == 0:
            miss("MANIFEST.tsv", f"{name} has 0 bytes")
    return header, rows


# Step times
def read_times(work, name, wanted):
    path = os.path.join(work, "times", f"{name}.time")
    lines = read_lines(path, f"times/{name}.time")
    if lines is None:
        return None
    records = {}
    for line in lines:
        match = TIME.match(line)
        if not match:
            miss(f"times/{name}.time", f"unparsed line: {line}")
            continue
        step, seconds, threads, load, written, total = match.groups()
        records[step] = {"seconds": int(seconds), "threads": int(threads), "load": load,
                         "written": None if written is None else (int(written), int(total))}
    for step in wanted:
        if step not in records:
            miss(f"times/{name}.time", f"no time for {step}")
    if "handoff" in records and records["handoff"]["written"] is None:
        miss(f"times/{name}.time", "the time of make handoff gives no count of views written")
    return records


def read_step_log(work, name, pattern):
    lines = read_lines(os.path.join(work, "logs", f"{name}.log"), f"logs/{name}.log")
    if lines is None:
        return None
    found = [match for match in map(pattern.match, lines) if match]
    if len(found) != 1:
        miss(f"logs/{name}.log", f"{len(found)} lines match '{pattern.pattern}', not 1")
        return None
    return found[0]


# Dropped transition tables of the chip model
def read_dropped(work, corner):
    name = f"logs/gsc_lib_{corner}.log"
    lines = read_lines(os.path.join(work, "logs", f"gsc_lib_{corner}.log"), name)
    if lines is None:
        return None
    totals = [int(match.group(1)) for match in map(LIBERTY_DROPPED.match, lines) if match]
    pins = [match.group(1) for match in map(LIBERTY_TABLE.match, lines) if match]
    if len(totals) != 1:
        miss(name, f"{len(totals)} lines give the number of tables left out, not 1")
        return None
    if totals[0] != len(pins):
        miss(name, f"{totals[0]} tables left out, but {len(pins)} lines name one")
        return None
    return totals[0], sorted(set(pins))


# Read-back
def read_readback(work, folder, expected):
    name = "logs/readback.log"
    lines = read_lines(os.path.join(work, "logs", "readback.log"), name)
    if lines is None:
        return None
    verdicts = {}
    summary = None
    for line in lines:
        match = VERDICT.match(line)
        if match:
            verdicts[match.group(2)] = line
            if match.group(1) == "FAIL":
                miss(name, f"the read-back failed: {line}")
            continue
        match = SUMMARY.match(line)
        if match:
            summary = match
            continue
        miss(name, f"unparsed line: {line}")
    if summary is None:
        miss(name, "no handoff-check summary line")
        return None
    if os.path.normpath(summary.group(1)) != os.path.normpath(folder):
        miss(name, f"the read-back was of {summary.group(1)}, not of {folder}")
    for view in expected:
        if view not in verdicts:
            miss(name, f"no verdict for {view}")
    for view in verdicts:
        if view not in expected:
            miss(name, f"{view} is read back but is no view of the manifest")
    if int(summary.group(2)) + int(summary.group(3)) != len(verdicts):
        miss(name, f"the summary counts {summary.group(2)} passed and {summary.group(3)} failed, "
                   f"but the log holds {len(verdicts)} verdicts")
    return verdicts, summary


# Sign-off figures
def read_signoff(folder, level):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            return json.load(handle)["figures"]
    except (OSError, ValueError, KeyError) as error:
        miss(f"signoff/{level}", f"no figures in {path} ({error})")
        return None


def same_file(first, second, what):
    digests = []
    for path in (first, second):
        try:
            with open(path, "rb") as handle:
                digests.append(hashlib.sha256(handle.read()).hexdigest())
        except OSError as error:
            miss(what, f"missing ({error.strerror}: {path})")
            return None
    return digests[0] == digests[1]


# Parasitic units
# The corners' files of a level must differ only in the *C_UNIT line.
def read_units(folder, level, corners):
    units = {}
    bodies = {}
    for corner, cells in corners:
        path = os.path.join(folder, f"{level}_{cells}.spef")
        try:
            with open(path, "rb") as handle:
                lines = handle.read().split(b"\n")
        except OSError as error:
            miss(f"{level}_{cells}.spef", f"missing ({error.strerror}: {path})")
            continue
        found = [(index, match) for index, match in ((index, C_UNIT.match(line))
                                                     for index, line in enumerate(lines[:50])) if match]
        if len(found) != 1:
            miss(f"{level}_{cells}.spef", f"{len(found)} *C_UNIT lines in the header, not 1")
            continue
        index, match = found[0]
        units[corner] = f"{match.group(1).decode()} {match.group(2).decode().replace('PF', 'pF')}"
        del lines[index]
        bodies[corner] = hashlib.sha256(b"\n".join(lines)).hexdigest()
    if len(set(bodies.values())) > 1:
        miss(f"{level} SPEF", "the corners' files differ in more than *C_UNIT")
    return units


# Model against flat chip
def read_compare(work, cells, variant):
    name = f"compare/{cells}_{variant}.txt"
    lines = read_lines(os.path.join(work, "compare", f"{cells}_{variant}.txt"), name)
    if lines is None:
        return None
    if len(lines) < 3:
        miss(name, "no rows")
        return None
    header = COMPARE_HEADER.match(lines[0])
    if not header or header.group(1) != cells:
        miss(name, f"the first line is not the comparison at {cells}: {lines[0]}")
    if not COMPARE_COLUMNS.match(lines[1]):
        miss(name, f"unparsed column line: {lines[1]}")
    rows = {}
    for line in lines[2:]:
        match = COMPARE_ROW.match(line)
        if match:
            port, check, bits, flat, model, difference, one_sided = match.groups()
            rows[(port, check)] = {"flat": flat, "model": model, "difference": difference,
                                   "one_sided": one_sided}
            continue
        match = COMPARE_NONE.match(line)
        if match:
            port, check, bits, state = match.groups()
            rows[(port, check)] = {"state": state}
            continue
        miss(name, f"unparsed line: {line}")
    return rows


def compare_table(run, cells, derated, plain):
    timed_ports = [port for _, ports in INTERFACES for port in ports]
    if set(derated) != set(plain):
        miss(f"compare/{cells}", "the runs with and without derates time different ports")
        return None
    for port, check in derated:
        if derated[(port, check)].get("state") != "untimed on both sides" and port not in timed_ports:
            miss(f"compare/{cells}", f"{port} {check} is timed but is in no interface of the table")
    for port in timed_ports:
        if not any((port, check) in derated for check in ("setup", "hold")):
            miss(f"compare/{cells}", f"no row for {port}")

    lines = [
        f".. list-table:: Model against flat chip at {cells}, {run} (worst slack, ns)",
        "   :header-rows: 1",
        "",
        "   * - Port",
        "     - Timed by",
        "     - Check",
        "     - Flat",
        "     - Model",
        "     - Model - flat",
        "     - Model - flat, no derates",
    ]
    untimed = {}
    for clock, ports in INTERFACES:
        for port in ports:
            for check in ("setup", "hold"):
                row = derated.get((port, check))
                if row is None:
                    continue
                if row.get("state") == "untimed on both sides":
                    untimed.setdefault(port, []).append(check)
                    continue
                lines += [f"   * - ``{port}``", f"     - {clock}", f"     - {check}"]
                if "state" in row:
                    lines += ["     - not compared", "     - not compared", f"     - {row['state']}",
                              f"     - {plain[(port, check)].get('state', plain[(port, check)].get('difference'))}"]
                    continue
                other = plain[(port, check)]
                if "state" in other:
                    miss(f"compare/{cells}", f"{port} {check} is compared with derates but not without")
                    continue
                note = f", {row['one_sided']} bits timed on one side only" if row["one_sided"] else ""
                lines += [f"     - {row['flat']}", f"     - {row['model']}", f"     - {row['difference']}{note}",
                          f"     - {other['difference']}"]
    for port in sorted({port for port, _ in derated} - set(timed_ports)):
        for check in ("setup", "hold"):
            if derated.get((port, check), {}).get("state") == "untimed on both sides":
                untimed.setdefault(port, []).append(check)
    lines.append("")
    if untimed:
        items = [f"``{port}`` ({' and '.join(checks)})" for port, checks in untimed.items()]
        lines += [*textwrap.wrap(f"Not timed on either side at {cells}: {english_list(items)}.", 100), ""]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off guide's tables from a hand-off build")
    parser.add_argument("--handoff", required=True, help="hand-off folder")
    parser.add_argument("--work", required=True, help="hand-off work folder, with times, logs and compare")
    parser.add_argument("--folder-name", required=True, help="hand-off folder as the guide names it")
    parser.add_argument("--signoff-gsc", required=True, help="sign-off run folder of the chip")
    parser.add_argument("--signoff-ecu", required=True, help="sign-off run folder of the tile")
    parser.add_argument("--corner", action="append", required=True, help="corner as NAME=CELLS, slow first")
    parser.add_argument("--mode", action="append", required=True)
    parser.add_argument("--compare", action="append", required=True, help="corner of make handoff-compare")
    parser.add_argument("--run", required=True, help="run that made the figures, as the documents name it")
    parser.add_argument("--build-commit", required=True, help="commit that finished the chip")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Check the arguments
    if not args.run.strip():
        miss("run", "no run named")
    if not re.fullmatch(r"[0-9a-f]{7,40}", args.build_commit):
        miss("build commit", f"'{args.build_commit}' is no commit")
    corners = [tuple(text.split("=", 1)) for text in args.corner if "=" in text]
    if len(corners) != len(args.corner) or not corners or corners[0][0] != "slow":
        miss("corners", f"give each corner as NAME=CELLS, slow first: {args.corner}")
    cells_of = dict(corners)
    for corner in args.compare:
        if corner not in cells_of:
            miss("corners", f"the comparison corner {corner} is no corner of the hand-off")
    if PROBLEMS:
        fail()
    slow = cells_of["slow"]
    levels = ("gsc", "ecu")
    expected = ["MANIFEST.tsv"] + [f"{level}.{kind}" for level in levels for kind in ("gds", "lef", "v")] + \
        [f"{level}_{cells}.{kind}" for level in levels for kind in ("lib", "spef") for _, cells in corners] + \
        [f"{level}_{mode}.sdc" for level in levels for mode in args.mode]
    print(f"handoff_tables: reading {args.handoff} and {args.work}")

    # Read every input
    manifest = read_manifest(args.handoff)
    if manifest:
        for view in expected[1:]:
            if view not in manifest[1]:
                miss("MANIFEST.tsv", f"no row for {view}")
    full = read_times(args.work, "handoff_all", ("views", "readback", "handoff"))
    again = read_times(args.work, "handoff_none", ("handoff",))
    check_bad = read_times(args.work, "check_bad", ("check_bad",))
    compare_times = {corner: read_times(args.work, f"compare_{corner}", (f"compare_{corner}",))
                     for corner in args.compare}
    some = os.path.join(args.work, "times", "handoff_some.time")
    full_path = os.path.join(args.work, "times", "handoff_all.time")
    if os.path.exists(some) and os.path.exists(full_path) and os.path.getmtime(some) > os.path.getmtime(full_path):
        miss("times/handoff_some.time", "a make handoff after the full one wrote some views again, so the view "
                                        "logs are not all of the full run; run make handoff on an empty folder")
    step_logs = {
        "gsc_netlist": read_step_log(args.work, "gsc_netlist", VIEWS_DONE),
        "ecu_netlist": read_step_log(args.work, "ecu_netlist", VIEWS_DONE),
        "gsc_lef": read_step_log(args.work, "gsc_lef", VIEWS_DONE),
    }
    for corner, cells in corners:
        step_logs[f"gsc_lib_{corner}"] = read_step_log(args.work, f"gsc_lib_{corner}", LIBERTY_DONE)
    dropped = {corner: read_dropped(args.work, corner) for corner, _ in corners}
    readback = read_readback(args.work, args.handoff, expected)
    signoff = {"gsc": read_signoff(args.signoff_gsc, "gsc"), "ecu": read_signoff(args.signoff_ecu, "ecu")}
    same_chip = same_file(os.path.join(args.work, "gsc_top.v"), os.path.join(args.signoff_gsc, "layout", "final.v"),
                          "chip netlist")
    same_tile = same_file(os.path.join(args.handoff, "ecu.v"), os.path.join(args.signoff_ecu, "layout", "final.v"),
                          "tile netlist")
    units = {level: read_units(args.handoff, level, corners) for level in levels}
    compares = {corner: (read_compare(args.work, cells_of[corner], "derated"),
                         read_compare(args.work, cells_of[corner], "no_derates")) for corner in args.compare}
    if PROBLEMS:
        fail()

    # Threads and load
    records = [full, again, check_bad, *compare_times.values()]
    threads = sorted({record["threads"] for times in records for record in times.values()})
    if len(threads) != 1:
        miss("times", f"the steps ran with different thread counts: {threads}")
    loads = sorted((record["load"] for times in records for record in times.values()), key=float)
    total = full["handoff"]["written"]
    if total[0] != total[1]:
        miss("times/handoff_all.time", f"the full run wrote {total[0]} of {total[1]} views")
    if again["handoff"]["written"][0] != 0:
        miss("times/handoff_none.time", "the run again wrote views")

    # Sign-off slacks at the read-back corner
    constraint_rows = []
    for level in levels:
        for mode in args.mode:
            view = f"{level}_{mode}.sdc"
            line = readback[0][view]
            match = SDC_LINE.match(line.split(": ", 1)[1])
            if not match:
                miss("logs/readback.log", f"unparsed read-back line of {view}: {line}")
                continue
            corner, setup, hold = match.groups()
            signed = []
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{corner}_ns"
                value = signoff[level].get(key)
                if not isinstance(value, (int, float)):
                    miss(f"signoff/{level}", f"no figure {key}")
                    continue
                signed.append(f"{value:.3f}")
            constraint_rows.append((view, corner, setup, hold, signed))
    corners_read = {row[1] for row in constraint_rows}
    if len(corners_read) != 1:
        miss("logs/readback.log", f"the SDC views were read at different corners: {sorted(corners_read)}")

    # Dropped tables, alike at every corner
    counts = {entry[0] for entry in dropped.values()}
    pins = sorted({pin for entry in dropped.values() for pin in entry[1]})
    if len(counts) != 1:
        miss("logs/gsc_lib", f"the corners leave out different numbers of tables: {sorted(counts)}")

    # Spef units, alike for both levels
    if units["gsc"] != units["ecu"]:
        miss("SPEF", f"the levels' files have different units: {units}")

    tables = {corner: compare_table(args.run, cells_of[corner], *compares[corner]) for corner in args.compare}
    if PROBLEMS:
        fail()
    threads = threads[0]
    commit = manifest[0]["commit"]
    tree = manifest[0]["tree"]

    # Header and the figures of the prose
    written = total[1]
    if same_chip and same_tile:
        netlists = (f"In {args.run} the chip netlist, less the module of the tile, is byte for byte the same as "
                    f"sign-off's export, and so is the netlist of the tile.")
    else:
        which = english_list([name for name, same in (("the chip netlist, less the module of the tile", same_chip),
                                                      ("the netlist of the tile", same_tile)) if not same])
        netlists = f"In {args.run} {which} differs from sign-off's export."
    lines = [
        ".. Generated by scripts/handoff_tables.py from a hand-off build (make handoff-tables).",
        "   Do not edit by hand.",
        "",
        f".. |handoff run| replace:: {args.run}",
        f".. |netlists against sign-off| replace:: {netlists}",
        f".. |dropped tables| replace:: {counts.pop()} tables at each corner, all on "
        f"{english_list([f'``{pin}``' for pin in pins])}",
    ]
    lines += [f".. |spef unit {corner}| replace:: {units['gsc'][corner]}" for corner, _ in corners]
    if tree == "clean":
        state = "from a clean work tree"
    else:
        match = TREE_DIRTY.match(tree)
        if not match:
            miss("MANIFEST.tsv", f"unparsed tree state: {tree}")
            fail()
        state = f"with {match.group(1)} changed paths in the work tree ({match.group(2)})"
    lines += [
        "",
        *textwrap.wrap(
            f"The tables below are generated from {args.run} by ``scripts/handoff_tables.py`` from the hand-off "
            f"of a build whose chip was finished by commit ``{args.build_commit}``. The views were written at "
            f"commit ``{commit[:7]}`` {state}, as the manifest records, with {threads} threads. Each step was "
            f"timed once, and the one-minute load average at the end of each timed make command was "
            f"{spread(loads)}.", 100),
        "",
    ]

    # Step times
    steps = [
        (f"``make handoff``, from an empty folder ({written} views written)", full["handoff"]["seconds"]),
        ("Views, within that run", full["views"]["seconds"]),
        ("Chip netlist, less the tile", int(step_logs["gsc_netlist"].group(1))),
        ("Tile netlist", int(step_logs["ecu_netlist"].group(1))),
        ("Chip LEF", int(step_logs["gsc_lef"].group(1))),
    ]
    steps += [(f"Chip Liberty, {cells}", int(step_logs[f"gsc_lib_{corner}"].group(2))) for corner, cells in corners]
    steps += [
        ("Read-back, within that run", full["readback"]["seconds"]),
        ("``make handoff`` again with nothing changed (hashing the inputs, the manifest and the read-back)",
         again["handoff"]["seconds"]),
        ("``make handoff-check-bad``", check_bad["check_bad"]["seconds"]),
    ]
    steps += [(f"``make handoff-compare`` at {cells_of[corner]}, with and without derates",
               compare_times[corner][f"compare_{corner}"]["seconds"]) for corner in args.compare]
    lines += [f".. list-table:: Step times, {args.run}, {threads} threads", "   :header-rows: 1", "",
              "   * - Step", "     - Time"]
    for text, seconds in steps:
        lines += [f"   * - {text}", f"     - {duration(seconds)}"]
    lines.append("")

    # View sizes
    sizes = manifest[1]

    def each(level, kind):
        return spread([size(sizes[f"{level}_{cells}.{kind}"]) for _, cells in corners])

    views = [
        (f"All {len(sizes)} views", size(sum(sizes.values()))),
        ("``gsc.gds``", size(sizes["gsc.gds"])),
        ("``ecu.gds``", size(sizes["ecu.gds"])),
        ("``gsc.lef``", size(sizes["gsc.lef"])),
        ("``ecu.lef``", size(sizes["ecu.lef"])),
        ("``gsc.v``, with the module of the tile", size(sizes["gsc.v"])),
        ("``ecu.v``", size(sizes["ecu.v"])),
        ("``gsc_CORNER.lib``, each", each("gsc", "lib")),
        ("``ecu_CORNER.lib``, each", each("ecu", "lib")),
        ("``gsc_CORNER.spef``, each", each("gsc", "spef")),
        ("``ecu_CORNER.spef``, each", each("ecu", "spef")),
        ("SDC files, each", spread([size(sizes[f"{level}_{mode}.sdc"]) for level in levels for mode in args.mode])),
    ]
    lines += [f".. list-table:: Views, {args.run}", "   :header-rows: 1", "", "   * - View", "     - Size"]
    for text, value in views:
        lines += [f"   * - {text}", f"     - {value}"]
    lines.append("")

    # Read-back lines
    verdicts, summary = readback
    count = len(verdicts)
    lines += [f"All {count} lines of the read-back passed in {args.run}. Some of them are shown here.", "",
              ".. code-block:: text", ""]
    for view in SHOWN:
        line = verdicts[view.format(slow=slow)]
        lines += ["   " + text for text in textwrap.wrap(line, 100, subsequent_indent="     ",
                                                          break_long_words=False, break_on_hyphens=False)]
    lines += [f"   handoff-check: {args.folder_name}: {summary.group(2)} passed, {summary.group(3)} failed", ""]

    # Constraints
    corner = corners_read.pop()
    lines += [f".. list-table:: Constraints at {corner}, {args.run} (worst slack, ns)", "   :header-rows: 1", "",
              "   * - View", "     - Read-back setup", "     - Read-back hold", "     - Sign-off setup",
              "     - Sign-off hold"]
    for view, _, setup, hold, signed in constraint_rows:
        lines += [f"   * - ``{view}``", f"     - {setup}", f"     - {hold}", f"     - {signed[0]}",
                  f"     - {signed[1]}"]
    lines.append("")

    # Model against flat chip
    for corner in args.compare:
        lines += tables[corner]

    temporary = args.out + ".new"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines))
    os.replace(temporary, args.out)
    print(f"handoff_tables: wrote {args.out} for {args.run}")


def fail():
    for problem in PROBLEMS:
        print(problem)
    print(f"handoff_tables: {len(PROBLEMS)} {'problem' if len(PROBLEMS) == 1 else 'problems'}, no tables written")
    sys.exit(1)


if __name__ == "__main__":
    main()
