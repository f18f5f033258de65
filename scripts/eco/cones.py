#!/usr/bin/env python3
"""Functional patch for a routed layout from two synthesized netlists.

Finds the registers, outputs and macro inputs whose logic differs between the netlist of the released
RTL and that of the patched RTL, and writes the new netlist's fan-in cones of those points as Tcl edits
for the layout's ECO stage. Leaves (register, macro and port outputs) pair by name.
"""

import argparse
import hashlib
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))

from liberty_cells import expression, read_cells  # noqa: E402
from netlist import NetlistError, read_netlist, read_pin_directions  # noqa: E402

MASK = (1 << 64) - 1
TIE = {"0": "TIELOx1_ASAP7_75t_R", "1": "TIEHIx1_ASAP7_75t_R"}


def function_name(cell):
    """A cell's name without drive strength and threshold, so that sizes of one gate compare equal."""
    return re.sub(r"(x[p\d]+)?_ASAP7_75t_(R|L|SL)$", "", cell)


class Library:
    def __init__(self, paths, models):
        self.outputs = {}
        self.inputs = {}
        self.functions = {}
        self.sequential = set()
        for name, pins in read_pin_directions(models).items():
            self.outputs[name] = [pin for pin, direction in pins.items() if direction == "output"]
            self.inputs[name] = [pin for pin, direction in pins.items() if direction == "input"]
            self.sequential.add(name)
        for path in paths:
            for name, cell in read_cells(path).items():
                outputs = {}
                inputs = []
                for pin in cell["pins"]:
                    direction = pin["attributes"].get("direction")
                    if direction == "output":
                        outputs[pin["args"][0]] = pin["attributes"].get("function")
                    elif direction == "input":
                        inputs.append(pin["args"][0])
                self.outputs[name] = list(outputs)
                self.inputs[name] = inputs
                if cell["state"] or any(flag.startswith("icg") for flag in cell["flags"]):
                    self.sequential.add(name)
                    continue
                for pin, function in outputs.items():
                    if function is None:
                        raise NetlistError(f"{name}/{pin} has no function")
                    text = expression(function).replace("1'b0", "0").replace("1'b1", "MASK")
                    self.functions[(name, pin)] = compile(text, f"{name}/{pin}", "eval")

    def combinational(self, cell):
        return cell in self.outputs and cell not in self.sequential


def flatten(modules, top):
    """Cells of the top as (cell, path, {pin: net}, module) with hierarchical names joined by '/'."""
    cells = []

    def walk(module, prefix, nets):
        for cell, name, pins in module.instances:
            path = prefix + name
            if cell in modules:
                child = modules[cell]
                mapping = {}
                for port, bits in pins.items():
                    for index, bit in enumerate(reversed(child.bits(port))):
                        parent = list(reversed(bits))[index] if index < len(bits) else None
                        if parent is not None:
                            mapping[bit] = nets(parent)
                walk(child, path + "/", lambda net, m=mapping, p=path: m.get(net) or (
                    net if net.startswith("1'b") else f"{p}/{net}"))
                continue
            connections = {}
            for pin, bits in pins.items():
                for index, bit in enumerate(reversed(bits)):
                    connections[pin if len(bits) == 1 else f"{pin}[{index}]"] = nets(bit)
            cells.append((cell, path, connections, module.name))

    root = modules[top]
    walk(root, "", lambda net: net)
    return root, cells


