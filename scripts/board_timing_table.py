#!/usr/bin/env python3
# Board timing tables from the sessions' logs

import argparse
import os
import re
import subprocess
import sys
import textwrap

CORNERS = ("slow", "typ", "fast")
GENERATOR = ("scripts/board_timing.tcl", "scripts/board_timing_table.py")
FIGURE = re.compile(r"^board_timing: (\S+) (\S+) (-?\d+\.\d+) (ns|%|pF)$")
NAME = re.compile(r"^board_timing: (\S+) (\S+) (\S+)$")
DONE = re.compile(r"^board_timing: done (\S+)$")

# Names and lists, shown outside the corner columns, and pins, whose items end in _port
NAMES = ("views", "drop_sync.flops", "stream_rdy.flops", "rst_n.flops",
         "shift.other_in.ports", "shift.other_out.ports")


def is_name(item):
    return item in NAMES or item.endswith("_port")


def input_rows(item, clock):
    return [
        (f"Earliest change after {clock} (constraints)", f"{item}.drive_earliest"),
        (f"Latest change after {clock} (constraints)", f"{item}.drive_latest"),
        ("Setup budget", f"{item}.setup_budget"),
        ("Setup slack", f"{item}.setup_slack"),
        (f"Setup needed before {clock}", f"{item}.setup_required"),
        ("Pin with the least setup slack", f"{item}.setup_port"),
        ("Hold budget", f"{item}.hold_budget"),
        ("Hold slack", f"{item}.hold_slack"),
        (f"Hold needed after {clock}", f"{item}.hold_required"),
        ("Pin with the least hold slack", f"{item}.hold_port"),
    ]


def forwarded_rows(item, clock):
    return [
        (f"Latest change after {clock} rises", f"{item}.latest_change"),
        ("Pin with the latest change", f"{item}.latest_port"),
        (f"Earliest change after {clock} rises", f"{item}.earliest_change"),
        ("Pin with the earliest change", f"{item}.earliest_port"),
        ("Setup offered to the board", f"{item}.setup_offered"),
        ("Hold offered to the board", f"{item}.hold_offered"),
        ("Setup the board asks for", f"{item}.setup_asked"),
        ("Hold the board asks for", f"{item}.hold_asked"),
        ("Setup slack", f"{item}.setup_slack"),
        ("Hold slack", f"{item}.hold_slack"),
    ]


def tester_input_rows(item, group):
    return [
        (f"{group}: earliest change after ``clk`` (constraints)", f"{item}.drive_earliest"),
        (f"{group}: latest change after ``clk`` (constraints)", f"{item}.drive_latest"),
        (f"{group}: setup slack", f"{item}.setup_slack"),
        (f"{group}: setup needed before ``clk``", f"{item}.setup_required"),
        (f"{group}: pin with the least setup slack", f"{item}.setup_port"),
        (f"{group}: hold slack", f"{item}.hold_slack"),
        (f"{group}: hold needed after ``clk``", f"{item}.hold_required"),
        (f"{group}: pin with the least hold slack", f"{item}.hold_port"),
    ]


def tester_output_rows(item, group):
    return [
        (f"{group}: latest change after ``clk``", f"{item}.latest_change"),
        (f"{group}: pin with the latest change", f"{item}.latest_port"),
        (f"{group}: earliest change after ``clk``", f"{item}.earliest_change"),
        (f"{group}: pin with the earliest change", f"{item}.earliest_port"),
        (f"{group}: valid before the next ``clk`` edge", f"{item}.setup_offered"),
        (f"{group}: held after the ``clk`` edge", f"{item}.hold_offered"),
        (f"{group}: strobe before the next ``clk`` edge (constraints)", f"{item}.setup_asked"),
        (f"{group}: hold after the next ``clk`` edge (constraints)", f"{item}.hold_asked"),
        (f"{group}: setup slack at the strobe", f"{item}.setup_slack"),
        (f"{group}: hold slack", f"{item}.hold_slack"),
    ]


