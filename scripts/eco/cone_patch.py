#!/usr/bin/env python3
"""Functional ECO: carry the changed registers' input cones into a routed netlist.

Reads the synthesized netlist that the layout was built from (old), the
synthesized netlist of the patched RTL (new) and the layout's own netlist
(layout). Registers, clock gates, pads and macros keep their names through
synthesis and layout, so they anchor the comparison; combinational logic is
matched by structure from those anchors. Every register, clock gate, macro or
pad input whose driving function differs gets the new cone, built from the
new netlist's cells down to nets that the layout already has. Writes the
edits as Tcl lists for the layout stage, and a report.
"""
import argparse
import json
import os
import random
import subprocess
import tempfile
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(sg13g2_(s?dfr|dll|dlh|s?lgcp|sighold|IOPad)|RM_)")
NAME_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
SINKS = []


# NETLISTS
def read_lef_pins(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+|\d+|[(),;.\[\]:{}]")


def tokens(path):
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S)
    for line in text.splitlines():
        line = line.split("//")[0]
        for token in TOKEN.findall(line):
            yield token


def clean(name):
    if name.startswith("\\"):
        name = name[1:]
    return name


class Netlist:
    def __init__(self, path):
        self.cells = {}        # instance: master
        self.pins = {}         # instance: {pin: net}
        self.inputs = []
        self.outputs = []
        stream = tokens(path)
        keywords = {"module", "endmodule", "wire", "input", "output", "inout", "assign"}
        for token in stream:
            if token in ("input", "output", "inout"):
                names = self._names(stream)
                (self.inputs if token == "input" else self.outputs).extend(names)
            elif token == "wire":
                self._names(stream)
            elif token == "module":
                for skip in stream:
                    if skip == ";":
                        break
            elif token == "assign":
                raise SystemExit(f"{path}: assign statements are not expected in a mapped netlist")
            elif token in keywords or token in ";)":
                continue
            else:
                master = token
                instance = clean(next(stream))
                connections = {}
                assert next(stream) == "("
                while True:
                    token = next(stream)
                    if token == ")":
                        break
                    if token == ",":
                        continue
                    assert token == ".", (path, instance, token)
                    pin = next(stream)
                    assert next(stream) == "("
                    net = next(stream)
                    if net == ")":
                        continue
                    if net == "{":
                        bits = []
                        for part in stream:
                            if part == "}":
                                break
                            if part != ",":
                                bits.append(clean(part))
                        for index, bit in enumerate(reversed(bits)):
                            connections[f"{pin}[{index}]"] = bit
                    else:
                        connections[pin] = clean(net)
                    assert next(stream) == ")"
                assert next(stream) == ";"
                self.cells[instance] = master
                self.pins[instance] = connections

    @staticmethod
    def _names(stream):
        names = []
        numbers = []
        for token in stream:
            if token == ";":
                return names
            if token.isdigit():
                numbers.append(int(token))
            elif token in ",[]:":
                continue
            elif len(numbers) == 2:
                high, low = max(numbers), min(numbers)
                names.extend(f"{clean(token)}[{bit}]" for bit in range(low, high + 1))
            else:
                names.append(clean(token))
        return names


def read_functions(paths):
    functions = defaultdict(dict)
    for path in paths:
        cell = pin = None
        for line in open(path):
            found = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)", line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)", line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
            if found and cell and pin:
                text = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                functions[cell][pin] = compile(text, cell, "eval")
    return functions


