#!/usr/bin/env python3
# Functional patch between two synthesized netlists

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

WIDTH = 8192
MASK = (1 << WIDTH) - 1


def log(message):
    print(f"patch: {message}", flush=True)


# Liberty cells: pin directions, and the function of each output of a combinational cell
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = {"inputs": [], "outputs": {}, "sequential": False}
                    cells[match.group(1)] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                if re.match(r"\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", line):
                    cell["sequential"] = True
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*bus\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin:
                    if match.group(1) == "input":
                        cell["inputs"].append(pin)
                    else:
                        cell["outputs"].setdefault(pin, None)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin:
                    cell["outputs"][pin] = match.group(1)
    for cell in cells.values():
        for function in cell["outputs"].values():
            if function is not None and re.search(r"\bI?QN?N?\b|IQ", function):
                cell["sequential"] = True
    return cells


# Translate a Liberty function into Python over the cell's input pins
def compile_function(function, inputs):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "0", text))
    for index, pin in enumerate(inputs):
        text = re.sub(rf"\b{pin}\b", f"v[{index}]", text)
    return eval(f"lambda v: ({text}) & MASK", {"MASK": MASK})


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


# Flat structural Verilog as written by Yosys: ports and instances with named connections
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        for name in names.split(","):
            name = net_name(name)
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    for cell, name, body in re.findall(r"^  (\w+) (\\\S+ |\S+) \(\n(.*?)\n  \);", text, re.M | re.S):
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = net_name(bit)
            elif net:
                pins[pin] = net_name(net)
        instances[net_name(name)] = (cell, pins)
    return ports, instances