class Design:
    def __init__(self, path, top, library):
        modules = read_netlist(path)
        self.root, self.cells = flatten(modules, top)
        self.library = library
        self.by_name = {path: (cell, pins) for cell, path, pins, _ in self.cells}
        self.parent = {path: module for _, path, _, module in self.cells}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = set()
        self.signatures = {}
        for port in self.root.ports:
            for bit in self.root.bits(port):
                if self.root.directions.get(port) == "input":
                    self.driver[bit] = ("port", bit, None)
                    self.inputs.add(bit)
        for cell, path, pins, _ in self.cells:
            outputs = library.outputs.get(cell)
            if outputs is None:
                raise NetlistError(f"{path}: no Liberty or model gives the pins of {cell}")
            for pin, net in pins.items():
                if net.startswith("1'b"):
                    continue
                if re.sub(r"\[\d+\]$", "", pin) in outputs:
                    self.driver[net] = ("cell", path, pin)
                else:
                    self.loads[net].append((path, pin))

    def leaf(self, net):
        """The identity of a cone's leaf net, shared between the two netlists, or None for a gate output."""
        if net.startswith("1'b"):
            return ("const", net[3:])
        kind, name, pin = self.driver.get(net, ("undriven", net, None))
        if kind == "port":
            return ("port", name)
        if kind == "undriven":
            return ("undriven", name)
        cell = self.by_name[name][0]
        if self.library.combinational(cell):
            return None
        return ("pin", name, pin)

    def evaluate(self, net, values, memo):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                memo[current] = values(leaf)
                stack.pop()
                continue
            _, name, pin = self.driver[current]
            cell, pins = self.by_name[name]
            pending = [pins[p] for p in self.library.inputs[cell] if pins.get(p) is not None and pins[p] not in memo]
            if pending:
                stack.extend(pending)
                continue
            scope = {"MASK": MASK}
            for input_pin in self.library.inputs[cell]:
                scope[input_pin] = memo[pins[input_pin]] if input_pin in pins else 0
            memo[current] = eval(self.library.functions[(cell, pin)], {}, scope) & MASK
            stack.pop()
        return memo[net]

    def signature(self, net):
        """A structural hash of a net's cone: leaves by identity, gates by type and inputs in pin order."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.signatures[current] = hashlib.sha1(repr(leaf).encode()).hexdigest()
                stack.pop()
                continue
            _, name, pin = self.driver[current]
            cell, pins = self.by_name[name]
            inputs = [pins.get(p) for p in self.library.inputs[cell]]
            pending = [n for n in inputs if n is not None and n not in self.signatures]
            if pending:
                stack.extend(pending)
                continue
            text = repr((function_name(cell), pin, [self.signatures.get(n, "open") for n in inputs]))
            self.signatures[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.signatures[net]

    def cone(self, net, stop=lambda net: False):
        """Combinational cells in the fan-in of a net, leaves and nets that stop excluded."""
        found = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or self.leaf(current) is not None or (current != net and stop(current)):
                continue
            seen.add(current)
            _, name, _ = self.driver[current]
            found.append(name)
            cell, pins = self.by_name[name]
            for pin in self.library.inputs[cell]:
                if pin in pins:
                    stack.append(pins[pin])
        return found

    def points(self, modules):
        """Compared points in the named modules: inputs of sequential cells, macros and blocks (clocks
        aside), and the top's outputs."""
        points = {}
        for cell, path, pins, module in self.cells:
            if self.library.combinational(cell) or not any(module.startswith(name) for name in modules):
                continue
            for pin, net in pins.items():
                if self.driver.get(net, (None, None, None))[1:] == (path, pin):
                    continue
                if pin in ("CLK", "clk", "ring_clk", "clk_i"):
                    continue
                points[("pin", path, pin)] = net
        for port in self.root.ports:
            if self.root.directions.get(port) == "output":
                for bit in self.root.bits(port):
                    kind, name, _ = self.driver.get(bit, (None, None, None))
                    if kind == "cell" and any(self.parent[name].startswith(m) for m in modules):
                        points[("out", bit)] = bit
        return points


def leaves(design, net):
    found = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        leaf = design.leaf(current)
        if leaf is not None:
            if leaf[0] != "const":
                found.add(leaf)
            continue
        _, name, _ = design.driver[current]
        cell, pins = design.by_name[name]
        stack.extend(pins[pin] for pin in design.library.inputs[cell] if pin in pins)
    return found


def exhaustive_equal(old, old_net, new, new_net, names):
    """Both cones over every assignment of their leaves, 64 assignments a word."""
    names = sorted(names)
    patterns = [0xAAAAAAAAAAAAAAAA, 0xCCCCCCCCCCCCCCCC, 0xF0F0F0F0F0F0F0F0, 0xFF00FF00FF00FF00,
                0xFFFF0000FFFF0000, 0xFFFFFFFF00000000]
    words = 1 << max(0, len(names) - 6)
    for word in range(words):
        assignment = {}
        for index, leaf in enumerate(names):
            if index < 6:
                assignment[leaf] = patterns[index]
            else:
                assignment[leaf] = MASK if (word >> (index - 6)) & 1 else 0

        def values(leaf):
            if leaf[0] == "const":
                return MASK if leaf[1] == "1" else 0
            return assignment[leaf]

        if old.evaluate(old_net, values, {}) != new.evaluate(new_net, values, {}):
            return False
    return True


def compare(old, new, modules, exhaustive_limit):
    """Points whose logic differs. Equal structure is taken as equal; other cones are compared over every
    leaf assignment where they have few enough leaves, and otherwise counted as changed."""
    old_points = old.points(modules)
    new_points = new.points(modules)
    changed = []
    for point, net in sorted(new_points.items()):
        if point not in old_points:
            changed.append((point, "new"))
            continue
        if old.signature(old_points[point]) == new.signature(net):
            continue
        names = leaves(old, old_points[point]) | leaves(new, net)
        if len(names) > exhaustive_limit:
            changed.append((point, "differs"))
        elif not exhaustive_equal(old, old_points[point], new, net, names):
            changed.append((point, "differs"))
    removed = sorted(point for point in old_points if point not in new_points)
    return changed, removed


def tcl_word(text):
    return "{" + text + "}"