class Simulation:
    """Bit-parallel random simulation from the anchors; equal anchors get equal words."""

    def __init__(self, structure, functions, width, seed):
        self.structure = structure
        self.functions = functions
        self.mask = (1 << width) - 1
        self.width = width
        self.seed = seed
        self.values = {}

    def leaf(self, name):
        generator = random.Random(f"{self.seed}:{name}")
        return generator.getrandbits(self.width)

    def value(self, net):
        stack = [net]
        values = self.values
        structure = self.structure
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current.startswith("1'b"):
                values[current] = self.mask if current.endswith("1") else 0
                stack.pop()
                continue
            driver = structure.driver.get(current)
            if driver is None:
                values[current] = self.leaf("undriven:" + current)
                stack.pop()
                continue
            instance, pin = driver
            if instance == "PORT":
                values[current] = self.leaf("port:" + pin)
                stack.pop()
                continue
            master = structure.netlist.cells[instance]
            if SEQUENTIAL.match(master):
                values[current] = self.leaf(f"anchor:{anchor(instance)}/{pin}")
                stack.pop()
                continue
            pins = structure.netlist.pins[instance]
            inputs = {p: n for p, n in pins.items() if structure.directions[master][p] != "OUTPUT"}
            missing = [n for n in inputs.values() if n not in values]
            if missing:
                stack.extend(missing)
                continue
            code = self.functions[master].get(pin)
            if code is None:
                raise SystemExit(f"no function for {master}/{pin}")
            values[current] = eval(code, {}, {p: values[n] for p, n in inputs.items()}) & self.mask
            stack.pop()
        return values[net]


class Miter:
    """Exact comparison of two cones by SAT, on shared anchor variables."""

    def __init__(self, old, new, functions):
        self.structures = {"old": old, "new": new}
        self.cache = {}
        self.functions = functions
        self.tables = {}

    def table(self, master, pin, inputs):
        key = (master, pin, tuple(inputs))
        if key not in self.tables:
            code = self.functions[master][pin]
            rows = []
            for row in range(1 << len(inputs)):
                values = {name: (row >> index) & 1 for index, name in enumerate(inputs)}
                rows.append(eval(code, {}, values) & 1)
            self.tables[key] = rows
        return self.tables[key]

    def variable(self, side, net, state):
        structure = self.structures[side]
        driver = structure.driver.get(net)
        if net.startswith("1'b"):
            key = ("const", net[-1])
        elif driver is None:
            key = ("undriven", side, net)
        elif driver[0] == "PORT":
            key = ("port", driver[1])
        elif SEQUENTIAL.match(structure.netlist.cells[driver[0]]):
            key = ("anchor", anchor(driver[0]), driver[1])
        else:
            key = (side, net)
        if key in state["vars"]:
            return state["vars"][key]
        number = len(state["vars"]) + 1
        state["vars"][key] = number
        if key[0] == "const":
            state["clauses"].append([number] if key[1] == "1" else [-number])
        elif key[0] == side:
            state["todo"].append((side, net, number))
        return number

    def differ(self, old_net, new_net):
        if (old_net, new_net) in self.cache:
            return self.cache[(old_net, new_net)]
        self.cache[(old_net, new_net)] = self.solve(old_net, new_net)
        return self.cache[(old_net, new_net)]

    def solve(self, old_net, new_net):
        state = {"vars": {}, "clauses": [], "todo": []}
        a = self.variable("old", old_net, state)
        b = self.variable("new", new_net, state)
        while state["todo"]:
            side, net, output = state["todo"].pop()
            structure = self.structures[side]
            instance, pin = structure.driver[net]
            master = structure.netlist.cells[instance]
            pins = structure.netlist.pins[instance]
            names = sorted(p for p in pins if structure.directions[master][p] != "OUTPUT")
            variables = [self.variable(side, pins[name], state) for name in names]
            for row, value in enumerate(self.table(master, pin, names)):
                clause = [(-v if (row >> index) & 1 else v) for index, v in enumerate(variables)]
                clause.append(output if value else -output)
                state["clauses"].append(clause)
        difference = len(state["vars"]) + 1
        clauses = state["clauses"] + [[-difference, a, b], [-difference, -a, -b], [difference]]
        with tempfile.NamedTemporaryFile("w", suffix=".cnf", delete=False) as cnf:
            cnf.write(f"p cnf {difference} {len(clauses)}\n")
            for clause in clauses:
                cnf.write(" ".join(map(str, clause)) + " 0\n")
        answer = subprocess.run(["z3", "-dimacs", cnf.name], capture_output=True, text=True).stdout
        os.unlink(cnf.name)
        verdict = [line.split()[1] for line in answer.splitlines() if line.startswith("s ")]
        if verdict not in (["SATISFIABLE"], ["UNSATISFIABLE"]):
            raise SystemExit(f"the SAT solver gave no answer for {new_net}: {answer[:80]}")
        return verdict == ["SATISFIABLE"]


