#!/usr/bin/env python3
# Scan flush simulation

import argparse
import os
import re
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tb", "scan_flush_tb.sv")
REPORT_HEADER = "# chain scan_in scan_out length"
WINDOW = 64
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "endmodule"}


def stop(message):
    print(f"scan_flush: FAIL, {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"scan_flush: {message}", flush=True)


def read_text(path):
    if not os.path.isfile(path):
        stop(f"{path} is missing")
    with open(path) as file:
        return file.read()


def split_bit(text):
    match = re.fullmatch(r"([A-Za-z_]\w*)(?:\[(\d+)\])?", text)
    if not match:
        return None
    return match.group(1), None if match.group(2) is None else int(match.group(2))


def read_chains(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].strip() != REPORT_HEADER:
        stop(f"{path} does not begin with '{REPORT_HEADER}'")
    chains = []
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split()
        scan_in = split_bit(fields[1]) if len(fields) == 4 else None
        scan_out = split_bit(fields[2]) if len(fields) == 4 else None
        if (len(fields) != 4 or not fields[0].isdigit() or not fields[3].isdigit()
                or int(fields[3]) == 0 or scan_in is None or scan_out is None):
            stop(f"{path} line {number} cannot be read: {line.strip()}")
        chains.append({"name": fields[0], "in": fields[1], "out": fields[2], "in_bit": scan_in,
                       "out_bit": scan_out, "length": int(fields[3])})
    if not chains:
        stop(f"{path} lists no chain")
    return chains


def module_text(text, name):
    match = re.search(rf"^\s*module\s+{re.escape(name)}\b(.*?)^\s*endmodule\b", text, re.S | re.M)
    return match.group(0) if match else None


def read_ports(text):
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);",
                             text, re.M):
        direction, left, right, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            if not re.fullmatch(r"[A-Za-z_]\w*", name):
                stop(f"port '{name}' is not a plain name")
            if left is None:
                bits = [None]
            else:
                left, right = int(left), int(right)
                step = -1 if left >= right else 1
                bits = list(range(left, right + step, step))
            ports[name] = {"direction": direction, "bits": bits, "range": f"[{left}:{right}]" if bits != [None] else ""}
    return ports


def cell_types(text):
    types = {}
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if match.group(1) not in KEYWORDS:
            types[match.group(1)] = types.get(match.group(1), 0) + 1
    return types


def defined_modules(text):
    return set(re.findall(r"^\s*module\s+([A-Za-z_]\w*)", text, re.M))


# Run-time copy of the kit's cell models
# Icarus cannot take the models' edge-sensitive ifnone paths, so the specify
# blocks are dropped. That leaves their delayed timing-check signals
# undriven, so each delayed_X is tied to X. Every flop output gets a small
# delay, because behind a clock tree of zero-delay buffers a flop can
# otherwise take its neighbour's new Q at the same edge and lose a bit.
def prepare_cells(source, target, q_delay):
    text = read_text(source)
    text, specify_blocks = re.subn(r"^[ \t]*specify\b.*?^[ \t]*endspecify\b[^\n]*\n", "", text, flags=re.S | re.M)
    if specify_blocks == 0 or re.search(r"\bspecify\b", text):
        stop(f"the specify blocks of {source} could not be removed")

    parts = re.split(r"(?=^module\s)", text, flags=re.M)
    flops = 0
    for index, part in enumerate(parts):
        for match in re.finditer(r"^([ \t]*)wire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;[^\n]*\n", part, re.M):
            names = [name.strip() for name in match.group(2).split(",")]
            assigns = "".join(f"{match.group(1)}assign {name} = {name[len('delayed_'):]};\n" for name in names)
            part = part.replace(match.group(0), match.group(0) + assigns, 1)
        if re.search(r"\bihp_dff\w*\s*\(", part):
            part, outputs = re.subn(r"\b(buf|not)\s*\(\s*(Q|Q_N)\s*,", rf"\1 #({q_delay}) (\2,", part)
            if outputs == 0:
                name = re.match(r"module\s+(\w+)", part).group(1)
                stop(f"no output buffer found in the model of {name}")
            flops += 1
        parts[index] = part
    text = "".join(parts)
    if re.search(r"^\s*wire\s+delayed_", text, re.M) and "assign delayed_" not in text:
        stop("the delayed timing signals could not be tied")
    with open(target, "w") as file:
        file.write(text)
    return flops


