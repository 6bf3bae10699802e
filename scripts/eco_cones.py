#!/usr/bin/env python3
"""Registers whose logic differs between two synthesized netlists, and the
fan-in cones of the new netlist that an ECO copies into the database."""

import argparse
import hashlib
import re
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
        for direction, names in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
            for name in names.split(","):
                self.ports[identifier(name)] = direction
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

    def cone(self, cells):
        # Combinational cells in front of the given registers' inputs, up to
        # registers, ports and constants. Clock pins are left to the database.
        found = {}
        stack = []
        for cell in cells:
            master, connections = self.cells[cell]
            stack.extend(n for p, n in connections.items() if not is_output(master, p) and p != "CLK")
        while stack:
            net = stack.pop()
            if net not in self.driver:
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
    # database may buffer or delay it.
    for other, (master, connections) in sorted(netlist.cells.items()):
        if other != cell and connections.get("CLK") == net and register_name(other) in old_registers:
            return register_name(other)
    sys.exit(f"eco_cones: no register of the database shares the clock of {cell}")


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--scope", action="append", default=[],
                        help="instance prefix of the changed RTL; registers elsewhere are kept")
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    old = Netlist(args.old)
    new = Netlist(args.new)
    old_registers = old.registers()
    new_registers = new.registers()
    old_memo = {}
    new_memo = {}

    # Synthesis maps the whole block again, so registers outside the changed
    # RTL can come out with other gates. Those keep the database's logic, and
    # the equivalence check proves them against the new netlist.
    changed = []
    added = []
    removed = []
    outside = []
    for name in sorted(set(old_registers) | set(new_registers)):
        if args.scope and not any(name.startswith(prefix) for prefix in args.scope):
            if name not in old_registers or name not in new_registers:
                sys.exit(f"eco_cones: register {name} appears or vanishes outside the scope")
            outside.append(name)
            continue
        if name not in new_registers:
            removed.append(name)
        elif name not in old_registers:
            added.append(name)
        elif old.register_signature(old_registers[name], old_memo) != new.register_signature(new_registers[name], new_memo):
            changed.append(name)

    print(f"eco_cones: {len(old_registers)} registers before, {len(new_registers)} after; "
          f"{len(outside)} outside the scope kept; {len(changed)} changed, {len(added)} added, {len(removed)} removed")
    for kind, names in (("changed", changed), ("added", added), ("removed", removed)):
        for name in names:
            print(f"eco_cones: {kind} {name}")

    # The new registers and their cones, with each net named as the database
    # must find it: a port, an output pin of a register, or a new net.
    replaced = changed + added
    register_cells = [cell for name in replaced for cell in new_registers[name]]
    cone_cells = new.cone(register_cells)
    lines = ["# Generated by scripts/eco_cones.py from", f"#   {args.old}", f"#   {args.new}"]
    lines.append("set eco_replaced " + tcl_word(" ".join(tcl_word(n) for n in changed)))
    lines.append("set eco_added " + tcl_word(" ".join(tcl_word(n) for n in added)))
    lines.append("set eco_removed " + tcl_word(" ".join(tcl_word(n) for n in removed)))
    entries = []
    for cell in register_cells + sorted(cone_cells):
        master, connections = new.cells[cell]
        pins = []
        for pin, net in sorted(connections.items()):
            if cell in register_cells and register_name(cell) in added and pin == "CLK":
                reference = f"clock {clock_sibling(new, old_registers, net, cell)}"
            elif cell in register_cells and register_name(cell) in added and is_output(master, pin):
                reference = f"net {net}"
            elif cell in register_cells and (pin == "CLK" or is_output(master, pin)):
                reference = f"old {register_name(cell)} {pin}"
            elif net in ("1'b0", "1'b1"):
                sys.exit(f"eco_cones: constant {net} at {cell}/{pin}; map ties first")
            elif net in new.ports:
                reference = f"port {net}"
            elif net in new.driver and register_name(new.driver[net][0]) in added:
                reference = f"net {net}"
            elif net in new.driver and SEQUENTIAL.match(new.cells[new.driver[net][0]][0]):
                driver, driver_pin = new.driver[net]
                reference = f"register {register_name(driver)} {driver_pin}"
            else:
                reference = f"net {net}"
            pins.append(tcl_word(pin) + " " + tcl_word(reference))
        kind = "register" if cell in register_cells else "logic"
        entries.append("  " + tcl_word(" ".join([tcl_word(kind), tcl_word(cell), tcl_word(master), tcl_word(" ".join(pins))])))
    lines.append("set eco_cells {\n" + "\n".join(entries) + "\n}")
    with open(args.tcl, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"eco_cones: {len(register_cells)} register cells and {len(cone_cells)} logic cells written to {args.tcl}")


if __name__ == "__main__":
    main()
