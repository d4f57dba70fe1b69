#!/usr/bin/env python3
# Functional ECO cones
#
# Compares the release netlist with the patched one and writes the edits that
# carry the patched logic into the release database. Each net is named by a
# structural hash of its fan-in cone down to flop outputs, macro outputs,
# ports and constants, with buffers passed through. An endpoint whose hash
# differs is changed, so restructured but equal logic counts as changed too.
# The copy of a changed cone stops at any net whose hash the release netlist
# also has, with a driver that the database still holds. Failing that, it
# stops at a release net with the same simulation signature and the same
# boundary signals in its cone, once ABC has proved the two nets equal.

import hashlib
import os
import random
import re
import subprocess
import sys
import tempfile


# Read the cells' pin directions and output functions from Liberty
def read_liberty(path, cells):
    depth = 0
    cell = None
    cell_depth = 0
    group = None
    group_depth = 0
    with open(path) as file:
        for line in file:
            match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match and cell is None:
                cell = match.group(1)
                cell_depth = depth
                cells.setdefault(cell, {"pins": {}, "functions": {}, "sequential": False})
            elif cell is not None:
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match and group is None:
                    group = match.group(2)
                    group_depth = depth
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and group is not None:
                    cells[cell]["pins"].setdefault(group, match.group(1))
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and group is not None and depth == group_depth + 1:
                    cells[cell]["functions"].setdefault(group, match.group(1))
                if re.match(r'\s*(ff|latch|statetable)\s*\(', line):
                    cells[cell]["sequential"] = True
            depth += line.count("{") - line.count("}")
            if group is not None and depth <= group_depth:
                group = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


