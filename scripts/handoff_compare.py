#!/usr/bin/env python3
"""Flat and model port slacks of the chip, side by side."""

import argparse
import re
import sys


# Read one side's slacks
def read(path):
    slacks = {}
    with open(path) as file:
        for line in file:
            port, check, slack = line.split()
            slacks[(port, check)] = None if slack == "none" else float(slack)
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--corner", required=True)
    args = parser.parse_args()
    flat, model = read(args.flat), read(args.model)
    if set(flat) != set(model):
        sys.exit("handoff-compare: the two sides time different ports")

    # Group bus bits
    rows = {}
    for (port, check), value in flat.items():
        base = re.sub(r"\[\d+\]$", "", port)
        row = rows.setdefault((base, check), {"bits": 0, "flat": [], "model": [], "diff": [], "one_sided": 0})
        row["bits"] += 1
        other = model[(port, check)]
        if value is None or other is None:
            if value is not None or other is not None:
                row["one_sided"] += 1
            continue
        row["flat"].append(value)
        row["model"].append(other)
        row["diff"].append(other - value)

    # Print the rows
    print(f"handoff-compare: worst slack (ns) at {args.corner}, flat chip against its timing model; "
          "model - flat > 0 is optimistic")
    print(f"{'port':<12} {'check':<6} {'bits':>4} {'flat':>8} {'model':>8}   model - flat")
    for (base, check), row in sorted(rows.items(), key=lambda item: (item[0][0], item[0][1] != "max")):
        name = "setup" if check == "max" else "hold"
        one_sided = f", {row['one_sided']} bits timed on one side only" if row["one_sided"] else ""
        if not row["flat"]:
            timed = "timed on one side only" if row["one_sided"] else "untimed on both sides"
            print(f"{base:<12} {name:<6} {row['bits']:>4} {'-':>8} {'-':>8}   {timed}")
            continue
        low, high = min(row["diff"]), max(row["diff"])
        spread = f"{low:+.3f}" if abs(high - low) < 0.0005 else f"{low:+.3f} to {high:+.3f}"
        print(f"{base:<12} {name:<6} {row['bits']:>4} {min(row['flat']):>8.3f} {min(row['model']):>8.3f}   "
              f"{spread}{one_sided}")


if __name__ == "__main__":
    main()