def synchroniser_rows(port):
    return [
        (f"``{port}`` rising, pin to first stage", f"{port}.delay_rise"),
        (f"``{port}`` falling, pin to first stage", f"{port}.delay_fall"),
        (f"``{port}`` bound of the constraints, pin to first stage", f"{port}.bound"),
        (f"``{port}`` slack against the bound", f"{port}.bound_slack"),
        (f"``{port}`` first stage setup", f"{port}.setup"),
        (f"``{port}`` first stage hold", f"{port}.hold"),
        (f"``{port}`` clk at the first stage, early", f"{port}.clock_min"),
        (f"``{port}`` clk at the first stage, late", f"{port}.clock_max"),
        (f"``{port}`` sampling offset", f"{port}.sample_offset"),
        (f"``{port}`` shortest high pulse sampled for certain", f"{port}.high_min"),
        (f"``{port}`` shortest low pulse sampled for certain", f"{port}.low_min"),
    ]


TABLES = [
    ("Event inputs against ``ev_clk`` (function)",
     input_rows("event", "``ev_clk``")),
    ("Result outputs against ``res_clk`` (function)",
     [("Board load", "func.load")] + forwarded_rows("res", "``res_clk``")),
    ("Charge outputs against ``chg_clk`` (function)",
     [("Board load", "func.load")] + forwarded_rows("chg", "``chg_clk``")),
    ("Forwarded clocks (function)", [
        ("Core clock period", "func.period"),
        ("``res_clk`` rises after ``clk`` falls, early", "res_clk.rise_delay_min"),
        ("``res_clk`` rises after ``clk`` falls, late", "res_clk.rise_delay_max"),
        ("``res_clk`` falls after ``clk`` rises, early", "res_clk.fall_delay_min"),
        ("``res_clk`` falls after ``clk`` rises, late", "res_clk.fall_delay_max"),
        ("``res_clk`` high time, early", "res_clk.duty_min"),
        ("``res_clk`` high time, late", "res_clk.duty_max"),
        ("``chg_clk`` rises after ``clk`` falls, early", "chg_clk.rise_delay_min"),
        ("``chg_clk`` rises after ``clk`` falls, late", "chg_clk.rise_delay_max"),
        ("``chg_clk`` falls after ``clk`` rises, early", "chg_clk.fall_delay_min"),
        ("``chg_clk`` falls after ``clk`` rises, late", "chg_clk.fall_delay_max"),
        ("``chg_clk`` high time, early", "chg_clk.duty_min"),
        ("``chg_clk`` high time, late", "chg_clk.duty_max"),
    ]),
    ("Asynchronous inputs (function)",
     synchroniser_rows("drop_sync") + synchroniser_rows("stream_rdy") + [
         ("``rst_n`` rising, pin to synchroniser reset pins", "rst_n.delay_rise"),
         ("``rst_n`` falling, pin to synchroniser reset pins", "rst_n.delay_fall"),
         ("``rst_n`` bound of the constraints, pin to synchroniser", "rst_n.bound"),
         ("``rst_n`` slack against the bound", "rst_n.bound_slack"),
         ("``rst_n`` minimum pulse at the reset pins", "rst_n.reset_width"),
         ("``rst_n`` shortest low pulse that clears the synchronisers", "rst_n.low_min"),
     ]),
    ("Tester inputs against ``clk`` (scan shift)",
     [("Shift clock period", "shift.period")]
     + tester_input_rows("shift.scan_in", "Scan inputs")
     + [row for row in tester_input_rows("shift.scan_en", "``scan_en``") if not row[1].endswith("_port")]
     + tester_input_rows("shift.other_in", "Other inputs")),
    ("Tester outputs against ``clk`` (scan shift)",
     tester_output_rows("shift.scan_out", "Scan outputs") + tester_output_rows("shift.other_out", "Other outputs")),
]

# Figures that the tables leave out: scan_en is a single pin, and the shift budgets follow from the drive times
OMITTED = ("shift.scan_en.setup_port", "shift.scan_en.hold_port") + tuple(
    f"shift.{group}.{check}_budget" for group in ("scan_in", "scan_en", "other_in") for check in ("setup", "hold"))


def fail(problems):
    for problem in problems:
        print(problem)
    print(f"board_timing_table: {len(problems)} {'problem' if len(problems) == 1 else 'problems'}, no tables written")
    sys.exit(1)


