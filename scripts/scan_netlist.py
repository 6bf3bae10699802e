#!/usr/bin/env python3
"""Scan chain trace and simulation copy of a gate-level netlist of duc."""

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"""
    \\(?P<escaped>\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+ | \d+)
  | (?P<punct>[()\[\]{};:,.=#])
""", re.VERBOSE)

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)
STDCELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.instances = []
        self.assigns = []
        self.master_spans = []


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group(kind)
        tokens.append((kind, value, match.start(kind) - (1 if kind == "escaped" else 0), match.end()))
    return tokens


def parse(path):
    with open(path) as handle:
        text = handle.read()
    text = COMMENT.sub(lambda match: " " * len(match.group(0)), text)
    tokens = tokenize(text)
    netlist = Netlist()
    position = 0

    def peek(offset=0):
        index = position + offset
        return tokens[index] if index < len(tokens) else (None, None, 0, 0)

    def take():
        nonlocal position
        token = peek()
        position += 1
        return token

    def expect(value):
        token = take()
        if token[1] != value:
            raise SyntaxError(f"{path}: expected '{value}' at offset {token[2]}, found '{token[1]}'")

    # One net reference: a name with an optional bit select, a constant,
    # a concatenation or nothing
    def expression():
        kind, value, _, _ = peek()
        if kind in ("name", "escaped"):
            take()
            if peek()[1] == "[":
                take()
                index = take()[1]
                if peek()[1] == ":":
                    take()
                    index += ":" + take()[1]
                expect("]")
                value = f"{value}[{index}]"
            return [value]
        if kind == "number":
            take()
            return ["'const"]
        if value == "{":
            take()
            nets = []
            while True:
                nets += expression()
                if peek()[1] != ",":
                    break
                take()
            expect("}")
            return nets
        return []

    def skip_statement():
        while take()[1] not in (";", None):
            pass

    while peek()[0] is not None:
        kind, value, start, end = take()
        if value == "module":
            if netlist.module is not None:
                raise SyntaxError(f"{path}: more than one module")
            netlist.module = take()[1]
            skip_statement()
        elif value in ("input", "output", "inout", "wire"):
            width = None
            if peek()[1] == "[":
                take()
                msb = int(take()[1])
                expect(":")
                lsb = int(take()[1])
                expect("]")
                width = (msb, lsb)
            while True:
                name = take()[1]
                if value != "wire":
                    netlist.ports[name] = (value, width)
                if take()[1] != ",":
                    break
        elif value == "assign":
            left = expression()
            expect("=")
            right = expression()
            expect(";")
            if len(left) != len(right):
                raise SyntaxError(f"{path}: assign of unequal widths at offset {start}")
            netlist.assigns += list(zip(left, right))
        elif value == "endmodule":
            break
        elif kind in ("name", "escaped"):
            master = value
            if peek()[1] == "#":
                raise SyntaxError(f"{path}: parameterized instance of {master}")
            name = take()[1]
            expect("(")
            pins = {}
            while peek()[1] != ")":
                expect(".")
                pin = take()[1]
                expect("(")
                pins[pin] = expression()
                expect(")")
                if peek()[1] != ")":
                    expect(",")
            expect(")")
            expect(";")
            netlist.instances.append((master, name, pins))
            netlist.master_spans.append((start, end))
        else:
            raise SyntaxError(f"{path}: unexpected '{value}' at offset {start}")
    return netlist, text


def base_name(master):
    match = STDCELL.match(master)
    return match.group(1) if match else None