# Build the netlist's instance for the bench
def write_dut(path, top, ports, chains, clock, holds):
    drives = {}
    observed = {}
    sources = [(split_bit(name), f"1'b{value}") for name, value in holds.items()]
    sources.append((split_bit(clock), "clk"))
    sources += [(chain["in_bit"], f"scan_in[{index}]") for index, chain in enumerate(chains)]
    for key, expression in sources:
        if key is None or key in drives:
            stop(f"an input is given twice or cannot be read: {expression}")
        drives[key] = expression
    for index, chain in enumerate(chains):
        if chain["out_bit"] in observed:
            stop(f"chains {observed[chain['out_bit']]} and {index} end on the same output")
        observed[chain["out_bit"]] = index

    for name, bit in drives:
        port = ports.get(name)
        if port is None or bit not in port["bits"]:
            stop(f"{top} has no input {name}{'' if bit is None else f'[{bit}]'}")
        if port["direction"] == "output":
            stop(f"{name} is an output of {top}, not an input")
    for (name, bit), index in observed.items():
        port = ports.get(name)
        if port is None or bit not in port["bits"] or port["direction"] == "input":
            stop(f"{top} has no output {name}{'' if bit is None else f'[{bit}]'}")
        if (name, bit) in drives:
            stop(f"{name} is both driven and observed")

    lines = [f"// Written by scripts/scan_flush.py for {top}", ""]
    for name, port in ports.items():
        lines.append(f"wire {port['range']} port_{name};".replace("wire  ", "wire "))
    lines.append("")
    for name, port in ports.items():
        if port["direction"] == "output":
            continue
        bits = [drives.get((name, bit)) for bit in port["bits"]]
        if port["direction"] == "inout" and all(value is None for value in bits):
            continue
        bits = [value or "1'b0" for value in bits]
        value = bits[0] if port["bits"] == [None] else "{" + ", ".join(bits) + "}"
        lines.append(f"assign port_{name} = {value};")
    for (name, bit), index in observed.items():
        lines.append(f"assign scan_out[{index}] = port_{name}{'' if bit is None else f'[{bit}]'};")
    lines.append("")
    connections = ",\n".join(f"    .{name}(port_{name})" for name in ports)
    lines.append(f"{top} dut (\n{connections}\n);")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