# Read a flat structural netlist as written by Yosys
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    inputs, outputs = [], []
    for kind, body in re.findall(r"^\s*(input|output)\s+([^;]+);", text, flags=re.M):
        body = body.strip()
        match = re.match(r"\[(\d+):(\d+)\]\s*(\S+)", body)
        names = []
        if match:
            high, low, name = int(match.group(1)), int(match.group(2)), match.group(3)
            names = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        else:
            names = [body]
        (inputs if kind == "input" else outputs).extend(names)
    instances = {}
    pattern = re.compile(r"^\s*(\\\$\w+|\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", flags=re.M | re.S)
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body.strip(), flags=re.S):
            nets = split_nets(value)
            if len(nets) == 1 and not value.strip().startswith("{"):
                pins[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
        instances[clean(name)] = (clean(cell), pins)

    # Take each bit of an assignment as a buffer
    count = 0
    for left, right in re.findall(r"^\s*assign\s+(.*?)\s*=\s*(.*?);", text, flags=re.M | re.S):
        targets = split_nets(left)
        sources = split_nets(right)
        if len(targets) != len(sources):
            raise SystemExit(f"eco-cones: unequal assignment in {path}: {left} = {right}")
        for target, source in zip(targets, sources):
            count += 1
            instances[f"assign_{count}"] = ("$_BUF_", {"A": source, "Y": target})
    return inputs, outputs, instances


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


# Split a connection into bit nets, constants as const0 and const1
def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    nets = []
    for item in re.findall(r"\\\S+|[^\s,]+", text):
        match = re.match(r"(\d+)'b([01xz]+)$", item)
        if match:
            bits = match.group(2).rjust(int(match.group(1)), "0")
            nets.extend("const1" if bit == "1" else "const0" for bit in bits)
        else:
            nets.append(clean(item))
    return nets


# Turn a Liberty function into Python on bit-vector integers
# The result reads its inputs from a dict named pins and the all-ones mask from
# mask, so every pattern of a signature is evaluated at once.
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!()*&+|^']", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise SystemExit(f"eco-cones: cannot read Liberty function {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    # Juxtaposed factors are an AND, as in the Liberty syntax
    def product():
        factors = [factor()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            factors.append(factor())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def factor():
        token = take() if peek() is not None else None
        if token == "!":
            result = f"(mask ^ {factor()})"
        elif token == "(":
            result = either()
            if take() != ")":
                raise SystemExit(f"eco-cones: unbalanced Liberty function {text!r}")
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "mask"
        elif token is not None and re.match(r"[A-Za-z_]", token):
            result = f"pins[{token!r}]"
        else:
            raise SystemExit(f"eco-cones: cannot read Liberty function {text!r}")
        while peek() == "'":
            take()
            result = f"(mask ^ {result})"
        return result

    source = either()
    if position != len(tokens):
        raise SystemExit(f"eco-cones: cannot read Liberty function {text!r}")
    return eval(f"lambda pins, mask: {source}")


# Hash each net's cone
class Design:
    def __init__(self, path, cells):
        self.inputs, self.outputs, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.direction(cell, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.memo = {}
        self.signature = {}
        self.support_memo = {}

    def direction(self, cell, pin):
        if cell.startswith("$_"):
            return "output" if pin in ("Y", "Q") else "input"
        if cell not in self.cells:
            raise SystemExit(f"eco-cones: no Liberty for cell {cell}")
        base = pin.split("[")[0]
        pins = self.cells[cell]["pins"]
        if base not in pins:
            raise SystemExit(f"eco-cones: cell {cell} has no pin {base}")
        return pins[base]

    def kind(self, cell):
        if cell.startswith("$_"):
            if re.match(r"\$_(DFF|SDFF|DLATCH|ALDFF|SR)", cell):
                return "state"
            return "buffer" if cell == "$_BUF_" else "logic"
        if cell in ("sg13g2_tiehi", "sg13g2_tielo"):
            return "tie"
        if not cell.startswith("sg13g2_") or cell.startswith("sg13g2_IOPad"):
            return "macro"
        if self.cells[cell]["sequential"] or "lgcp" in cell:
            return "state"
        if re.match(r"sg13g2_buf_\d+$", cell):
            return "buffer"
        return "logic"

    def hash(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current in ("const0", "const1"):
                self.memo[current] = "C" + current[-1]
                stack.pop()
                continue
            if current not in self.driver:
                self.memo[current] = "P:" + current
                stack.pop()
                continue
            name, pin = self.driver[current]
            cell, pins = self.instances[name]
            kind = self.kind(cell)
            if kind == "tie":
                self.memo[current] = "C1" if cell == "sg13g2_tiehi" else "C0"
                stack.pop()
                continue
            if kind in ("macro", "state"):
                self.memo[current] = f"B:{name}/{pin}"
                stack.pop()
                continue
            inputs = sorted((p, n) for p, n in pins.items() if self.direction(cell, p) != "output")
            waiting = [n for p, n in inputs if n not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            if kind == "buffer":
                self.memo[current] = self.memo[inputs[0][1]]
            else:
                text = cell + "(" + ",".join(f"{p}={self.memo[n]}" for p, n in inputs) + ")"
                self.memo[current] = "H:" + hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]

    # Name the signal that a boundary net carries, or None for a driven net
    def boundary(self, net):
        if net in ("const0", "const1"):
            return None
        if net not in self.driver:
            return "P:" + net
        name, pin = self.driver[net]
        if self.kind(self.instances[name][0]) in ("macro", "state"):
            return f"B:{name}/{pin}"
        return None

    # Simulate the combinational logic on random boundary values
    # A boundary signal gets its value from a generator seeded with its name,
    # so both netlists see the same value on every flop, macro and port.
    def simulate(self, width, seed, compiled):
        mask = (1 << width) - 1
        values = self.signature
        order = sorted(set(self.driver) | {n for n in self.loads if n not in self.driver})
        for net in order:
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                if current in ("const0", "const1"):
                    values[current] = mask if current == "const1" else 0
                    stack.pop()
                    continue
                key = self.boundary(current)
                if key is not None:
                    values[current] = random.Random(f"{seed}:{key}").getrandbits(width)
                    stack.pop()
                    continue
                name, pin = self.driver[current]
                cell, pins = self.instances[name]
                kind = self.kind(cell)
                if kind == "tie":
                    values[current] = mask if cell == "sg13g2_tiehi" else 0
                    stack.pop()
                    continue
                inputs = {p: n for p, n in pins.items() if self.direction(cell, p) != "output"}
                waiting = [n for n in inputs.values() if n not in values]
                if waiting:
                    stack.extend(waiting)
                    continue
                if cell == "$_BUF_":
                    values[current] = values[inputs["A"]]
                else:
                    if (cell, pin) not in compiled:
                        function = self.cells[cell]["functions"].get(pin)
                        if function is None:
                            raise SystemExit(f"eco-cones: no Liberty function for {cell}/{pin}")
                        compiled[(cell, pin)] = compile_function(function)
                    values[current] = compiled[(cell, pin)]({p: values[n] for p, n in inputs.items()}, mask)
                stack.pop()

    # Collect the boundary signals in a net's cone
    def support(self, net):
        if net in self.support_memo:
            return self.support_memo[net]
        found = set()
        seen = {net}
        stack = [net]
        while stack:
            current = stack.pop()
            key = self.boundary(current)
            if key is not None:
                found.add(key)
                continue
            if current not in self.driver:
                continue
            name, pin = self.driver[current]
            cell, pins = self.instances[name]
            for input_pin, input_net in pins.items():
                if self.direction(cell, input_pin) != "output" and input_net not in seen:
                    seen.add(input_net)
                    stack.append(input_net)
        self.support_memo[net] = frozenset(found)
        return self.support_memo[net]

    # Give the cones of some nets as BLIF, boundary signals named by key
    def cone_blif(self, outputs, inputs, compiled):
        names = {}
        lines = []
        seen = set()
        stack = [net for net, _ in outputs]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            key = self.boundary(net)
            if key is not None:
                names[net] = inputs.setdefault(key, f"b{len(inputs)}")
                continue
            names[net] = f"n{len(names)}"
            if net in ("const0", "const1"):
                lines.append(f".names {names[net]}" + ("\n1" if net == "const1" else ""))
                continue
            name, pin = self.driver[net]
            cell, pins = self.instances[name]
            if self.kind(cell) == "tie":
                lines.append(f".names {names[net]}" + ("\n1" if cell == "sg13g2_tiehi" else ""))
                continue
            sources = sorted((p, n) for p, n in pins.items() if self.direction(cell, p) != "output")
            stack.extend(n for p, n in sources)
            lines.append((net, cell, pin, sources))
        text = []
        for line in lines:
            if isinstance(line, str):
                text.append(line)
                continue
            net, cell, pin, sources = line
            text.append(".names " + " ".join(names[n] for p, n in sources) + " " + names[net])
            if cell == "$_BUF_":
                text.append("1 1")
                continue
            size = 1 << len(sources)
            values = {p: sum(1 << row for row in range(size) if row >> index & 1)
                      for index, (p, n) in enumerate(sources)}
            table = compiled[(cell, pin)](values, (1 << size) - 1)
            for row in range(size):
                if table >> row & 1:
                    text.append("".join(str(row >> index & 1) for index in range(len(sources))) + " 1")
        for net, label in outputs:
            text.append(f".names {names[net]} {label}\n1 1")
        return "\n".join(text) + "\n"

    # Every input pin of a flop, clock gate, macro or pad, and every output port
    def endpoints(self):
        found = {}
        for name, (cell, pins) in self.instances.items():
            if self.kind(cell) not in ("macro", "state"):
                continue
            for pin, net in pins.items():
                if self.direction(cell, pin) != "output":
                    found[(name, pin)] = net
        for port in self.outputs:
            found[("PORT", port)] = port
        return found


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def family(cell):
    return re.sub(r"_\d+$", "", cell)


PATTERNS = 65536
SEED = "gsc-eco"


def main():
    if len(sys.argv) < 8:
        raise SystemExit("usage: eco_cones.py RELEASE_GENERIC.v PATCHED_GENERIC.v RELEASE.v PATCHED.v "
                         "DB_CELLS.txt EDITS.txt LIBERTY...")
    release_generic_path, patched_generic_path, release_path, patched_path, db_cells_path, edits_path = sys.argv[1:7]
    cells = {}
    for path in sys.argv[7:]:
        read_liberty(path, cells)
    print(f"eco-cones: read {len(cells)} Liberty cells")

    release = Design(release_path, cells)
    patched = Design(patched_path, cells)
    release_generic = Design(release_generic_path, cells)
    patched_generic = Design(patched_generic_path, cells)
    print(f"eco-cones: release {len(release.instances)} cells, patched {len(patched.instances)}")

    # Cells that the release database holds, by name and master
    db_cells = {}
    with open(db_cells_path) as file:
        for line in file:
            name, master = line.split()
            db_cells[name] = master

    # Find the changed endpoints on the generic netlists
    # Before ABC, unchanged logic keeps its structure, so a hash that differs
    # there marks logic that the RTL change reaches. A generic flop's enable
    # and synchronous reset end up in the mapped flop's D input.
    release_ends = release_generic.endpoints()
    patched_ends = patched_generic.endpoints()
    wanted = set()
    for key, net in sorted(patched_ends.items()):
        name, pin = key
        if name != "PORT" and name not in release_generic.instances:
            continue
        if key not in release_ends:
            raise SystemExit(f"eco-cones: endpoint {name}/{pin} is new on a cell that the release has")
        if release_generic.hash(release_ends[key]) == patched_generic.hash(net):
            continue
        cell = patched_generic.instances[name][0] if name != "PORT" else ""
        if cell.startswith("$_"):
            if pin == "C":
                raise SystemExit(f"eco-cones: the patch changes the clock of {name}, which this stage does not do")
            asynchronous = pin in ("R", "S") and not cell.startswith("$_SDFF")
            wanted.add((name, "RESET_B" if asynchronous else "D"))
        else:
            wanted.add(key)

    # Keep those whose mapped logic differs
    release_mapped = release.endpoints()
    patched_mapped = patched.endpoints()
    changed = []
    for key in sorted(wanted):
        if key not in patched_mapped or key not in release_mapped:
            raise SystemExit(f"eco-cones: endpoint {key[0]}/{key[1]} is missing from a mapped netlist")
        if release.hash(release_mapped[key]) != patched.hash(patched_mapped[key]):
            changed.append(key)
    new_states = sorted(name for name, (cell, pins) in patched.instances.items()
                        if patched.kind(cell) in ("macro", "state") and name not in release.instances)
    removed_states = [name for name, (cell, pins) in release.instances.items()
                      if release.kind(cell) in ("macro", "state") and name not in patched.instances]
    if removed_states:
        raise SystemExit(f"eco-cones: the patch removes state cells, which this stage does not do: {removed_states[:5]}")
    print(f"eco-cones: {len(wanted)} endpoints reached by the change, {len(changed)} of them with other mapped logic, "
          f"{len(new_states)} new state cells")
    for name, pin in changed:
        print(f"eco-cones: changed {name}/{pin}")

    # Count the cells of the changed endpoints' cones in both netlists
    # These bound what the ECO may add and remove (the sign-off goals).
    def cone_cells(design, ends):
        seen = set()
        stack = [ends[key] for key in changed if key in ends]
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited or net not in design.driver:
                continue
            visited.add(net)
            name, pin = design.driver[net]
            cell, pins = design.instances[name]
            if design.kind(cell) not in ("logic", "buffer"):
                continue
            seen.add(name)
            stack.extend(n for p, n in pins.items() if design.direction(cell, p) != "output")
        return seen
    patched_cones = cone_cells(patched, patched_mapped)
    release_cones = cone_cells(release, release_mapped)
    cone_nets = sum(len(set(design.instances[name][1].values()))
                    for design, cone in ((patched, patched_cones), (release, release_cones)) for name in cone)
    print(f"eco-cones: the changed endpoints' cones hold {len(patched_cones)} cells in the patched netlist "
          f"and {len(release_cones)} in the release netlist, with {cone_nets} pins on nets")
    patched_ends = patched_mapped

    # Index the release nets that the database can still give, by hash
    reusable = {}
    for net, (name, pin) in release.driver.items():
        cell, pins = release.instances[name]
        if release.kind(cell) != "logic":
            continue
        if db_cells.get(escape(name)) is None or family(db_cells[escape(name)]) != family(cell):
            continue
        reusable.setdefault(release.hash(net), (name, pin))

    # Index the same release nets by simulation signature
    # A net that is almost always 0 or 1 is left out, because a rare condition
    # such as a full address decode can agree on every pattern by chance.
    compiled = {}
    release.simulate(PATTERNS, SEED, compiled)
    patched.simulate(PATTERNS, SEED, compiled)
    rare = PATTERNS // 100

    def balanced(value):
        return rare <= value.bit_count() <= PATTERNS - rare

    equal_signature = {}
    for net, (name, pin) in sorted(release.driver.items()):
        cell, pins = release.instances[name]
        if release.kind(cell) != "logic":
            continue
        if db_cells.get(escape(name)) is None or family(db_cells[escape(name)]) != family(cell):
            continue
        if balanced(release.signature[net]):
            equal_signature.setdefault(release.signature[net], []).append((net, name, pin))
    print(f"eco-cones: simulated {PATTERNS} patterns, {len(equal_signature)} release signatures reusable")
    tally = {"structural": 0, "functional": 0, "unbalanced": 0, "support": 0, "disproved": 0}

    # Collect the patched nets that a copy can reach
    reach = set()
    changed_keys = set(changed)
    stack = [net for key, net in patched_ends.items() if key in changed_keys]
    for name in new_states:
        cell, pins = patched.instances[name]
        stack.extend(n for p, n in pins.items() if patched.direction(cell, p) != "output")
    while stack:
        net = stack.pop()
        if net in reach:
            continue
        reach.add(net)
        if patched.boundary(net) is None and net in patched.driver:
            name, pin = patched.driver[net]
            cell, pins = patched.instances[name]
            stack.extend(n for p, n in pins.items() if patched.direction(cell, p) != "output")

    # Pair each of them with a release net of equal signature and cone inputs
    candidates = {}
    for net in sorted(reach):
        if net not in patched.driver or patched.boundary(net) is not None:
            continue
        cell = patched.instances[patched.driver[net][0]][0]
        if patched.kind(cell) != "logic" or patched.hash(net) in reusable:
            continue
        value = patched.signature[net]
        if not balanced(value):
            tally["unbalanced"] += 1
            continue
        for release_net, name, pin in equal_signature.get(value, []):
            if release.support(release_net) == patched.support(net):
                candidates[net] = (release_net, name, pin)
                break
        else:
            if value in equal_signature:
                tally["support"] += 1

    # Prove the pairs with the ABC combinational check, dropping the disproved
    # Equal signatures are only a hint, because a function can differ from its
    # partner on a few patterns that random values do not reach, such as a wide
    # decode under an otherwise equal term. ABC names a few failing outputs per
    # run, so the check repeats until the rest are proved.
    rounds = 0
    with tempfile.TemporaryDirectory() as folder:
        while candidates:
            rounds += 1
            if rounds > 500:
                raise SystemExit("eco-cones: the signature pairs did not settle in 500 rounds")
            labels = {f"m{index}": net for index, net in enumerate(sorted(candidates))}
            inputs = {}
            bodies = []
            for design, outputs in ((patched, [(net, label) for label, net in labels.items()]),
                                    (release, [(candidates[net][0], label) for label, net in labels.items()])):
                bodies.append(design.cone_blif(outputs, inputs, compiled))
            for side, body in zip(("patched", "release"), bodies):
                with open(os.path.join(folder, side + ".blif"), "w") as file:
                    file.write(".model cones\n.inputs " + " ".join(sorted(inputs.values())) + "\n")
                    file.write(".outputs " + " ".join(sorted(labels)) + "\n" + body + ".end\n")
            command = f"cec -T 600 -C 1000000 {folder}/patched.blif {folder}/release.blif"
            result = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True)
            verdict = re.search(r"^Networks are (.*?)\.", result.stdout, flags=re.M)
            if result.returncode != 0 or verdict is None:
                raise SystemExit(f"eco-cones: ABC gave no verdict: {result.stdout[-500:]}{result.stderr[-500:]}")
            if verdict.group(1) in ("equivalent", "equivalent after structural hashing"):
                break
            failed = set(re.findall(r"\bm\d+\b", " ".join(
                re.findall(r"^(?:Verification failed for .*|Output m\d+:.*)$", result.stdout, flags=re.M))))
            failed &= set(labels)
            if not failed:
                raise SystemExit(f"eco-cones: ABC result not understood: {result.stdout[-500:]}")
            for label in failed:
                del candidates[labels[label]]
                tally["disproved"] += 1
    print(f"eco-cones: {len(candidates)} signature pairs proved in {rounds} ABC rounds, {tally['disproved']} disproved")

    def functional_match(net):
        if net in candidates:
            return candidates[net][1:]
        return None

    edits = []
    realized = {}
    counter = {"cell": 0, "tie": 0}

    # Give a patched net as a reference in the database, copying its cone where needed
    def realize(net):
        if net in realized:
            return realized[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in realized:
                stack.pop()
                continue
            code = patched.hash(current)
            if code in ("C0", "C1"):
                realized[current] = ("tie", code[1])
                stack.pop()
                continue
            if code.startswith("P:"):
                realized[current] = ("port", current)
                stack.pop()
                continue
            if code.startswith("B:"):
                name, pin = code[2:].rsplit("/", 1)
                if name in new_states:
                    realized[current] = ("new", escape(name) + "/" + pin)
                else:
                    if escape(name) not in db_cells:
                        raise SystemExit(f"eco-cones: {name} is missing from the database")
                    realized[current] = ("db", escape(name), pin)
                stack.pop()
                continue
            if code in reusable:
                name, pin = reusable[code]
                realized[current] = ("db", escape(name), pin)
                tally["structural"] += 1
                stack.pop()
                continue

            # Copy the driver, passing through buffers
            name, pin = patched.driver[current]
            cell, pins = patched.instances[name]
            if patched.kind(cell) != "buffer":
                match = functional_match(current)
                if match is not None:
                    realized[current] = ("db", escape(match[0]), match[1])
                    tally["functional"] += 1
                    stack.pop()
                    continue
            if patched.kind(cell) == "buffer":
                source = [n for p, n in pins.items() if patched.direction(cell, p) != "output"][0]
                if source not in realized:
                    stack.append(source)
                    continue
                realized[current] = realized[source]
                stack.pop()
                continue
            inputs = [(p, n) for p, n in sorted(pins.items()) if patched.direction(cell, p) != "output"]
            waiting = [n for p, n in inputs if n not in realized]
            if waiting:
                stack.extend(waiting)
                continue
            counter["cell"] += 1
            new_name = f"eco1_cell_{counter['cell']}"
            edits.append(("cell", new_name, cell))
            for input_pin, input_net in inputs:
                edits.append(("pin", new_name, input_pin) + realized[input_net])
            realized[current] = ("new", new_name + "/" + pin)
            stack.pop()
        return realized[net]

    # Make the new state cells and their inputs
    for name in new_states:
        cell, pins = patched.instances[name]
        if patched.kind(cell) != "state" or cell != "sg13g2_dfrbpq_1":
            raise SystemExit(f"eco-cones: new state cell {name} is a {cell}, which this stage does not add")
        edits.append(("flop", escape(name), cell))
    for name in new_states:
        cell, pins = patched.instances[name]
        for pin, net in sorted(pins.items()):
            if patched.direction(cell, pin) == "output":
                continue
            edits.append(("pin", escape(name), pin) + realize(net))

    # Reconnect the changed endpoints
    for name, pin in changed:
        reference = realize(patched_ends[(name, pin)])
        edits.append(("end", "PORT" if name == "PORT" else escape(name), pin) + reference)

    with open(edits_path, "w") as file:
        file.write(f"# Generated by flow/gsc/eco_cones.py from {release_path} and {patched_path}\n")
        for edit in edits:
            file.write(" ".join(edit) + "\n")
    copied = sum(1 for edit in edits if edit[0] == "cell")
    print(f"eco-cones: {tally['structural']} nets reused by structure, {tally['functional']} by signature")
    print(f"eco-cones: {tally['unbalanced']} reachable nets with a near-constant signature, "
          f"{tally['support']} with other cone inputs behind an equal signature, "
          f"{tally['disproved']} with a disproved signature pair")
    print(f"eco-cones: {copied} cells copied, {len(new_states)} flops added, {len(changed)} endpoints reconnected")
    print(f"eco-cones: wrote {edits_path}")


if __name__ == "__main__":
    main()
