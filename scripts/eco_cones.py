#!/usr/bin/env python3
"""Registers whose logic differs between two synthesized netlists, and the
new logic that an ECO puts into the database for them.

Without Liberty files, a register's cone is compared by its structure and
every changed register takes the new netlist's cell and cone. With them
(--liberty) and the database's netlist (--database), each register input is
compared by its function (random vectors, then a yosys proof of the inputs
that agree), and the patch is kept small: a few nets of the database are
driven by new logic where that mends the changed inputs on the vectors,
an input left over takes its own new cone, every new cone ends where the
database already has the function it needs, and the patched netlist is
proved against the new one. A counterexample of a failed proof joins the
vectors and the search runs again."""

import argparse
import gzip
import hashlib
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$")
CELL_CLASS = re.compile(r"^([A-Za-z]+[0-9]*?)(x[0-9p]+f?)?(_ASAP7_75t_[A-Z]+)?$")


def identifier(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def register_name(cell):
    return REGISTER_SUFFIX.sub("", cell)


def cell_class(master):
    match = CELL_CLASS.match(master)
    if not match:
        return master
    return match.group(1)


def is_output(master, pin):
    if master.startswith("fakeram"):
        return pin.startswith("rd_out")
    return pin in OUTPUT_PINS


def read_functions(paths):
    # Output functions of each combinational cell of the Liberty files, as
    # Python expressions over the cell's pin names on bit vectors.
    functions = {}
    token = re.compile(r'cell\s*\(\s*"?([^"\s)]+)"?\s*\)|pin\s*\(\s*"?([^"\s)]+)"?\s*\)|\bfunction\s*:\s*"([^"]*)"')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        cell = pin = None
        for match in token.finditer(text):
            if match.group(1):
                cell, pin = match.group(1), None
                functions.setdefault(cell, {})
            elif match.group(2):
                pin = match.group(2)
            elif cell and pin and not SEQUENTIAL.match(cell):
                expression = match.group(3).strip()
                if not re.fullmatch(r"[A-Za-z0-9_!*+^() ]+", expression):
                    sys.exit(f"eco_cones: function of {cell}/{pin} not read: {expression}")
                python = re.sub(r"\b([01])\b", lambda m: "MASK" if m.group(1) == "1" else "0", expression)
                python = python.replace("!", "~").replace("*", "&").replace("+", "|")
                functions[cell][pin] = (compile(f"({python}) & MASK", f"{cell}/{pin}", "eval"), expression)
    if not functions:
        sys.exit("eco_cones: no cell functions read from the Liberty files")
    return functions


class Values:
    # Values of the netlist's nets on random vectors. Ports, registers'
    # outputs and undriven nets are the leaves; each leaf's vector follows
    # from its name alone, so that two netlists see the same inputs.
    BITS = 8192
    MASK = (1 << BITS) - 1

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.memo = {"1'b0": 0, "1'b1": self.MASK}

    # Vectors added to the random ones: counterexamples of failed proofs,
    # a bit each, by leaf key (a leaf not named is 0 there)
    RANDOM = BITS
    EXTRA = {}

    @classmethod
    def add_vectors(cls, vectors):
        for vector in vectors:
            for key, bit in vector.items():
                if bit:
                    cls.EXTRA[key] = cls.EXTRA.get(key, 0) | (1 << (cls.BITS - cls.RANDOM))
            cls.BITS += 1
        cls.MASK = (1 << cls.BITS) - 1

    def leaf(self, key):
        seed = int.from_bytes(hashlib.sha1(key.encode()).digest()[:8], "big")
        return random.Random(seed).getrandbits(self.RANDOM) | (self.EXTRA.get(key, 0) << self.RANDOM)

    def value(self, net):
        netlist = self.netlist
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current not in netlist.driver or netlist.ports.get(current) == "input":
                self.memo[current] = self.leaf("leaf:" + current)
                stack.pop()
                continue
            cell, pin = netlist.driver[current]
            master, connections = netlist.cells[cell]
            if SEQUENTIAL.match(master):
                self.memo[current] = self.leaf(f"reg:{register_name(cell)}/{pin}")
                stack.pop()
                continue
            if master not in self.functions or pin not in self.functions[master]:
                sys.exit(f"eco_cones: no Liberty function for {master}/{pin}")
            inputs = {p: n for p, n in connections.items() if not is_output(master, p)}
            missing = [n for n in inputs.values() if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            scope = {p: self.memo[n] for p, n in inputs.items()}
            scope["MASK"] = self.MASK
            self.memo[current] = eval(self.functions[master][pin][0], {}, scope)
            stack.pop()
        return self.memo[net]

    def register(self, cells):
        # Class and the value of each input but the clock, of each cell
        parts = []
        for cell in sorted(cells):
            master, connections = self.netlist.cells[cell]
            inputs = sorted((p, n) for p, n in connections.items() if not is_output(master, p) and p != "CLK")
            parts.append((cell_class(master), tuple((p, self.value(n)) for p, n in inputs)))
        return parts


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.ports = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.read(path)

    def read(self, path):
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"\(\*.*?\*\)", "", text)
        body = text[text.index("module"):]
        # A bus port's bits are ports too, by the names that the cells'
        # pins use.
        for direction, msb, lsb, names in re.findall(
                r"^\s*(input|output)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", body, re.M):
            for name in names.split(","):
                self.ports[identifier(name)] = direction
                if msb:
                    for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                        self.ports[f"{identifier(name)}[{bit}]"] = direction
        if re.search(r"^\s*assign\s", body, re.M):
            sys.exit("eco_cones: assign statements are not handled")
        statement = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
        for master, name, pins in statement.findall(body):
            if master in {"module", "input", "output", "wire", "assign"}:
                continue
            connections = {}
            for pin, net in re.findall(r"\.([A-Za-z0-9_\[\]]+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", pins, re.S):
                if net:
                    connections[pin] = identifier(net)
            name = identifier(name)
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                if is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if not self.cells:
            sys.exit(f"eco_cones: no cells read from {path}")

    def registers(self):
        found = defaultdict(list)
        for name, (master, _) in self.cells.items():
            if SEQUENTIAL.match(master):
                found[register_name(name)].append(name)
        return found

    def signature(self, net, memo):
        # Cell classes and leaf names only, so renamed nets and other drive
        # strengths or threshold voltages do not count as a change.
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1") or current in self.ports or current not in self.driver:
                memo[current] = "leaf:" + current
                stack.pop()
                continue
            cell, pin = self.driver[current]
            master, connections = self.cells[cell]
            if SEQUENTIAL.match(master):
                memo[current] = f"reg:{register_name(cell)}/{pin}"
                stack.pop()
                continue
            inputs = sorted((p, n) for p, n in connections.items() if not is_output(master, p))
            missing = [n for _, n in inputs if n not in memo]
            if missing:
                stack.extend(missing)
                continue
            text = cell_class(master) + "/" + pin + "(" + ",".join(f"{p}={memo[n]}" for p, n in inputs) + ")"
            memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return memo[net]

    def register_signature(self, cells, memo):
        parts = []
        for cell in sorted(cells):
            master, connections = self.cells[cell]
            inputs = sorted((p, n) for p, n in connections.items() if not is_output(master, p))
            outputs = sorted(p for p in connections if is_output(master, p))
            parts.append(cell_class(master) + "(" + ",".join(f"{p}={self.signature(n, memo)}" for p, n in inputs)
                         + ")->" + ",".join(outputs))
        return ";".join(parts)

    def cone(self, cells, nets=(), stop=lambda net: False):
        # Combinational cells in front of the given registers' inputs and
        # nets, up to registers, ports, constants and the nets that stop
        # says to end at. Clock pins are left to the database.
        found = {}
        stack = list(nets)
        for cell in cells:
            master, connections = self.cells[cell]
            stack.extend(n for p, n in connections.items() if not is_output(master, p) and p != "CLK")
        while stack:
            net = stack.pop()
            if net not in self.driver or stop(net):
                continue
            cell, _ = self.driver[net]
            master, connections = self.cells[cell]
            if SEQUENTIAL.match(master) or cell in found:
                continue
            found[cell] = True
            stack.extend(n for p, n in connections.items() if not is_output(master, p))
        return list(found)


def clock_sibling(netlist, old_registers, net, cell):
    # A new register takes the clock net of a register that both netlists
    # hold and that the new netlist clocks from the same net, since the
    # database may buffer or delay it. The registers that its output
    # reaches through logic come first, in order of name, then those whose
    # logic it reads, then any: the database clocks each leaf of its tree
    # near the registers on that leaf, and the ECO stage places the new
    # register beside the cells that its output drives. (The first register
    # by name put release 1.1's in_horizon on a leaf of an accumulator,
    # 115 ps late against the scheduler's registers, and placed it 110 um
    # from the take logic that it feeds.)
    def reached(start, forward):
        found, seen, stack = [], set(), [start]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if forward:
                nexts = [c for c, _ in netlist.loads.get(current, [])]
            else:
                nexts = [netlist.driver[current][0]] if current in netlist.driver else []
            for other in nexts:
                master, connections = netlist.cells[other]
                if SEQUENTIAL.match(master):
                    found.append(other)
                else:
                    stack.extend(n for p, n in connections.items() if is_output(master, p) == forward)
        return found
    master, connections = netlist.cells[cell]
    outputs = [n for p, n in connections.items() if is_output(master, p)]
    inputs = [n for p, n in connections.items() if not is_output(master, p) and p != "CLK"]
    groups = [sorted(set(r for n in outputs for r in reached(n, True))),
              sorted(set(r for n in inputs for r in reached(n, False))),
              sorted(netlist.cells)]
    for group in groups:
        for other in group:
            if other != cell and netlist.cells[other][1].get("CLK") == net \
                    and register_name(other) in old_registers:
                return register_name(other)
    sys.exit(f"eco_cones: no register of the database shares the clock of {cell}")


def tcl_word(text):
    return "{" + text + "}"


def leaf_key(netlist, net):
    # The name under which both netlists know a leaf, or None for a net
    # that a combinational cell drives
    if net in ("1'b0", "1'b1"):
        return net
    if net not in netlist.driver or netlist.ports.get(net) == "input":
        return "leaf:" + net
    cell, pin = netlist.driver[net]
    if SEQUENTIAL.match(netlist.cells[cell][0]):
        return f"reg:{register_name(cell)}/{pin}"
    return None


def cone_module(module, prefix, netlist, functions, outputs):
    # A combinational Verilog module of the cones in front of the given
    # nets: inputs are the leaves, named by their key, outputs the nets
    # under the given names. Inner nets take the prefix, so that no inner
    # net of one module has the name of one of the other.
    inner = {}
    leaves = {}
    lines = []
    stack = [net for _, net in outputs]

    def name(net):
        key = leaf_key(netlist, net)
        if key in ("1'b0", "1'b1"):
            return key
        if key is not None:
            leaves.setdefault(key, "l" + hashlib.sha1(key.encode()).hexdigest()[:16])
            return leaves[key]
        if net not in inner:
            inner[net] = f"{prefix}{len(inner)}"
            stack.append(net)
        return inner[net]

    for _, net in outputs:
        name(net)
    done = set()
    while stack:
        net = stack.pop()
        if net in done or leaf_key(netlist, net) is not None:
            continue
        done.add(net)
        cell, pin = netlist.driver[net]
        master, connections = netlist.cells[cell]
        expression = functions[master][pin][1]
        pins = {p: n for p, n in connections.items() if not is_output(master, p)}

        def substitute(match):
            word = match.group(0)
            if word in ("0", "1"):
                return "1'b" + word
            if word not in pins:
                sys.exit(f"eco_cones: {master}/{pin} reads an unconnected pin {word}")
            return name(pins[word])

        text = re.sub(r"[A-Za-z_][A-Za-z0-9_]*|\b[01]\b", substitute, expression)
        text = text.replace("!", "~").replace("*", "&").replace("+", "|")
        lines.append(f"  assign {inner[net]} = {text};")
    ports = [f"input {leaf}" for leaf in sorted(leaves.values())] + [f"output {out}" for out, _ in outputs]
    body = [f"  wire {wire};" for wire in inner.values()]
    body += [f"  assign {out} = {name(net)};" for out, net in outputs]
    return f"module {module}(\n  " + ",\n  ".join(ports) + "\n);\n" + "\n".join(body + lines) + "\nendmodule\n", leaves


def cone_modules(old, new, functions, pairs, folder, file_name):
    # gold (old nets) and gate (new nets) in one file, with the same inputs;
    # returns the file and the leaf keys by input name
    outputs_old = [(f"o{index}", a) for index, (a, _) in enumerate(pairs)]
    outputs_new = [(f"o{index}", b) for index, (_, b) in enumerate(pairs)]
    gold, gold_leaves = cone_module("gold", "g", old, functions, outputs_old)
    gate, gate_leaves = cone_module("gate", "t", new, functions, outputs_new)
    # Both modules need the same inputs, an unused one included.
    for key in sorted(set(gate_leaves) - set(gold_leaves)):
        gold = gold.replace("module gold(\n", f"module gold(\n  input {gate_leaves[key]},\n", 1)
    for key in sorted(set(gold_leaves) - set(gate_leaves)):
        gate = gate.replace("module gate(\n", f"module gate(\n  input {gold_leaves[key]},\n", 1)
    path = f"{folder}/{file_name}"
    with open(path, "w") as stream:
        stream.write("// Generated by scripts/eco_cones.py\n" + gold + gate)
    names = {name: key for key, name in list(gold_leaves.items()) + list(gate_leaves.items())}
    return path, names


def counterexamples(old, new, functions, pairs, folder):
    # One input vector for each pair on which the two nets differ (yosys
    # sat on a miter), as leaf keys and bits
    path, names = cone_modules(old, new, functions, pairs, folder, "eco_cones_cex.v")
    commands = [f"read_verilog {path}", "miter -equiv -flatten -make_outputs gold gate miter", "hierarchy -top miter"]
    commands += [f"sat -show-inputs -prove gold_o{index} gate_o{index}" for index in range(len(pairs))]
    log_path = f"{folder}/eco_cones_cex.log"
    result = subprocess.run(["yosys", "-q", "-l", log_path, "-p", "; ".join(commands)], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"eco_cones: yosys failed, see {log_path}")
    with open(log_path) as stream:
        log = stream.read()
    vectors = []
    for section in log.split("Executing SAT pass")[1:]:
        if "model found: FAIL" not in section:
            continue
        vector = {}
        for name, value in re.findall(r"^\s*\\in_(l[0-9a-f]{16})\s+(\d+)\s", section, re.M):
            vector[names[name]] = int(value)
        if not vector:
            sys.exit(f"eco_cones: a counterexample without inputs in {log_path}")
        vectors.append(vector)
    if not vectors:
        sys.exit(f"eco_cones: no counterexample for pairs that were not proved, see {log_path}")
    return vectors


def prove_equal(old, new, functions, pairs, folder):
    # Proof that each pair of nets (old, new) has one function of the
    # leaves (yosys equiv_simple on two cone modules). Returns the indices
    # of the pairs that are not proved.
    outputs_old = [(f"o{index}", a) for index, (a, _) in enumerate(pairs)]
    outputs_new = [(f"o{index}", b) for index, (_, b) in enumerate(pairs)]
    path, _ = cone_modules(old, new, functions, pairs, folder, "eco_cones_miter.v")
    script = f"read_verilog {path}; equiv_make gold gate equiv; hierarchy -top equiv; equiv_simple; equiv_status"
    result = subprocess.run(["yosys", "-q", "-l", f"{folder}/eco_cones_equiv.log", "-p", script],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"eco_cones: yosys failed, see {folder}/eco_cones_equiv.log")
    with open(f"{folder}/eco_cones_equiv.log") as stream:
        log = stream.read()
    found = re.search(r"Found (\d+) \$equiv cells in equiv:", log)
    if not found or int(found.group(1)) < len(pairs):
        sys.exit("eco_cones: the proof holds fewer equivalence points than pairs")
    unproven = {int(index) for index in re.findall(r"Unproven \$equiv .*: \\o(\d+)_gold \\o\d+_gate", log)}
    summary = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", log)
    if summary and int(summary.group(2)) != len(unproven):
        sys.exit("eco_cones: unproven points that are not the pairs' outputs")
    if not summary and "Equivalence successfully proven" not in log:
        sys.exit("eco_cones: no verdict in the proof's log")
    return unproven


def database_cells(path):
    # Names of the cells of a netlist that the flow wrote from the database
    with open(path) as stream:
        text = stream.read()
    names = set(identifier(name) for name in re.findall(r"^\s*[A-Za-z][A-Za-z0-9_]*\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(",
                                                        text, re.M))
    if not names:
        sys.exit(f"eco_cones: no cells read from {path}")
    return names


def shared_cones(old, new, old_values, new_values, functions, present, register_cells, rewire_nets, folder,
                 exclude=frozenset()):
    # The new cones end at each net whose function a combinational cell of
    # the database already has, so that the patch adds only the logic that
    # is new. A net is taken as a match when its values agree with the old
    # net's on every vector, and kept once the match is proved; a match
    # that is not proved is left out and the cones are walked again. Nets
    # in exclude (behind a substituted net) are not taken.
    index = {}
    for net, (cell, pin) in sorted(old.driver.items()):
        if SEQUENTIAL.match(old.cells[cell][0]) or cell not in present or net in exclude:
            continue
        value = old_values.value(net)
        if value not in (0, Values.MASK):
            index.setdefault(value, (net, cell, pin))
    rejected = set()
    for attempt in range(1, 11):
        cuts = {}

        def stop(net):
            if net in rejected or leaf_key(new, net) is not None:
                return False
            match = index.get(new_values.value(net))
            if match is None:
                return False
            cuts[net] = match
            return True

        cone_cells = new.cone(register_cells, rewire_nets, stop)
        nets = sorted(cuts)
        unproven = prove_equal(old, new, functions, [(cuts[net][0], net) for net in nets], folder) if nets else set()
        print(f"eco_cones: walk {attempt}: {len(cone_cells)} new cells, {len(nets)} nets of the database reused, "
              f"{len(unproven)} matches not proved")
        if not unproven:
            return cone_cells, cuts
        rejected.update(nets[index_] for index_ in unproven)
    sys.exit("eco_cones: matches still unproved after ten walks")


def fan_in(netlist, nets):
    # Combinational nets in front of the given nets, the nets included
    found = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in found or leaf_key(netlist, net) is not None:
            continue
        found.add(net)
        master, connections = netlist.cells[netlist.driver[net][0]]
        stack.extend(n for p, n in connections.items() if not is_output(master, p))
    return found


class Substitution:
    # Values of the database's netlist with some of its nets driven by new
    # logic: each substituted net takes the value of a net of the new
    # netlist (or its inverse), and the cells behind it are evaluated again.
    def __init__(self, old, old_values, functions):
        self.old = old
        self.values = old_values
        self.functions = functions
        self.order_memo = {}

    def fanout_order(self, net):
        # The combinational cells behind a net in an order that evaluates
        # each after its inputs, and the register pins they reach
        if net in self.order_memo:
            return self.order_memo[net]
        old = self.old
        cells = set()
        registers = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if old.ports.get(current) == "output":
                registers.append((None, current))
            for cell, pin in old.loads.get(current, []):
                master, connections = old.cells[cell]
                if SEQUENTIAL.match(master):
                    if pin != "CLK":
                        registers.append((cell, pin))
                    continue
                if cell not in cells:
                    cells.add(cell)
                    stack.extend(n for p, n in connections.items() if is_output(master, p))
        order = []
        state = {}
        for start in sorted(cells):
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                cell, done = stack.pop()
                if done:
                    state[cell] = 2
                    order.append(cell)
                    continue
                if state.get(cell):
                    continue
                state[cell] = 1
                stack.append((cell, True))
                master, connections = old.cells[cell]
                for p, n in connections.items():
                    if is_output(master, p) or n not in old.driver:
                        continue
                    driver = old.driver[n][0]
                    if driver in cells and not state.get(driver):
                        stack.append((driver, False))
        self.order_memo[net] = (order, registers)
        return order, registers

    def propagate(self, changes):
        # Values that differ once the given nets take the given values
        old = self.old
        values = dict(changes)
        cells = []
        registers = []
        seen = set()
        for net in changes:
            order, reached = self.fanout_order(net)
            registers.extend(reached)
            for cell in order:
                if cell not in seen:
                    seen.add(cell)
                    cells.append(cell)
        # One order for several nets: evaluate until nothing changes
        for _ in range(len(changes) + 2):
            moved = False
            for cell in cells:
                master, connections = old.cells[cell]
                scope = {p: values.get(n, self.values.value(n)) for p, n in connections.items() if not is_output(master, p)}
                scope["MASK"] = Values.MASK
                for p, n in connections.items():
                    if not is_output(master, p) or n in changes:
                        continue
                    value = eval(self.functions[master][p][0], {}, scope)
                    if value != values.get(n, self.values.value(n)):
                        values[n] = value
                        moved = True
                    elif n in values and value == self.values.value(n):
                        del values[n]
                        moved = True
            if not moved:
                break
        return values, registers


def find_substitutions(old, new, old_values, new_values, functions, present, mismatch, targets, scope, limit=40):
    # Nets of the database that new logic should drive so that the
    # registers' inputs take the new netlist's functions: greedy, on the
    # random vectors. mismatch maps (register cell, pin) of the database's
    # netlist to the net of the new netlist whose value that input must
    # take; targets the same for every register input in scope.
    substitution = Substitution(old, old_values, functions)
    chosen = []
    applied = {}
    left = dict(mismatch)
    while left and len(chosen) < limit:
        # Candidates: old nets in front of the inputs left, by how many of
        # them they reach, and new nets in front of their targets
        reach = defaultdict(int)
        for (cell, pin) in left:
            for net in fan_in(old, [old.cells[cell][1][pin]]):
                reach[net] += 1
        xs = [net for net in sorted(reach, key=lambda n: (-reach[n], n))
              if old.driver[net][0] in present and net not in applied][:150]
        ys = set()
        for net in left.values():
            ys |= fan_in(new, [net])
        ys = sorted(ys)
        y_values = [(net, new_values.value(net)) for net in ys]
        best = None
        for x in xs:
            x_value = applied.get(x, old_values.value(x))
            ranked = []
            for net, value in y_values:
                for inverted, candidate in ((False, value), (True, value ^ Values.MASK)):
                    distance = (candidate ^ x_value).bit_count()
                    if distance:
                        ranked.append((distance, net, inverted, candidate))
            ranked.sort(key=lambda item: item[:3])
            for distance, net, inverted, candidate in ranked[:4]:
                changes = dict(applied)
                changes[x] = candidate
                values, registers = substitution.propagate(changes)
                fixed = broken = 0
                for cell, pin in set(registers):
                    if cell is None:
                        # An output port keeps its function.
                        broken += pin in values
                        continue
                    value = values.get(old.cells[cell][1][pin], old_values.value(old.cells[cell][1][pin]))
                    key = (cell, pin)
                    if key in targets:
                        good = value == new_values.value(targets[key])
                    else:
                        good = value == old_values.value(old.cells[cell][1][pin])
                    if key in left and good:
                        fixed += 1
                    elif key not in left and not good:
                        broken += 1
                if broken == 0 and fixed > 0 and (best is None or (fixed, -distance) > (best[0], -best[1])):
                    best = (fixed, distance, x, net, inverted, candidate)
            if best and best[0] == len(left):
                break
        if best is None:
            break
        fixed, distance, x, net, inverted, candidate = best
        applied[x] = candidate
        chosen.append((x, net, inverted))
        values, registers = substitution.propagate(applied)
        left = {key: target for key, target in left.items()
                if values.get(old.cells[key[0]][1][key[1]], old_values.value(old.cells[key[0]][1][key[1]]))
                != new_values.value(target)}
        print(f"eco_cones: substitution {len(chosen)}: {x} ({old.driver[x][0]}) takes {'~' if inverted else ''}{net}, "
              f"{fixed} inputs mended, {len(left)} left")
    return chosen, left


def check_patch(old, new, old_registers, new_registers, functions, cells, drives, rewires, replaced, added,
                scope, folder):
    # The database's netlist with the patch applied as the ECO stage applies
    # it, and a proof that every register input in scope, every input that
    # the patch can reach and every output port has the new netlist's
    # function. The ECO stage stops on anything not proved.
    patched = Netlist.__new__(Netlist)
    patched.ports = dict(old.ports)
    patched.cells = {name: (master, dict(connections)) for name, (master, connections) in old.cells.items()}
    old_by_name = {name: cells_[0] for name, cells_ in old_registers.items() if len(cells_) == 1}
    detached = {}
    for driver, pin, _ in drives:
        detached[(driver, pin)] = f"was:{old.cells[driver][1][pin]}"

    def resolve(ref):
        words = ref.split()
        if words[0] == "port":
            return words[1]
        if words[0] in ("register", "old"):
            return old.cells[old_by_name[words[1]]][1][words[2]]
        if words[0] == "cell":
            return detached.get((words[1], words[2]), old.cells[words[1]][1][words[2]])
        if words[0] == "net":
            return "eco:" + words[1]
        if words[0] == "clock":
            return old.cells[old_by_name[words[1]]][1]["CLK"]
        sys.exit(f"eco_cones: unknown reference {ref}")

    for name in replaced:
        for cell in old_registers[name]:
            del patched.cells[cell]
    for (driver, pin), net in detached.items():
        patched.cells[driver][1][pin] = net
    for kind, cell, master, pins in cells:
        # Registers keep the new netlist's names, which the proof's leaves
        # follow; logic cells are named apart from the database's.
        patched.cells[cell if kind == "register" else "eco:" + cell] = (master, {pin: resolve(ref) for pin, ref in pins})
    for name, pins in rewires:
        for pin, ref in pins:
            patched.cells[old_by_name[name]][1][pin] = resolve(ref)
    merged = {}
    for driver, pin, ref in drives:
        merged[resolve(ref)] = old.cells[driver][1][pin]
    for cell, (master, connections) in patched.cells.items():
        for pin, net in connections.items():
            if net in merged:
                connections[pin] = merged[net]
    patched.driver = {}
    patched.loads = defaultdict(list)
    for cell, (master, connections) in patched.cells.items():
        for pin, net in connections.items():
            if is_output(master, pin):
                if net in patched.driver:
                    sys.exit(f"eco_cones: the patch drives {net} twice")
                patched.driver[net] = (cell, pin)
            else:
                patched.loads[net].append((cell, pin))

    # Registers that the patch's cells and driven nets reach
    reached = set()
    stack = [net for cell, (master, connections) in patched.cells.items() if cell.startswith("eco:")
             for pin, net in connections.items() if is_output(master, pin)]
    stack += [old.cells[driver][1][pin] for driver, pin, _ in drives]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, pin in patched.loads.get(net, []):
            master, connections = patched.cells[cell]
            if SEQUENTIAL.match(master):
                reached.add(cell)
            else:
                stack.extend(n for p, n in connections.items() if is_output(master, p))

    patched_registers = patched.registers()
    pairs = []
    owners = []
    for name, new_cells in sorted(new_registers.items()):
        if name not in patched_registers:
            sys.exit(f"eco_cones: register {name} missing after the patch")
        if len(new_cells) != 1 or len(patched_registers[name]) != 1:
            continue
        old_cell, new_cell = patched_registers[name][0], new_cells[0]
        if not any(name.startswith(prefix) for prefix in scope) and old_cell not in reached:
            continue
        for pin, net in sorted(patched.cells[old_cell][1].items()):
            if pin == "CLK" or is_output(patched.cells[old_cell][0], pin):
                continue
            if pin not in new.cells[new_cell][1]:
                sys.exit(f"eco_cones: {name} has pin {pin} only before the patch")
            pairs.append((net, new.cells[new_cell][1][pin]))
            owners.append(f"{name}/{pin}")
    for port, direction in sorted(patched.ports.items()):
        if direction == "output" and port in patched.driver:
            pairs.append((port, port))
            owners.append(f"port {port}")
    # Registers replaced or added are leaves: their output pins must keep
    # their names for the proof, which the patched netlist gives them by
    # the database's names.
    unproven = prove_equal(patched, new, functions, pairs, folder)
    for index in sorted(unproven)[:10]:
        print(f"eco_cones: not proved after the patch: {owners[index]}")
    return unproven, pairs, patched


def build_patch(old, new, old_registers, new_registers, functions, old_values, new_values, present, changed_inputs,
                register_cells, added, args, folder):
    rewired = dict(changed_inputs)
    substitutions = []
    exclude = set()
    if present is not None and rewired:
        mismatch = {}
        for name, pins in rewired.items():
            for pin in pins:
                mismatch[(old_registers[name][0], pin)] = new.cells[new_registers[name][0]][1][pin]
        targets = {}
        for name in old_registers:
            if name in new_registers and len(old_registers[name]) == 1 and len(new_registers[name]) == 1 \
                    and (not args.scope or name.startswith(tuple(args.scope))):
                old_cell, new_cell = old_registers[name][0], new_registers[name][0]
                for pin, net in old.cells[old_cell][1].items():
                    if pin != "CLK" and not is_output(old.cells[old_cell][0], pin) and pin in new.cells[new_cell][1]:
                        targets[(old_cell, pin)] = new.cells[new_cell][1][pin]
        substitutions, left = find_substitutions(old, new, old_values, new_values, functions, present,
                                                 mismatch, targets, args.scope)
        rewired = {}
        for (cell, pin) in sorted(left):
            rewired.setdefault(register_name(cell), []).append(pin)
        substitution = Substitution(old, old_values, functions)
        for x, _, _ in substitutions:
            order, _ = substitution.fanout_order(x)
            for cell in order:
                master, connections = old.cells[cell]
                exclude.update(n for p, n in connections.items() if is_output(master, p))
        for name, pins in rewired.items():
            print(f"eco_cones: rewired {name} at {' '.join(pins)} (left after the substitutions)")

    rewire_nets = [new.cells[cell][1][pin] for name, pins in rewired.items()
                   for cell in new_registers[name] for pin in pins]
    drive_nets = [net for _, net, _ in substitutions]
    cuts = {}
    if present is not None:
        cone_cells, cuts = shared_cones(old, new, old_values, new_values, functions, present, register_cells,
                                        rewire_nets + drive_nets, folder, exclude)
    else:
        cone_cells = new.cone(register_cells, rewire_nets)

    # The patch: new cells with their pins' references, the nets of the
    # database that new logic drives, and the rewired inputs
    cells = []
    for cell in register_cells + sorted(cone_cells):
        master, connections = new.cells[cell]
        pins = []
        for pin, net in sorted(connections.items()):
            if cell in register_cells and register_name(cell) in added and pin == "CLK":
                ref = f"clock {clock_sibling(new, old_registers, net, cell)}"
            elif cell in register_cells and register_name(cell) in added and is_output(master, pin):
                ref = f"net {net}"
            elif cell in register_cells and (pin == "CLK" or is_output(master, pin)):
                ref = f"old {register_name(cell)} {pin}"
            else:
                ref = reference(new, added, net, f"{cell}/{pin}", cuts)
            pins.append((pin, ref))
        cells.append(("register" if cell in register_cells else "logic", cell, master, pins))
    drives = []
    for index, (x, net, inverted) in enumerate(substitutions):
        driver, driver_pin = old.driver[x]
        ref = reference(new, added, net, f"substitution {index}", cuts)
        if inverted or not ref.startswith("net ") or net in cuts or ref in [r for _, _, r in drives]:
            # An inverter, or a buffer from a signal that the database has
            gate = args.inverter if inverted else args.buffer
            out = f"drive{index}"
            cells.append(("logic", f"drive{index}", gate, [("A", ref), ("Y", f"net {out}")]))
            ref = f"net {out}"
        drives.append((driver, driver_pin, ref))
    rewires = []
    for name, pins in rewired.items():
        cell = new_registers[name][0]
        connections = new.cells[cell][1]
        rewires.append((name, [(pin, reference(new, added, connections[pin], f"{cell}/{pin}", cuts)) for pin in pins]))
    return cells, drives, rewires, cuts


def reference(new, added, net, where, cuts):
    # A net of the new netlist as the database must find it: a port, an
    # output pin of a register that both hold, an output pin of a cell of
    # the database with the same function, or a new net.
    if net in cuts:
        return f"cell {cuts[net][1]} {cuts[net][2]}"
    if net in ("1'b0", "1'b1"):
        sys.exit(f"eco_cones: constant {net} at {where}; map ties first")
    if net in new.ports:
        return f"port {net}"
    if net in new.driver and register_name(new.driver[net][0]) in added:
        return f"net {net}"
    if net in new.driver and SEQUENTIAL.match(new.cells[new.driver[net][0]][0]):
        driver, driver_pin = new.driver[net]
        return f"register {register_name(driver)} {driver_pin}"
    return f"net {net}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--scope", action="append", default=[],
                        help="instance prefix of the changed RTL; registers elsewhere are kept")
    parser.add_argument("--liberty", action="append", default=[],
                        help="Liberty file whose cell functions compare the registers' inputs by value")
    parser.add_argument("--database", help="netlist of the database (its cells' names); with --liberty, the new "
                        "cones end at nets that a cell of the database already drives with the same function")
    parser.add_argument("--inverter", default="INVx2_ASAP7_75t_R", help="cell of an inverted substitution")
    parser.add_argument("--buffer", default="BUFx2_ASAP7_75t_R", help="cell that drives a net of the database "
                        "from a signal that the database has")
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    old = Netlist(args.old)
    new = Netlist(args.new)
    old_registers = old.registers()
    new_registers = new.registers()

    # A register's logic is compared by the value of each input on random
    # vectors where Liberty files are given, so that gates that synthesis
    # mapped afresh for the same function do not count as a change, and by
    # the structure of its cone otherwise. A value that differs is a
    # change; values that agree on every vector are taken as equal, which
    # the equivalence check then proves.
    if args.liberty:
        functions = read_functions(args.liberty)
        old_values = Values(old, functions)
        new_values = Values(new, functions)

        def compare(name):
            return old_values.register(old_registers[name]), new_values.register(new_registers[name])
    else:
        old_memo = {}
        new_memo = {}

        def compare(name):
            return (old.register_signature(old_registers[name], old_memo),
                    new.register_signature(new_registers[name], new_memo))

    # Synthesis maps the whole block again, so registers outside the changed
    # RTL can come out with other gates. Those keep the database's logic, and
    # the equivalence check proves them against the new netlist.
    changed = []
    added = []
    removed = []
    outside = []
    rewired = {}
    unsure = []
    for name in sorted(set(old_registers) | set(new_registers)):
        if args.scope and not any(name.startswith(prefix) for prefix in args.scope):
            if name not in old_registers or name not in new_registers:
                sys.exit(f"eco_cones: register {name} appears or vanishes outside the scope")
            outside.append(name)
            continue
        if name not in new_registers:
            removed.append(name)
            continue
        if name not in old_registers:
            added.append(name)
            continue
        before, after = compare(name)
        # A register of one cell whose class and pins stay keeps the
        # database's cell (a scan flop there, with its chain) and takes new
        # logic at the inputs whose value changed. Any other is replaced.
        same_cell = args.liberty and len(before) == 1 and len(after) == 1 and before[0][0] == after[0][0] \
            and [p for p, _ in before[0][1]] == [p for p, _ in after[0][1]]
        if before == after:
            if args.liberty:
                unsure.append(name)
        elif same_cell:
            rewired[name] = [p for (p, a), (_, b) in zip(before[0][1], after[0][1]) if a != b]
        else:
            changed.append(name)

    # Inputs that agree on every vector are proved equal; an input that is
    # not proved is taken as changed.
    if unsure:
        pairs = []
        owners = []
        for name in unsure:
            for old_cell, new_cell in zip(sorted(old_registers[name]), sorted(new_registers[name])):
                old_pins = old.cells[old_cell][1]
                new_pins = new.cells[new_cell][1]
                for pin in sorted(old_pins):
                    if pin == "CLK" or is_output(old.cells[old_cell][0], pin):
                        continue
                    pairs.append((old_pins[pin], new_pins[pin]))
                    owners.append((name, pin))
        unproven = prove_equal(old, new, functions, pairs, os.path.dirname(os.path.abspath(args.tcl)))
        print(f"eco_cones: {len(pairs)} inputs of {len(unsure)} registers agree on {Values.BITS} vectors; "
              f"{len(pairs) - len(unproven)} proved equal, {len(unproven)} not")
        for index in sorted(unproven):
            name, pin = owners[index]
            if len(old_registers[name]) == 1 and len(new_registers[name]) == 1:
                rewired.setdefault(name, []).append(pin)
            elif name not in changed:
                changed.append(name)
        changed.sort()
        rewired = dict(sorted(rewired.items()))

    print(f"eco_cones: {len(old_registers)} registers before, {len(new_registers)} after; "
          f"{len(outside)} outside the scope kept; {len(changed)} replaced, {len(rewired)} rewired, "
          f"{len(added)} added, {len(removed)} removed")
    for kind, names in (("replaced", changed), ("added", added), ("removed", removed)):
        for name in names:
            print(f"eco_cones: {kind} {name}")
    for name, pins in rewired.items():
        print(f"eco_cones: input changed: {name} at {' '.join(pins)}")

    # Where the database's netlist is given, the inputs that changed are
    # first mended by new logic driving a few nets of the database, found
    # on the vectors; an input left over takes its new cone itself. The
    # patch is then proved on the database's netlist; where the proof
    # fails, its counterexamples join the vectors and the search runs
    # again.
    replaced = changed + added
    register_cells = [cell for name in replaced for cell in new_registers[name]]
    present = database_cells(args.database) if args.liberty and args.database else None
    folder = os.path.dirname(os.path.abspath(args.tcl))
    changed_inputs = dict(rewired)
    for attempt in range(1, 9):
        patch = build_patch(old, new, old_registers, new_registers, functions if args.liberty else None,
                            old_values if args.liberty else None, new_values if args.liberty else None,
                            present, changed_inputs, register_cells, added, args, folder)
        cells, drives, rewires, cuts = patch
        if present is None:
            break
        unproven, pairs, patched = check_patch(old, new, old_registers, new_registers, functions, cells, drives,
                                               rewires, changed, added, args.scope, folder)
        print(f"eco_cones: patch {attempt} checked: {len(pairs)} register inputs and output ports, "
              f"{len(unproven)} not proved")
        if not unproven:
            break
        vectors = counterexamples(patched, new, functions, [pairs[index] for index in sorted(unproven)[:24]], folder)
        Values.add_vectors(vectors)
        print(f"eco_cones: {len(vectors)} counterexamples added to the vectors ({Values.BITS} in all)")
        old_values = Values(old, functions)
        new_values = Values(new, functions)
    else:
        sys.exit("eco_cones: no patch proved after eight searches")

    lines = ["# Generated by scripts/eco_cones.py from", f"#   {args.old}", f"#   {args.new}"]
    lines.append("set eco_replaced " + tcl_word(" ".join(tcl_word(n) for n in changed)))
    lines.append("set eco_added " + tcl_word(" ".join(tcl_word(n) for n in added)))
    lines.append("set eco_removed " + tcl_word(" ".join(tcl_word(n) for n in removed)))
    entries = []
    for kind, cell, master, pins in cells:
        words = " ".join(tcl_word(pin) + " " + tcl_word(ref) for pin, ref in pins)
        entries.append("  " + tcl_word(" ".join([tcl_word(kind), tcl_word(cell), tcl_word(master), tcl_word(words)])))
    lines.append("set eco_cells {\n" + "\n".join(entries) + "\n}")
    lines.append("set eco_drives {\n" + "\n".join(
        "  " + tcl_word(" ".join(tcl_word(w) for w in drive)) for drive in drives) + "\n}")
    lines.append("set eco_rewires {\n" + "\n".join(
        "  " + tcl_word(tcl_word(name) + " " + tcl_word(" ".join(tcl_word(p) + " " + tcl_word(r) for p, r in pins)))
        for name, pins in rewires) + "\n}")
    with open(args.tcl, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"eco_cones: {len(register_cells)} register cells, {len(cells) - len(register_cells)} logic cells, "
          f"{len(drives)} nets of the database driven anew, {len(rewires)} registers rewired, "
          f"{len(cuts)} nets of the database read, written to {args.tcl}")


if __name__ == "__main__":
    main()