# Each chain from scan_in[i]: from a net, follow buffers, inverters and
# assigns to the one SI pin or scan_out bit that the net reaches.
def trace_chains(netlist):
    loads = defaultdict(list)
    for index, (master, _, pins) in enumerate(netlist.instances):
        for pin, nets in pins.items():
            for net in nets:
                loads[net].append((index, pin))
    aliases = defaultdict(list)
    for left, right in netlist.assigns:
        aliases[right].append(left)

    width = netlist.ports.get("scan_in", (None, None))[1]
    if width is None or netlist.ports.get("scan_out", (None, None))[1] != width:
        raise SyntaxError("scan_in and scan_out must be buses of equal width")
    chain_count = abs(width[0] - width[1]) + 1
    outputs = {f"scan_out[{bit}]": bit for bit in range(chain_count)}

    def next_stop(net):
        stops = []
        pending = [(net, 0, 0, 0)]
        seen = set()
        while pending:
            net, inverted, buffers, inverters = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                stops.append(("port", outputs[net], inverted, buffers, inverters))
            for alias in aliases.get(net, []):
                pending.append((alias, inverted, buffers, inverters))
            for index, pin in loads.get(net, []):
                master, _, pins = netlist.instances[index]
                base = base_name(master) or ""
                if SCAN_FLOP.match(base) and pin == "SI":
                    stops.append(("flop", index, inverted, buffers, inverters))
                elif pin == "A" and (BUFFER.match(base) or INVERTER.match(base)):
                    invert = 1 if INVERTER.match(base) else 0
                    for output in pins.get("Y", []):
                        pending.append((output, inverted ^ invert, buffers + 1 - invert, inverters + invert))
        return stops

    chains = []
    faults = []
    on_chain = {}
    for chain in range(chain_count):
        net = f"scan_in[{chain}]"
        flops = []
        parity = 0
        buffers = 0
        inverters = 0
        while True:
            stops = next_stop(net)
            if len(stops) != 1:
                where = netlist.instances[flops[-1]][1] if flops else f"scan_in[{chain}]"
                names = [netlist.instances[stop[1]][1] if stop[0] == "flop" else f"scan_out[{stop[1]}]" for stop in stops]
                faults.append(f"chain {chain}: {where} reaches {len(stops)} scan inputs {names[:4]}")
                break
            kind, target, inverted, hop_buffers, hop_inverters = stops[0]
            parity ^= inverted
            buffers += hop_buffers
            inverters += hop_inverters
            if kind == "port":
                if target != chain:
                    faults.append(f"chain {chain}: ends at scan_out[{target}]")
                break
            if target in on_chain:
                faults.append(f"chain {chain}: {netlist.instances[target][1]} is already on chain {on_chain[target]}")
                break
            on_chain[target] = chain
            flops.append(target)
            parity ^= 1
            qn = netlist.instances[target][2].get("QN", [])
            if len(qn) != 1 or qn[0] == "'const":
                faults.append(f"chain {chain}: {netlist.instances[target][1]} has no QN net")
                break
            net = qn[0]
        if not flops:
            faults.append(f"chain {chain}: no scan flops")
        chains.append({"flops": flops, "inverts": parity, "buffers": buffers, "inverters": inverters})

    scan_flops = [index for index, (master, _, _) in enumerate(netlist.instances)
                  if SCAN_FLOP.match(base_name(master) or "")]
    orphans = [netlist.instances[index][1] for index in scan_flops if index not in on_chain]
    if orphans:
        faults.append(f"{len(orphans)} scan flops on no chain, for example {orphans[:5]}")
    return chains, scan_flops, faults


# Simulation copy: every logic cell is read through the platform's RVT model,
# which has the same function as the LVT and SLVT cells. Flops, latches,
# clock gates and macros get a _sim name, which each testbench's own cell
# file defines. A cell without pins (tap, fill) is commented out, which
# relies on the writer putting such an instance on one line.
def simulation_copy(netlist, text):
    pieces = []
    last = 0
    for (master, _, pins), (start, end) in zip(netlist.instances, netlist.master_spans):
        base = base_name(master)
        if base is None:
            replacement = f"{master}_sim"
        elif SEQUENTIAL.match(base):
            replacement = f"{base}_ASAP7_75t_sim"
        else:
            replacement = f"{base}_ASAP7_75t_R"
        pieces.append(text[last:start])
        pieces.append(replacement if pins else "// " + master)
        last = end
    pieces.append(text[last:])
    return "".join(pieces)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", help="write the length and inversion of every chain here")
    parser.add_argument("--simulation", help="write the simulation copy of the netlist here")
    arguments = parser.parse_args()

    try:
        netlist, text = parse(arguments.netlist)
    except (OSError, SyntaxError, ValueError) as error:
        print(f"SCAN NETLIST ERROR {error}")
        return 1
    if netlist.module != "duc":
        print(f"SCAN NETLIST ERROR {arguments.netlist}: top module is {netlist.module}, not duc")
        return 1
    masters = defaultdict(int)
    for master, _, _ in netlist.instances:
        masters[master] += 1
    print(f"{arguments.netlist}: {len(netlist.instances)} instances of {len(masters)} masters")

    if arguments.chains:
        try:
            chains, scan_flops, faults = trace_chains(netlist)
        except SyntaxError as error:
            print(f"SCAN NETLIST ERROR {error}")
            return 1
        print(f"{'chain':>5} {'flops':>6} {'buffers':>7} {'inverters':>9}  output")
        for index, chain in enumerate(chains):
            sense = "inverted" if chain["inverts"] else "true"
            print(f"{index:>5} {len(chain['flops']):>6} {chain['buffers']:>7} {chain['inverters']:>9}  {sense}")
        on_chains = sum(len(chain["flops"]) for chain in chains)
        bases = [base_name(master) or "" for master, _, _ in netlist.instances]
        plain = sum(1 for base in bases if re.match(r"^(DFF|DHL|DLL)", base))
        print(f"scan flops: {len(scan_flops)} in the netlist, {on_chains} on chains, {plain} plain flops and latches")
        for fault in faults:
            print(f"SCAN TRACE FAULT {fault}")
        with open(arguments.chains, "w") as handle:
            for chain in chains:
                handle.write(f"{len(chain['flops'])} {chain['inverts']}\n")
        if faults:
            return 1

    if arguments.simulation:
        with open(arguments.simulation, "w") as handle:
            handle.write(simulation_copy(netlist, text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
