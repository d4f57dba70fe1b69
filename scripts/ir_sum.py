#!/usr/bin/env python3
# Static IR drop of each tile copy in the chip

import argparse
import csv
import json
import os
import re
import sys


def fail(text):
    print(f"ERROR ir_sum: {text}")
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    return path


# Supply voltage of a net from the solver's own report
def net_supply(run, net):
    path = need(os.path.join(run, "ir", f"{net}.log"))
    for line in open(path):
        found = re.match(r"Supply voltage\s*:\s*(\S+) V$", line.strip())
        if found:
            return float(found.group(1))
    fail(f"{path} gives no supply voltage")


# Worst drop at each instance pin of a net, in volts
def pin_drops(run, net):
    path = need(os.path.join(run, "ir", f"{net}.voltage.csv"))
    supply = net_supply(run, net)
    drops = {}
    with open(path, newline="") as file:
        reader = csv.reader(file)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            try:
                instance, terminal, _, _, _, volts = row
                drop = abs(supply - float(volts))
            except ValueError:
                fail(f"{path}:{number}: unparsed row {row}")
            key = (instance.replace("\\", ""), terminal)
            drops[key] = max(drop, drops.get(key, 0.0))
    if not drops:
        fail(f"{path} lists no pins")
    return supply, drops


# The tile's own worst drop per net, from its report and its pins
def tile_drops(run):
    path = need(os.path.join(run, "report.json"))
    try:
        items = json.load(open(path))["checks"]["ir"]["items"]
    except (ValueError, KeyError, TypeError):
        fail(f"{path} has no ir check with items")
    drops = {}
    for item in items:
        net = item["name"].split("/", 1)[1] if item["name"].startswith("drop/") else None
        found = re.match(r"\S+ % \(at most \S+\), (\S+) mV at ", item.get("text", ""))
        if net is None or not found:
            fail(f"{path}: unparsed ir item {item}")
        reported = float(found.group(1)) * 1e-3
        _, pins = pin_drops(run, net)
        worst = max(pins.values())
        if abs(worst - reported) > 2e-6:
            fail(f"the tile's {net} drop is {reported * 1e3:.3f} mV in {path} but {worst * 1e3:.3f} mV at its pins")
        drops[net] = reported
    if not drops:
        fail(f"{path} has no drop items")
    return drops


def main():
    parser = argparse.ArgumentParser(description="adds the tile's static drop to the chip's at each tile copy")
    parser.add_argument("--tile-run", required=True, help="the tile's signoff run folder")
    parser.add_argument("--chip-run", required=True, help="the chip's signoff run folder")
    parser.add_argument("--copies", required=True, nargs="+", help="instance names of the tile in the chip")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage in volts")
    parser.add_argument("--limit-pct", type=float, required=True, help="limit on the sum, in percent of the supply")
    args = parser.parse_args()

    print(f"ir_sum: tile from {args.tile_run}, chip from {args.chip_run}")
    tile = tile_drops(args.tile_run)
    limit = args.limit_pct / 100 * args.supply
    results = []
    for net, own in sorted(tile.items()):
        supply, chip = pin_drops(args.chip_run, net)
        print(f"ir_sum: {net} at {supply:g} V, tile's own drop {own * 1e3:.3f} mV, "
              f"chip's worst {max(chip.values()) * 1e3:.3f} mV")

        # Add the chip's drop at each copy's pins to the tile's own
        for copy in args.copies:
            if (copy, net) not in chip:
                fail(f"the chip's {net} voltages give no pin {net} of {copy}")
            total = chip[copy, net] + own
            status = "PASS" if total <= limit else "MISS"
            results.append(status)
            print(f"{status} ir/{net}/{copy}: {total * 1e3:.3f} mV ({chip[copy, net] * 1e3:.3f} at its pins "
                  f"and {own * 1e3:.3f} inside), {100 * total / args.supply:.3f}% of {args.supply:g} V "
                  f"(at most {args.limit_pct:g}%)")

    missed = results.count("MISS")
    print(f"ir_sum: {len(results) - missed} passed, {missed} missed")
    sys.exit(1 if missed or not results else 0)


main()