# Flush pattern of one chain
# Runs of ones and zeros and a toggling stretch catch stuck and slow bits,
# and a pseudo-random stretch seeded by the chain's number makes every
# chain's stream its own, so that a swap or a wrong length cannot match.
def chain_pattern(index, cycles):
    state = (0xACE1 ^ (0x2F5B * (index + 1))) & 0xFFFF or 1
    bits = []
    while len(bits) < cycles:
        bits += [1] * 16 + [0] * 16 + [0, 1] * 8
        for _ in range(208):
            feedback = (state ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
            state = (state >> 1) | (feedback << 15)
            bits.append(feedback)
    return "".join(str(bit) for bit in bits[:cycles])


# Run a tool, show and keep its output, and kill it at the deadline
def run_step(command, log_path, timeout, show):
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        timer = threading.Timer(timeout, process.kill)
        timer.start()
        try:
            for line in process.stdout:
                log.write(line)
                if show(line):
                    print(f"    {line.rstrip()}", flush=True)
            process.wait()
        finally:
            timed_out = not timer.is_alive() and process.returncode != 0
            timer.cancel()
    return process.returncode, timed_out


# Find the lag at which an output stream repeats an input stream
def find_lag(output, pattern, window):
    for lag in range(0, len(output) - window + 1):
        if output[lag:] == pattern[:len(output) - lag]:
            return lag
    return None


def judge(index, chain, samples, patterns, window):
    length = chain["length"]
    output = "".join(sample[index] for sample in samples)
    pattern = patterns[index]
    compared = output[length:]
    wrong = sum(1 for seen, sent in zip(compared, pattern) if seen != sent)
    found = find_lag(output, pattern, window)
    label = f"chain {chain['name']} {chain['in']} -> {chain['out']}: length {length}, found "
    label += "none" if found is None else str(found)
    label += f", {wrong} of {len(compared)} bits wrong"
    if found == length and wrong == 0:
        return True, f"{label}, PASS"
    if found is not None:
        return False, f"{label}, FAIL (length differs)"
    for other, other_pattern in enumerate(patterns):
        if other != index and find_lag(output, other_pattern, window) is not None:
            return False, f"{label}, FAIL (carries the pattern of chain {other})"
    if len(set(compared)) == 1:
        return False, f"{label}, FAIL (output constant at {compared[0]})"
    return False, f"{label}, FAIL (pattern corrupted)"


def run(arguments):
    started = time.monotonic()
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        stop("PDK_ROOT is not set")
    cells = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
    srams = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    pads = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_io", "verilog", "sg13g2_io.v")
    for path in [BENCH, os.path.join(cells, "sg13g2_stdcell.v"), os.path.join(cells, "sg13g2_udp.v"), pads]:
        read_text(path)
    if arguments.margin < WINDOW:
        stop(f"--margin must be at least {WINDOW} cycles")
    os.makedirs(arguments.out, exist_ok=True)

    # Read the chain report and the netlists
    chains = read_chains(arguments.chains)
    say(f"{len(chains)} chains in {arguments.chains}: "
        + ", ".join(f"{chain['name']} of {chain['length']}" for chain in chains))
    netlists = {path: read_text(path) for path in arguments.netlist}
    top_text = None
    for path, text in netlists.items():
        top_text = top_text or module_text(text, arguments.top)
        say(f"read {path}")
    if top_text is None:
        stop(f"no module {arguments.top} in {' '.join(arguments.netlist)}")
    ports = read_ports(top_text)

    # Prepare the cell models
    cell_models = os.path.join(arguments.out, "cells.v")
    flops = prepare_cells(os.path.join(cells, "sg13g2_stdcell.v"), cell_models, arguments.q_delay)
    say(f"cell models written to {cell_models}, {flops} flop models with a {arguments.q_delay} ns output delay")

    # List the models that the netlists need
    used = {}
    for text in netlists.values():
        for name, count in cell_types(text).items():
            used[name] = used.get(name, 0) + count
    sources = [cell_models, os.path.join(cells, "sg13g2_udp.v"), pads]
    memories = sorted(name for name in used if name.startswith("RM_IHPSG13_"))
    for name in memories:
        sources.append(os.path.join(srams, f"{name}.v"))
    if any(name.startswith("RM_IHPSG13_1P_") for name in memories):
        sources.append(os.path.join(srams, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    if any(name.startswith("RM_IHPSG13_2P_") for name in memories):
        sources.append(os.path.join(srams, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"))
    defined = set()
    for path in sources:
        defined |= defined_modules(read_text(path))
    for text in netlists.values():
        defined |= defined_modules(text)

    # Stub the cells without a model
    # An unconnected cell (fill, decap) gets an empty module and a passive
    # cell (a bond pad) one of bare inout pins. Any other cell stops the run.
    stubs = {}
    every_netlist = "".join(netlists.values())
    for name in sorted(set(used) - defined):
        instances = re.findall(rf"^\s*{re.escape(name)}\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);",
                               every_netlist, re.S | re.M)
        pins = sorted({pin for body in instances for pin in re.findall(r"\.(\w+)\s*\(", body)})
        if pins and name not in arguments.passive:
            stop(f"no model for {name}, and its instances have connections")
        stubs[name] = pins
    stub_path = os.path.join(arguments.out, "stubs.v")
    with open(stub_path, "w") as file:
        file.write("// Written by scripts/scan_flush.py: cells without a model, either unconnected or passive\n")
        for name, pins in stubs.items():
            file.write(f"module {name} ({', '.join(pins)});\n")
            file.writelines(f"    inout {pin};\n" for pin in pins)
            file.write("endmodule\n")
    sources.append(stub_path)
    if stubs:
        say(f"stubbed {len(stubs)} cells without a model: {' '.join(stubs)}")

    # Write the patterns and the bench's instance
    longest = max(chain["length"] for chain in chains)
    cycles = longest + arguments.margin
    patterns = [chain_pattern(index, cycles) for index in range(len(chains))]
    pattern_path = os.path.join(arguments.out, "pattern.txt")
    with open(pattern_path, "w") as file:
        for cycle in range(cycles):
            file.write("".join(patterns[index][cycle] for index in reversed(range(len(chains)))) + "\n")
    holds = {}
    for hold in arguments.hold:
        name, _, value = hold.partition("=")
        if value not in ("0", "1") or split_bit(name) is None:
            stop(f"--hold {hold} is not NAME=0 or NAME=1")
        holds[name] = value
    write_dut(os.path.join(arguments.out, "scan_flush_dut.svh"), arguments.top, ports, chains, arguments.clock, holds)

    # Build the simulator
    simulator = os.path.join(arguments.out, "sim")
    if os.path.exists(simulator):
        os.remove(simulator)
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_flush_tb", "-I", arguments.out,
               f"-Pscan_flush_tb.CHAINS={len(chains)}", f"-Pscan_flush_tb.CYCLES={cycles}",
               "-o", simulator, BENCH] + arguments.netlist + sources
    say(f"building {arguments.top} in Icarus")
    step_started = time.monotonic()
    code, timed_out = run_step(command, os.path.join(arguments.out, "build.log"), arguments.timeout,
                               lambda line: "error" in line.lower())
    if timed_out:
        stop(f"the build ran past {arguments.timeout} s")
    if code != 0 or not os.path.exists(simulator):
        stop(f"the build failed, see {arguments.out}/build.log")
    say(f"built in {time.monotonic() - step_started:.0f} s")

    # Shift every chain at once
    sample_path = os.path.join(arguments.out, "samples.txt")
    if os.path.exists(sample_path):
        os.remove(sample_path)
    step_started = time.monotonic()
    code, timed_out = run_step(["vvp", "-n", simulator, f"+pattern={pattern_path}", f"+samples={sample_path}"],
                               os.path.join(arguments.out, "sim.log"), arguments.timeout, lambda line: True)
    if timed_out:
        stop(f"the shift ran past {arguments.timeout} s")
    log = read_text(os.path.join(arguments.out, "sim.log"))
    if code != 0 or "scan_flush: shift done" not in log:
        stop(f"the simulation stopped early, see {arguments.out}/sim.log")
    say(f"shifted in {time.monotonic() - step_started:.0f} s")
    samples = [line.strip() for line in read_text(sample_path).splitlines()]
    if len(samples) != cycles or any(len(sample) != len(chains) for sample in samples):
        stop(f"{sample_path} does not hold {cycles} samples of {len(chains)} bits")
    samples = [sample.lower()[::-1] for sample in samples]

    # Judge each chain
    missed = 0
    for index, chain in enumerate(chains):
        passed, line = judge(index, chain, samples, patterns, WINDOW)
        missed += not passed
        say(line)
    elapsed = time.monotonic() - started
    if missed:
        say(f"FAIL, {missed} of {len(chains)} chains missed ({elapsed:.0f} s)")
        sys.exit(1)
    say(f"PASS, {len(chains)} of {len(chains)} chains ({elapsed:.0f} s)")


# Break one link of a tile's chain in a copy of its netlist
# The SCD pin of one flop is moved to the SCD net of the flop five places
# up the chain, which skips five flops and leaves the chain five shorter.
def break_chain(arguments):
    skip = 5
    chains = read_chains(arguments.chains)
    if len(chains) != 1:
        stop(f"{arguments.chains} lists {len(chains)} chains, and the break needs one")
    text = read_text(arguments.netlist)
    instances = []
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", text, re.S | re.M):
        if match.group(1) in KEYWORDS:
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)", match.group(3)))
        instances.append({"type": match.group(1), "name": match.group(2), "pins": pins, "span": match.span(3)})
    drivers = {}
    flops = []
    for instance in instances:
        pins = instance["pins"]
        if "SCD" in pins and "Q" in pins:
            drivers[pins["Q"]] = ("flop", instance)
            flops.append(instance)
        elif re.fullmatch(r"sg13g2_(buf_\d+|dlygate\w+)", instance["type"]) and "X" in pins:
            drivers[pins["X"]] = ("buffer", instance)
    say(f"{len(flops)} scan flops in {arguments.netlist}")

    def predecessor(flop):
        net = flop["pins"]["SCD"]
        while net in drivers and drivers[net][0] == "buffer":
            net = drivers[net][1]["pins"].get("A")
        if net in drivers and drivers[net][0] == "flop":
            return drivers[net][1]
        return None

    for victim in flops:
        upstream = [victim]
        while len(upstream) <= skip and upstream[-1] is not None:
            upstream.append(predecessor(upstream[-1]))
        if upstream[-1] is None or len({id(flop) for flop in upstream}) != len(upstream):
            continue
        donor = upstream[-1]
        old_net = victim["pins"]["SCD"]
        new_net = donor["pins"]["SCD"]
        start, end = victim["span"]
        connections, moved = re.subn(rf"\.SCD\s*\(\s*{re.escape(old_net)}\s*\)", lambda _: f".SCD({new_net} )",
                                   text[start:end])
        if moved != 1 or new_net == old_net:
            continue
        with open(arguments.broken, "w") as file:
            file.write(text[:start] + connections + text[end:])
        say(f"moved SCD of {victim['name']} from {old_net} to {new_net}, the SCD net of {donor['name']}")
        say(f"broken chain is {chains[0]['length'] - skip} flops long, written to {arguments.broken}")
        return
    stop(f"no flop in {arguments.netlist} has {skip} traceable flops ahead of it")


def main():
    parser = argparse.ArgumentParser(description="Scan flush simulation of a gate-level netlist")
    commands = parser.add_subparsers(dest="command", required=True)

    flush = commands.add_parser("run", help="shift a pattern through every chain")
    flush.add_argument("--top", required=True)
    flush.add_argument("--netlist", action="append", required=True, help="netlist file, repeated for each level")
    flush.add_argument("--chains", required=True, help="chain report of the top level")
    flush.add_argument("--clock", default="clk")
    flush.add_argument("--hold", action="append", default=[], help="NAME=0 or NAME=1, an input held through the shift")
    flush.add_argument("--passive", action="append", default=[], help="cell without function, stubbed if it has no model")
    flush.add_argument("--out", required=True, help="run folder")
    flush.add_argument("--margin", type=int, default=512, help="cycles beyond the longest chain")
    flush.add_argument("--q-delay", type=float, default=0.1, help="flop clock-to-output delay in ns")
    flush.add_argument("--timeout", type=int, default=1800, help="seconds for the build and again for the shift")

    broken = commands.add_parser("break", help="write a netlist copy with one chain link moved")
    broken.add_argument("netlist")
    broken.add_argument("chains")
    broken.add_argument("broken")

    arguments = parser.parse_args()
    if arguments.command == "run":
        run(arguments)
    else:
        break_chain(arguments)


if __name__ == "__main__":
    main()