class Netlist:
    def __init__(self, path, cells):
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.leaves = {}
        for name, direction in self.ports.items():
            if direction == "input":
                self.leaves[name] = ("port", name)
        for name, (cell, pins) in self.instances.items():
            if cell not in cells:
                raise SystemExit(f"patch: {path}: no Liberty view of {cell} ({name})")
            view = cells[cell]
            for pin, net in pins.items():
                if base_pin(pin) in view["outputs"]:
                    self.driver[net] = (name, pin)
                    if view["sequential"]:
                        self.leaves[net] = ("register", name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.registers = {name for name, (cell, _) in self.instances.items() if cells[cell]["sequential"]}

    # Give registers new names, as a recoded state machine leaves them numbered only
    def rename(self, names):
        for old_name, new_name in names.items():
            self.instances[new_name] = self.instances.pop(old_name)
            self.registers.discard(old_name)
            self.registers.add(new_name)
        for net, leaf in self.leaves.items():
            if leaf[0] == "register" and leaf[1] in names:
                self.leaves[net] = ("register", names[leaf[1]], leaf[2])
        for net, (name, pin) in self.driver.items():
            if name in names:
                self.driver[net] = (names[name], pin)

    # Order the combinational cells so that every cell follows its drivers
    def levelize(self):
        order = []
        state = {}
        for start in self.instances:
            if self.cells[self.instances[start][0]]["sequential"] or start in state:
                continue
            stack = [(start, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    state[name] = 2
                    order.append(name)
                    continue
                if state.get(name) == 2:
                    continue
                if state.get(name) == 1:
                    raise SystemExit(f"patch: combinational loop through {name}")
                state[name] = 1
                stack.append((name, True))
                cell, pins = self.instances[name]
                for pin in self.cells[cell]["inputs"]:
                    net = pins.get(pin)
                    if net in self.driver and net not in self.leaves:
                        upstream = self.driver[net][0]
                        if state.get(upstream) != 2:
                            stack.append((upstream, False))
        return order

    # Evaluate every net from random leaf values that depend only on the leaf's name
    def simulate(self, seed):
        values = {}
        for net, leaf in self.leaves.items():
            values[net] = random.Random(f"{seed}:{leaf}").getrandbits(WIDTH)
        for name in self.levelize():
            cell, pins = self.instances[name]
            view = self.cells[cell]
            inputs = [values.get(pins.get(pin), 0) for pin in view["inputs"]]
            for pin, function in view["outputs"].items():
                if pin in pins:
                    values[pins[pin]] = view["compiled"][pin](inputs)
        return values

    # The combinational cells behind a net, up to registers, macros and input ports
    def cone(self, net):
        gates = []
        leaves = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.leaves:
                leaves.add(current)
                continue
            if current not in self.driver:
                raise SystemExit(f"patch: net {current} has no driver")
            name = self.driver[current][0]
            if name in gates:
                continue
            gates.append(name)
            cell, pins = self.instances[name]
            for pin in self.cells[cell]["inputs"]:
                if pin in pins:
                    stack.append(pins[pin])
        return gates, leaves


def base_pin(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    # Read both netlists
    cells = read_liberty(args.liberty)
    for cell in cells.values():
        cell["compiled"] = {}
        if not cell["sequential"]:
            for pin, function in cell["outputs"].items():
                if function is None:
                    cell["sequential"] = True
                    break
                cell["compiled"][pin] = compile_function(function, cell["inputs"])
    log(f"{len(cells)} cells in the Liberty views")
    old = Netlist(args.old, cells)
    log(f"{args.old}: {len(old.instances)} cells, {len(old.registers)} registers and macros")
    new = Netlist(args.new, cells)
    log(f"{args.new}: {len(new.instances)} cells, {len(new.registers)} registers and macros")

    # Pair the numbered registers of both netlists in order, as synthesis numbers the state
    # registers of an unchanged state machine in the same order. The simulation below proves the
    # pairing: a wrong pair changes the next state of the registers that read it.
    def numbered(netlist):
        return sorted((name for name in netlist.registers if re.fullmatch(r"_\d+_", name)),
                      key=lambda name: int(name.strip("_")))
    old_numbered = numbered(old)
    new_numbered = numbered(new)
    if len(old_numbered) != len(new_numbered):
        raise SystemExit(f"patch: {len(old_numbered)} numbered registers in {args.old}, {len(new_numbered)} in {args.new}")
    new.rename(dict(zip(new_numbered, old_numbered)))
    for old_name, new_name in zip(old_numbered, new_numbered):
        log(f"  numbered register {new_name} taken as {old_name}")

    # Simulate both on the same leaf values
    log(f"simulating both netlists on {WIDTH} random patterns")
    old_values = old.simulate("eco")
    new_values = new.simulate("eco")

    # Compare every input of each register and macro, and every output port
    changed = []
    compared = 0
    for name in sorted(old.registers & new.registers):
        old_cell, old_pins = old.instances[name]
        new_cell, new_pins = new.instances[name]
        for pin in sorted(set(old_pins) | set(new_pins)):
            if base_pin(pin) not in cells[new_cell]["inputs"]:
                continue
            compared += 1
            if old_values.get(old_pins.get(pin)) != new_values.get(new_pins.get(pin)):
                changed.append((name, pin))
    added = sorted(new.registers - old.registers)
    removed = sorted(old.registers - new.registers)
    new_outputs = sorted(p for p, d in new.ports.items() if d == "output" and p not in old.ports)
    changed_outputs = sorted(p for p, d in new.ports.items() if d == "output" and p in old.ports
                             and old_values.get(p) != new_values.get(p))
    log(f"{compared} register and macro inputs compared, {len(changed)} changed")
    for name, pin in changed:
        log(f"  changed: {name}/{pin}")
    for name in added:
        log(f"  new register: {name} ({new.instances[name][0]})")
    for name in removed:
        log(f"  removed register: {name}")
    for port in new_outputs:
        log(f"  new output: {port}")
    if removed or changed_outputs:
        raise SystemExit(f"patch: removed registers {removed} or changed outputs {changed_outputs}: not handled")
    if any(pin != "D" for _, pin in changed):
        raise SystemExit("patch: a changed input other than D is not handled")

    # Collect the cones of the changed and new registers and of the new outputs
    targets = [(name, "D", new.instances[name][1]["D"]) for name, _ in changed]
    targets += [(name, "D", new.instances[name][1]["D"]) for name in added]
    targets += [(port, "port", port) for port in new_outputs]
    gates = []
    leaves = set()
    report = open(args.report, "w")
    report.write(f"# Written by eco/patch.py from {args.old} and {args.new}\n")
    report.write(f"compared {compared} register and macro inputs on {WIDTH} random patterns\n")
    report.write(f"{'target':48s} {'kind':6s} {'gates':>5s} {'leaves':>6s}\n")
    for name, kind, net in targets:
        cone_gates, cone_leaves = new.cone(net)
        report.write(f"{name:48s} {'new' if name in added or kind == 'port' else 'change':6s} "
                     f"{len(cone_gates):5d} {len(cone_leaves):6d}\n")
        log(f"cone of {name}: {len(cone_gates)} gates, {len(cone_leaves)} leaves")
        for gate in cone_gates:
            if gate not in gates:
                gates.append(gate)
        leaves |= cone_leaves
    report.write(f"gates {len(gates)}, leaves {len(leaves)}\n")
    for name, pin in changed:
        report.write(f"changed {name}/{pin}\n")
    for name in added:
        report.write(f"added {name} {new.instances[name][0]}\n")
    for port in new_outputs:
        report.write(f"output {port}\n")
    report.close()

    # Name the patch's nets
    nets = {}
    for gate in gates:
        cell, pins = new.instances[gate]
        for pin in cells[cell]["outputs"]:
            if pin in pins:
                nets[pins[pin]] = f"eco_net_{len(nets)}"

    # Write the patch for the database
    with open(args.tcl, "w") as out:
        out.write(f"# Generated by eco/patch.py from {args.old} and {args.new}\n")
        out.write("set patch_leaves {\n")
        for net in sorted(leaves):
            leaf = new.leaves[net]
            if leaf[0] == "port":
                out.write(f"  {{{tcl_word(net)} port {tcl_word(leaf[1])}}}\n")
            else:
                out.write(f"  {{{tcl_word(net)} register {tcl_word(leaf[1])} {leaf[2]}}}\n")
        out.write("}\n")
        out.write("set patch_gates {\n")
        for index, gate in enumerate(gates):
            cell, pins = new.instances[gate]
            connections = []
            for pin, net in pins.items():
                connections.append(f"{pin} {tcl_word(nets.get(net, net))}")
            out.write(f"  {{eco_{index} {cell} {{{' '.join(connections)}}}}}\n")
        out.write("}\n")
        out.write("set patch_registers {\n")
        for name in added:
            cell, pins = new.instances[name]
            connections = [f"{pin} {tcl_word(nets.get(net, net))}" for pin, net in pins.items()]
            out.write(f"  {{{tcl_word(name)} {cell} {{{' '.join(connections)}}}}}\n")
        out.write("}\n")
        out.write("set patch_changed {\n")
        for name, pin in changed:
            net = new.instances[name][1][pin]
            out.write(f"  {{{tcl_word(name)} {pin} {tcl_word(nets.get(net, net))}}}\n")
        out.write("}\n")
        out.write("set patch_outputs {\n")
        for port in new_outputs:
            out.write(f"  {{{tcl_word(port)} {tcl_word(nets.get(port, port))}}}\n")
        out.write("}\n")
    log(f"wrote {args.tcl}: {len(gates)} gates, {len(added)} registers, {len(changed)} changed registers")


if __name__ == "__main__":
    sys.exit(main())