def read_logs(paths):
    figures = {}
    done = set()
    problems = []
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            fail([f"MISS board_timing/log: {error}"])
        count = 0
        for line in lines:
            if not line.startswith("board_timing:"):
                continue
            match = DONE.match(line)
            if match:
                corner = match.group(1)
                if corner in done:
                    problems.append(f"MISS board_timing/{corner}: two sessions end at this corner")
                done.add(corner)
                continue
            match = FIGURE.match(line)
            if match:
                item, corner, value, unit = match.groups()
                entry = (float(value), value, unit)
            else:
                match = NAME.match(line)
                if not match or not is_name(match.group(1)):
                    problems.append(f"MISS board_timing/line: unparsed line in {path}: {line}")
                    continue
                item, corner, value = match.groups()
                entry = (None, value, None)
            if corner not in CORNERS:
                problems.append(f"MISS board_timing/line: unknown corner in {path}: {line}")
                continue
            if (item, corner) in figures:
                problems.append(f"MISS board_timing/{corner}/{item}: given twice")
            figures[(item, corner)] = entry
            count += 1
        print(f"board_timing_table: {count} figures from {path}")
    for corner in CORNERS:
        if corner not in done:
            problems.append(f"MISS board_timing/{corner}: no session ended at this corner")
    return figures, problems


def read_chains(path):
    chains = []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail([f"MISS board_timing/chains: {error}"])
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[3].isdigit():
            fail([f"MISS board_timing/chains: unparsed line in {path}: {line}"])
        chains.append(fields)
    if not chains:
        fail([f"MISS board_timing/chains: no chains in {path}"])
    return chains


def corner_views(figures):
    headers = {}
    estimates = {}
    for corner in CORNERS:
        views = figures[("views", corner)][1].split(",")
        cells = [view for view in views if view.startswith("sg13g2_stdcell_")]
        srams = [view for view in views if view.startswith("RM_IHPSG13_")]
        if len(cells) != 1 or not srams:
            fail([f"MISS board_timing/{corner}/views: expected one cell view and the SRAM views, found {views}"])
        headers[corner] = cells[0].removeprefix("sg13g2_stdcell_")
        # An SRAM view of another corner makes every figure of this corner an estimate.
        estimates[corner] = [view for view in srams if view.split("_bist_")[-1].split("_")[0] != corner]
    return headers, estimates


def same_sram_view(figures, corner):
    views = {view.split("_bist_")[-1] for view in figures[("views", corner)][1].split(",")
             if view.startswith("RM_IHPSG13_")}
    if len(views) != 1:
        fail([f"MISS board_timing/{corner}/views: the SRAMs have different views: {sorted(views)}"])
    return views.pop()


def same_name(figures, item):
    values = {figures[(item, corner)][1] for corner in CORNERS}
    if len(values) != 1:
        fail([f"MISS board_timing/{item}: differs between corners: {sorted(values)}"])
    return values.pop()


def commit_note(constraints):
    files = [*GENERATOR, *constraints]
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
        status = subprocess.run(["git", "status", "--porcelain", "--", *files], capture_output=True,
                                text=True, check=True).stdout.splitlines()
    except (OSError, subprocess.CalledProcessError) as error:
        fail([f"MISS board_timing/commit: git gave no commit: {error}"])
    changed = [file for file in files if any(line[3:] == file for line in status)]
    if changed:
        quoted = [f"``{file}``" for file in changed]
        names = quoted[0] if len(quoted) == 1 else f"{', '.join(quoted[:-1])} and {quoted[-1]}"
        return f"checkout commit ``{head}`` with {names} not yet committed"
    return f"checkout commit ``{head}``"


def cell(figures, item, corner, estimates):
    number, text, unit = figures[(item, corner)]
    if number is None:
        return f"``{text}``"
    suffix = " (est.)" if estimates[corner] else ""
    return f"{text} {unit}{suffix}"