def released_nets(old):
    """Outputs of the released netlist's gates by the structure of their cones."""
    found = defaultdict(list)
    for net, (kind, name, pin) in old.driver.items():
        if kind == "cell" and old.library.combinational(old.by_name[name][0]):
            found[old.signature(net)].append((name, pin))
    return found


def common_prefix(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return length


def write_edits(old, new, changed, out, old_path, new_path):
    """A net of the new cones whose structure a released gate already computes is read from that gate,
    the one nearest in the hierarchy, so that only the logic that differs is added."""
    lines = [f"# generated by scripts/eco/cones.py from {new_path} against {old_path}", ""]
    new_registers = sorted({point[1] for point, kind in changed if kind == "new" and point[0] == "pin"})
    released = released_nets(old)

    def reused(net):
        if new.leaf(net) is not None or new.signature(net) not in released:
            return None
        name = new.driver[net][1]
        return max(released[new.signature(net)], key=lambda gate: common_prefix(gate[0], name))

    cone_cells = []
    seen = set()
    for point, _ in changed:
        net = new.by_name[point[1]][1][point[2]] if point[0] == "pin" else point[1]
        for name in new.cone(net, stop=lambda net: reused(net) is not None):
            if name not in seen:
                seen.add(name)
                cone_cells.append(name)
    created = set(cone_cells) | set(new_registers)
    cone_outputs = {pins[pin] for name in cone_cells for pin, _ in [(p, 0) for p in new.library.outputs[new.by_name[name][0]]]
                    for pins in [new.by_name[name][1]] if pin in pins}
    net_names = {}

    def reference(net):
        gate = reused(net)
        if gate is not None and net not in cone_outputs:
            return f"pin {tcl_word(gate[0])} {gate[1]}"
        leaf = new.leaf(net)
        if leaf is None or (leaf[0] == "pin" and leaf[1] in created):
            if net not in net_names:
                net_names[net] = f"eco_net_{len(net_names)}"
            return f"new {net_names[net]}"
        if leaf[0] == "const":
            return f"const {leaf[1]}"
        if leaf[0] == "port":
            return f"port {tcl_word(leaf[1])}"
        if leaf[0] == "pin":
            return f"pin {tcl_word(leaf[1])} {leaf[2]}"
        raise NetlistError(f"net {net} is undriven in the new netlist")

    lines.append("# registers of the patched RTL")
    for name in new_registers:
        cell, pins = new.by_name[name]
        clock = pins.get("CLK")
        sibling = next((path for path, pin in new.loads[clock] if pin == "CLK" and path not in created), None)
        if sibling is None:
            raise NetlistError(f"{name}: no released register shares its clock")
        lines.append(f"eco_register {tcl_word(name)} {cell} {tcl_word(sibling)}")
    lines.append("")
    lines.append("# fan-in cones")
    for name in cone_cells:
        cell, _ = new.by_name[name]
        lines.append(f"eco_cell {tcl_word('eco/' + name)} {cell}")
    for name in cone_cells:
        cell, pins = new.by_name[name]
        for pin, net in sorted(pins.items()):
            lines.append(f"eco_connect {tcl_word('eco/' + name)} {pin} {reference(net)}")
    for name in new_registers:
        cell, pins = new.by_name[name]
        for pin, net in sorted(pins.items()):
            if pin != "CLK":
                lines.append(f"eco_connect {tcl_word(name)} {pin} {reference(net)}")
    lines.append("")
    lines.append("# changed points of released cells")
    for point, kind in changed:
        if point[0] == "pin" and point[1] in created:
            continue
        if point[0] != "pin":
            raise NetlistError(f"output {point[1]} changed: only register and macro inputs are patched")
        cell, pins = new.by_name[point[1]]
        lines.append(f"eco_rewire {tcl_word(point[1])} {point[2]} {reference(pins[point[2]])}")
    Path(out).write_text("\n".join(lines) + "\n")
    return cone_cells, new_registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--edits", required=True)
    parser.add_argument("--modules", nargs="+", required=True)
    parser.add_argument("--exhaustive-limit", type=int, default=20)
    args = parser.parse_args()

    library = Library(args.liberty, args.models)
    old = Design(args.old, args.top, library)
    new = Design(args.new, args.top, library)
    changed, removed = compare(old, new, args.modules, args.exhaustive_limit)
    if removed:
        for point in removed:
            print(f"removed point {' '.join(point)}")
        raise NetlistError("points of the released netlist are gone; the patch handles added and changed ones")
    cone_cells, new_registers = write_edits(old, new, changed, args.edits, args.old, args.new)
    for point, kind in changed:
        print(f"{kind:8} {' '.join(point)}")
    print(f"{len(changed)} points changed, {len(new_registers)} new registers, {len(cone_cells)} cone cells")
    if not changed:
        raise NetlistError("no point differs: the patch changes nothing")


if __name__ == "__main__":
    try:
        main()
    except NetlistError as error:
        sys.exit(f"cones: {error}")