def anchor(instance):
    return NAME_SUFFIX.sub("", instance)


# STRUCTURE
class Structure:
    """Gives each net an integer key: equal keys mean equal logic from the anchors."""

    def __init__(self, netlist, directions, table):
        self.netlist = netlist
        self.directions = directions
        self.table = table
        self.driver = {}
        self.loads = defaultdict(list)
        for instance, master in netlist.cells.items():
            for pin, net in netlist.pins[instance].items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise SystemExit(f"no direction for {master}/{pin}")
                if direction == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        for port in netlist.inputs:
            self.driver[port] = ("PORT", port)
        self.keys = {}
        self.inverse = {}

    def key(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.keys:
                stack.pop()
                continue
            if current.startswith(("1'b", "1'h")):
                self.keys[current] = self.table.setdefault(("C", current[-1]), len(self.table))
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.keys[current] = self.table.setdefault(("U", current), len(self.table))
                stack.pop()
                continue
            instance, pin = driver
            if instance == "PORT":
                self.keys[current] = self.table.setdefault(("P", pin), len(self.table))
                stack.pop()
                continue
            master = self.netlist.cells[instance]
            if SEQUENTIAL.match(master):
                self.keys[current] = self.table.setdefault(("B", anchor(instance), pin), len(self.table))
                stack.pop()
                continue
            inputs = sorted((p, n) for p, n in self.netlist.pins[instance].items()
                            if self.directions[master][p] != "OUTPUT")
            missing = [n for _, n in inputs if n not in self.keys]
            if missing:
                stack.extend(missing)
                continue
            function = master.rsplit("_", 1)[0]
            if function == "sg13g2_buf" or function == "sg13g2_dlygate4sd1" or function.startswith("sg13g2_dlygate"):
                self.keys[current] = self.keys[inputs[0][1]]
            elif function == "sg13g2_inv":
                inner = self.keys[inputs[0][1]]
                self.keys[current] = self.inverse.get(inner) or self.table.setdefault(("N", inner), len(self.table))
                self.inverse[self.keys[current]] = inner
            else:
                signature = ("G", function, pin, tuple((p, self.keys[n]) for p, n in inputs))
                self.keys[current] = self.table.setdefault(signature, len(self.table))
            stack.pop()
        return self.keys[net]


# PATCHED SYNTHESIS
# The old synthesized netlist with the same new cones and the dead old gates
# swept, written by editing its text so that everything else stays as it was.
INSTANCE = re.compile(r"^  (\S+) (\\\S+ |\S+) \(\n(.*?)\);\n", re.S | re.M)


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def write_patched_synthesis(args, old, directions, cells, connections, changed, old_anchor, old_name_of):
    def old_name(net):
        return old_name_of.get(net, net)

    pins = {instance: dict(old.pins[instance]) for instance in old.pins}
    for name in cells:
        pins[name] = {}
    for instance, pin, net in connections:
        pins[instance][pin] = old_name(net)
    dead_start = []
    sink_edits = {}
    new_net_of = {}
    for instance, pin, net in connections:
        new_net_of[net] = old_name(net)
    for name, pin, new_net in changed:
        instance = old_anchor[name]
        dead_start.append(pins[instance][pin])
        sink_edits[(instance, pin)] = None
    # The sinks take the nets that the connections gave the cone outputs
    sink_nets = {}
    for (name, pin, new_net), sink in zip(changed, SINKS):
        sink_nets[(old_anchor[name], pin)] = old_name(sink[2])
    for key, net in sink_nets.items():
        pins[key[0]][key[1]] = net

    # Sweep the gates that nothing reads any more
    readers = defaultdict(int)
    driver = {}
    masters = dict(old.cells)
    masters.update(cells)
    for instance, connection in pins.items():
        for pin, net in connection.items():
            if directions[masters[instance]].get(pin) == "OUTPUT":
                driver[net] = instance
            else:
                readers[net] += 1
    outputs = set(old.outputs)
    removed = set()
    queue = list(dead_start)
    while queue:
        net = queue.pop()
        if readers[net] or net in outputs:
            continue
        instance = driver.get(net)
        if instance is None or instance in removed or SEQUENTIAL.match(masters[instance]) or instance in cells:
            continue
        removed.add(instance)
        for pin, input_net in pins[instance].items():
            if directions[masters[instance]].get(pin) != "OUTPUT":
                readers[input_net] -= 1
                queue.append(input_net)

    text = open(args.old).read()

    def edit(match):
        master, name = match.group(1), match.group(2).strip()
        instance = name[1:] if name.startswith("\\") else name
        if instance in removed:
            return ""
        block = match.group(0)
        for (sink, pin), net in sink_nets.items():
            if sink == instance:
                block, count = re.subn(r"(\.%s\()[^)]*(\))" % re.escape(pin),
                                       lambda m: m.group(1) + verilog_name(net) + m.group(2), block)
                if count != 1:
                    raise SystemExit(f"cannot rewire {instance}/{pin} in {args.old}")
        return block

    text, count = INSTANCE.subn(edit, text)
    if count != len(old.cells):
        raise SystemExit(f"read {count} instances of {len(old.cells)} in {args.old}")
    added = []
    for net in sorted(set(n for _, _, n in connections if n.startswith(args.prefix))):
        added.append(f"  wire {verilog_name(net)};\n")
    for name, master in sorted(cells.items()):
        body = ",\n".join(f"    .{pin}({verilog_name(net)})" for pin, net in sorted(pins[name].items()))
        added.append(f"  {master} {verilog_name(name)} (\n{body}\n  );\n")
    head, tail = text.rsplit("endmodule", 1)
    with open(args.synth_out, "w") as out:
        out.write(head + "".join(added) + "endmodule" + tail)
    print(f"patched synthesis: {len(cells)} cells added, {len(removed)} removed, {len(sink_nets)} register inputs moved")


# PATCH
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist that the layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files with the cells' functions")
    parser.add_argument("--scope", nargs="+", default=[], help="instance name prefixes that the patch may change")
    parser.add_argument("--width", type=int, default=65536, help="random patterns a net")
    parser.add_argument("--match", choices=["structure", "function"], default="structure")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--synth-out", help="also write the old synthesized netlist with the same cones carried in")
    parser.add_argument("--trust-names", action="store_true",
                        help="reuse layout nets by their drivers' names without a proof (the final proof's bad input)")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_lef_pins(args.lef)
    old, new, layout = Netlist(args.old), Netlist(args.new), Netlist(args.layout)
    table = {}
    old_structure = Structure(old, directions, table)
    new_structure = Structure(new, directions, table)

    old_anchor = {anchor(i): i for i, m in old.cells.items() if SEQUENTIAL.match(m)}
    new_anchor = {anchor(i): i for i, m in new.cells.items() if SEQUENTIAL.match(m)}
    layout_anchor = {anchor(i): i for i, m in layout.cells.items() if SEQUENTIAL.match(m)}
    only_new = sorted(set(new_anchor) - set(old_anchor))
    only_old = sorted(set(old_anchor) - set(new_anchor))
    if only_new or only_old:
        raise SystemExit(f"registers differ: added {only_new[:10]}, removed {only_old[:10]}")

    # Nets of the old netlist by key, the first driver found
    old_net_of = {}
    for net in list(old_structure.driver):
        old_net_of.setdefault(old_structure.key(net), net)

    # Changed sinks: anchored inputs whose function differs under random patterns
    functions = read_functions(args.lib)
    old_simulation = Simulation(old_structure, functions, args.width, 1)
    new_simulation = Simulation(new_structure, functions, args.width, 1)
    changed = []
    outside = []
    exact_only = []
    miter = Miter(old_structure, new_structure, functions)
    layout_miter = Miter(Structure(layout, directions, {}), new_structure, functions)
    rejected = []
    for name, new_instance in sorted(new_anchor.items()):
        old_instance = old_anchor[name]
        master = new.cells[new_instance]
        for pin, net in sorted(new.pins[new_instance].items()):
            if directions[master][pin] == "OUTPUT":
                continue
            old_net = old.pins[old_instance].get(pin)
            if old_net is None:
                raise SystemExit(f"{name}/{pin} is new")
            in_scope = not args.scope or name.startswith(tuple(args.scope))
            if new_simulation.value(net) == old_simulation.value(old_net):
                # Random patterns miss a change behind a deep condition, so
                # every input in the scope is also compared exactly.
                if not in_scope or not miter.differ(old_net, net):
                    continue
                exact_only.append(f"{name}/{pin}")
            if not in_scope:
                outside.append(f"{name}/{pin}")
            else:
                changed.append((name, pin, net))
    for port in new.outputs:
        if new_simulation.value(port) != old_simulation.value(port):
            outside.append(f"port {port}")

    # Old nets by function, for the cone's inner nets; only balanced words are trusted
    old_net_of_word = {}
    if args.match == "function":
        low, high = args.width // 8, args.width - args.width // 8
        for net in list(old_structure.driver):
            word = old_simulation.value(net)
            if low <= bin(word).count("1") <= high:
                old_net_of_word.setdefault(word, net)

    # Layout net for a net of the old netlist
    def layout_net(old_net):
        driver = old_structure.driver.get(old_net)
        if old_net.startswith("1'b"):
            return None
        if driver is None:
            return None
        instance, pin = driver
        if instance == "PORT":
            return old_net
        if SEQUENTIAL.match(old.cells[instance]):
            instance = layout_anchor.get(anchor(instance))
            if instance is None:
                return None
        if instance not in layout.cells:
            return None
        return layout.pins[instance].get(pin)

    # Build each changed sink's cone from the new netlist
    cells = {}
    connections = []
    net_name = {}
    reused = {}

    def realise(net):
        if net in net_name:
            return net_name[net]
        key = new_structure.key(net)
        old_net = old_net_of.get(key)
        if old_net is None or layout_net(old_net) is None:
            old_net = old_net_of_word.get(new_simulation.value(net)) if old_net_of_word else None
        target = layout_net(old_net) if old_net is not None else None
        # The layout's repairs may have rebuilt a gate under its old name, so
        # a net is reused only where it is proved equal to the new one.
        if target is not None and not args.trust_names and layout_miter.differ(target, net):
            rejected.append(target)
            target = None
        if target is not None:
            reused[net] = target
            net_name[net] = target
            old_name_of[target] = old_net
            return target
        driver = new_structure.driver.get(net)
        if driver is None or driver[0] == "PORT":
            raise SystemExit(f"cannot reach {net} in the layout")
        instance, pin = driver
        master = new.cells[instance]
        if SEQUENTIAL.match(master):
            layout_instance = layout_anchor[anchor(instance)]
            target = layout.pins[layout_instance][pin]
            net_name[net] = target
            old_name_of[target] = old.pins[old_anchor[anchor(instance)]][pin]
            return target
        created = args.prefix + instance.strip("_").replace(".", "_")
        target = args.prefix + net.strip("_").replace(".", "_").replace("[", "_").replace("]", "")
        net_name[net] = target
        cells[created] = master
        for input_pin, input_net in sorted(new.pins[instance].items()):
            if directions[master][input_pin] == "OUTPUT":
                continue
            if input_net.startswith("1'b"):
                raise SystemExit(f"{instance}/{input_pin} is tied to a constant")
            connections.append((created, input_pin, realise(input_net)))
        connections.append((created, pin, target))
        return target

    old_name_of = {}
    sys.setrecursionlimit(100000)
    sinks = SINKS
    for name, pin, net in changed:
        if name == "PORT":
            raise SystemExit(f"output port {pin} changed; the patch expects only internal changes")
        layout_instance = layout_anchor[name]
        old_net = layout.pins[layout_instance].get(pin)
        sinks.append((layout_instance, pin, realise(net), old_net))

    # The patched layout's changed inputs, proved equal to the new netlist's
    patched = Netlist.__new__(Netlist)
    patched.cells = dict(layout.cells)
    patched.pins = {instance: dict(pins) for instance, pins in layout.pins.items()}
    patched.inputs, patched.outputs = layout.inputs, layout.outputs
    for name, master in cells.items():
        patched.cells[name] = master
        patched.pins[name] = {}
    for instance, pin, net in connections:
        patched.pins[instance][pin] = net
    for instance, pin, net, _ in sinks:
        patched.pins[instance][pin] = net
    proof = Miter(Structure(patched, directions, {}), new_structure, functions)
    for (name, pin, new_net), (instance, _, net, _) in zip(changed, sinks):
        if proof.differ(net, new_net):
            raise SystemExit(f"FAIL  the patched {instance}/{pin} differs from the new netlist")
    print(f"{len(sinks)} patched register inputs proved equal to the new netlist")

    if args.synth_out:
        write_patched_synthesis(args, old, directions, cells, connections, changed, old_anchor, old_name_of)

    # Bounds for the frozen figures: the old cones of the changed inputs in
    # the layout, and the pins of the new and old cones.
    old_cone = set()
    stack = [old_net for _, _, _, old_net in sinks]
    layout_driver = {}
    for instance, master in layout.cells.items():
        for pin, net in layout.pins[instance].items():
            if directions[master].get(pin) == "OUTPUT":
                layout_driver[net] = instance
    while stack:
        instance = layout_driver.get(stack.pop())
        if instance is None or instance in old_cone or SEQUENTIAL.match(layout.cells[instance]):
            continue
        old_cone.add(instance)
        stack.extend(net for pin, net in layout.pins[instance].items()
                     if directions[layout.cells[instance]].get(pin) != "OUTPUT")
    new_pins = sum(1 for instance, _, _ in connections)
    old_pins = sum(len(layout.pins[instance]) for instance in old_cone)

    with open(args.tcl, "w") as out:
        out.write("# Generated by scripts/eco/cone_patch.py; do not edit.\n")
        out.write("set eco_cells {\n")
        for name, master in sorted(cells.items()):
            out.write(f"  {{{{{name}}} {master}}}\n")
        out.write("}\nset eco_connections {\n")
        for instance, pin, net in connections:
            out.write(f"  {{{{{instance}}} {pin} {{{net}}}}}\n")
        out.write("}\nset eco_sinks {\n")
        for instance, pin, net, old_net in sinks:
            out.write(f"  {{{{{instance}}} {pin} {{{net}}} {{{old_net}}}}}\n")
        out.write("}\n")

    report = {
        "changed_sinks": [f"{n}/{p}" for n, p, _ in changed],
        "changed_outside_scope": outside,
        "found_only_by_sat": exact_only,
        "cells_added": len(cells),
        "cells_by_master": dict(sorted(defaultdict(int, {m: list(cells.values()).count(m) for m in set(cells.values())}).items())),
        "nets_reused": len(reused),
        "nets_not_reused": rejected,
        "old_cone_cells": len(old_cone),
        "cone_pins": new_pins,
        "old_cone_pins": old_pins,
        "old_cells": len(old.cells),
        "new_cells": len(new.cells),
    }
    json.dump(report, open(args.report, "w"), indent=1)
    print(json.dumps({k: v for k, v in report.items() if k != "changed_sinks"}))
    print(f"{len(changed)} changed sinks, {len(outside)} outside the scope")
    for item in outside[:40]:
        print(f"  outside: {item}")
    for n, p, _ in changed[:60]:
        print(f"  {n}/{p}")


if __name__ == "__main__":
    main()