def write_tables(args, figures, chains):
    headers, estimates = corner_views(figures)
    folders = " and ".join(f"``{folder}``" for folder in args.run_folder)
    built = f" (a chip finished by commit ``{args.build_commit}``)" if args.build_commit else ""
    srams = ", ".join(f"{corner} with {same_sram_view(figures, corner)}" for corner in CORNERS)
    lines = [
        ".. Generated by scripts/board_timing_table.py from the logs of scripts/board_timing.tcl",
        "   (make board-timing). Do not edit by hand.",
        "",
        *textwrap.wrap(
            f"The tables below are generated from {args.run} by ``scripts/board_timing.tcl``, one OpenSTA "
            f"session per corner, and ``scripts/board_timing_table.py``, from the sign-off run folders {folders} "
            f"of the build{built}, at {commit_note(args.constraints)}. The SRAMs are timed at {srams}.", 100),
        "",
    ]
    for corner in CORNERS:
        if estimates[corner]:
            lines += [*textwrap.wrap(f"Figures at {headers[corner]} are estimates, because the SRAMs are timed "
                                     f"there with {', '.join(estimates[corner])}.", 100), ""]
    for title, rows in TABLES:
        lines += [
            f".. list-table:: {title}, {args.run}",
            "   :header-rows: 1",
            "",
            "   * - Figure",
        ]
        lines += [f"     - {headers[corner]}" for corner in CORNERS]
        for text, item in rows:
            lines.append(f"   * - {text}")
            lines += [f"     - {cell(figures, item, corner, estimates)}" for corner in CORNERS]
        lines.append("")

    lines += [
        ".. list-table:: Synchroniser flops timed from each asynchronous input",
        "   :header-rows: 1",
        "",
        "   * - Input",
        "     - Flops",
    ]
    for port in ("drop_sync", "stream_rdy", "rst_n"):
        stages = same_name(figures, f"{port}.flops").split(",")
        lines += [f"   * - ``{port}``", f"     - {', '.join(f'``{stage}``' for stage in stages)}"]
    lines.append("")

    for item, text in (("shift.other_in.ports", "Other tester inputs"),
                       ("shift.other_out.ports", "Other tester outputs")):
        ports = same_name(figures, item).split(",")
        lines += [*textwrap.wrap(f"{text}: {', '.join(f'``{port}``' for port in ports)}.", 100), ""]

    lines += [
        f".. list-table:: Scan chains, {args.run}",
        "   :header-rows: 1",
        "",
        "   * - Chain",
        "     - Scan in",
        "     - Scan out",
        "     - Flops",
    ]
    for chain, scan_in, scan_out, length in chains:
        lines += [f"   * - {chain}", f"     - ``{scan_in}``", f"     - ``{scan_out}``", f"     - {int(length):,}"]
    lines.append("")

    temporary = args.out + ".new"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines))
    os.replace(temporary, args.out)
    print(f"board_timing_table: wrote {args.out}")


def main():
    parser = argparse.ArgumentParser(description="Write the board timing tables from the logs of board_timing.tcl")
    parser.add_argument("--log", action="append", required=True, help="log of a board_timing.tcl session")
    parser.add_argument("--chains", required=True, help="scan chain report of the chip")
    parser.add_argument("--run", required=True, help="run that made the figures, as the documents name it")
    parser.add_argument("--run-folder", action="append", required=True,
                        help="sign-off run folder, relative to the build folder")
    parser.add_argument("--build-commit", help="commit that built the run folders' chip")
    parser.add_argument("--constraints", action="append", default=[], help="constraint file that the sessions read")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    problems = [f"MISS board_timing/run folder: {folder} is not relative to the build folder"
                for folder in args.run_folder if os.path.isabs(folder)]
    figures, read_problems = read_logs(args.log)
    problems += read_problems
    wanted = [item for _, rows in TABLES for _, item in rows] + list(NAMES)
    for corner in CORNERS:
        for item in wanted:
            if (item, corner) not in figures:
                problems.append(f"MISS board_timing/{corner}/{item}: no figure in the logs")
    for item, corner in sorted(figures):
        if item not in wanted and item not in OMITTED:
            problems.append(f"MISS board_timing/{corner}/{item}: in no table")
    if problems:
        fail(problems)
    chains = read_chains(args.chains)
    write_tables(args, figures, chains)


if __name__ == "__main__":
    main()
