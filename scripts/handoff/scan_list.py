#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))

from netlist import Connectivity, NetlistError, read_netlist, read_pin_directions
from rst import generated, ranges, simple_table, wrap
from scan_chains import forward, judge, trace

SELECT_BITS = 4
CONE_LIMIT = 5000
FREE_LIMIT = 16


class ScanError(Exception):
    pass


def read_functions(path):
    with open(path) as handle:
        text = handle.read()
    functions = {}
    for match in re.finditer(r"^module (\w+) \(.*?\);\n(.*?)^endmodule", text, re.S | re.M):
        cell, body = match.groups()
        if re.search(r"\b(reg|always)\b", body):
            continue
        for output, expression in re.findall(r"^\s*assign (\w+) = (.+);$", body, re.M):
            python = expression.replace("1'b0", "0").replace("1'b1", "(-1)")
            if not re.fullmatch(r"[\w\s~&|^()\-]+", python):
                raise ScanError(f"{path}: {cell}.{output}: unparsed function '{expression}'")
            variables = sorted(set(re.findall(r"[A-Za-z_]\w*", python)))
            functions.setdefault(cell, {})[output] = (compile(python, cell, "eval"), variables)
    if not functions:
        raise ScanError(f"{path}: no combinational cell")
    return functions


def repeat(unit, period, count):
    return unit * ((1 << (period * count)) - 1) // ((1 << period) - 1)


# The logic behind one net is evaluated on every value of its free inputs at once: each free input is a
# bit pattern over all rows of the truth table, and the cell functions work on whole patterns.
class Cone:
    def __init__(self, connectivity, functions, root):
        self.connectivity = connectivity
        self.functions = functions
        self.root = root
        self.steps = []
        self.leaves = []
        self.seen = set()
        self.visit(root)

    def visit(self, net):
        if net in self.seen or net.startswith("1'b"):
            return
        self.seen.add(net)
        if len(self.seen) > CONE_LIMIT:
            raise ScanError(f"the logic behind {self.root} is over {CONE_LIMIT} nets")
        drivers = self.connectivity.drivers.get(net, [])
        if len(drivers) != 1:
            raise ScanError(f"net {net} behind {self.root} has {len(drivers)} drivers")
        name, pin = drivers[0]
        function = None if name == "port" else self.functions.get(self.connectivity.cells[name], {}).get(pin)
        if function is None:
            self.leaves.append(net)
            return
        code, variables = function
        pins = self.connectivity.pins[name]
        inputs = {}
        for variable in variables:
            if variable not in pins:
                raise ScanError(f"{name} pin {variable} is not connected")
            inputs[variable] = pins[variable]
            self.visit(pins[variable])
        self.steps.append((net, code, inputs))

    def evaluate(self, fixed):
        free = [net for net in self.leaves if net not in fixed]
        if len(free) > FREE_LIMIT:
            raise ScanError(f"{self.root} depends on {len(free)} free nets")
        rows = 1 << len(free)
        mask = (1 << rows) - 1
        values = {"1'b0": 0, "1'b1": -1}
        for bit, net in enumerate(free):
            half = 1 << bit
            values[net] = repeat(((1 << half) - 1) << half, 2 * half, rows // (2 * half))
        values.update({net: -1 if value else 0 for net, value in fixed.items()})
        for net, code, inputs in self.steps:
            values[net] = eval(code, {}, {variable: values[source] for variable, source in inputs.items()})
        result = values[self.root] & mask
        if result in (0, mask):
            return ("constant", int(result == mask))
        for net in free:
            if result == values[net] & mask:
                return ("net", net, False)
            if result == ~values[net] & mask:
                return ("net", net, True)
        return ("mixed",)


def level_chains(path, models, prefix, blocks=None):
    modules = read_netlist(path)
    directions = read_pin_directions(models)
    for module in modules.values():
        directions.setdefault(module.name, module.directions)
    for block in (blocks or {}).values():
        directions.setdefault(block.name, block.directions)
    tops = [name for name in modules
            if not any(cell == name for other in modules.values() for cell, _, _ in other.instances)]
    if len(tops) != 1:
        raise ScanError(f"{path}: {len(tops)} top modules")
    module = modules[tops[0]]
    connectivity = Connectivity(module, directions)
    chains, problems, broadcast, on_chain = trace(module, connectivity, prefix)
    if not chains:
        raise ScanError(f"{path}: no scan_in port")
    results = judge(module, connectivity, chains, problems, on_chain, at_top=bool(broadcast))
    failures = [text for ok, text in results if not ok]
    if failures:
        raise ScanError(f"{path}: " + "; ".join(failures[:8]))
    for chain in chains:
        chain["clock"] = chain["clocks"][0]
    return module, connectivity, chains, broadcast


def select_sources(connectivity, functions, part_chains, top_chains, broadcast, block_name, top_name, prefix):
    select = [f"scan_sel[{bit}]" for bit in range(SELECT_BITS)]
    if any(net not in connectivity.drivers for net in select):
        raise ScanError(f"the top has no {SELECT_BITS}-bit scan_sel port")
    instances = sorted(name for name, cell in connectivity.cells.items() if cell == block_name)
    if not instances:
        raise ScanError(f"the top has no instance of {block_name}")

    sources = {}
    for instance in instances:
        for chain in part_chains:
            if (chain["index"], instance) not in broadcast:
                raise ScanError(f"scan_in[{chain['index']}] does not reach {instance}")
            net = connectivity.pins[instance].get(f"scan_out[{chain['index']}]")
            if net is None:
                raise ScanError(f"{instance} scan_out[{chain['index']}] is not connected")
            sources[net] = {"level": block_name, "block": instance, "chain": chain,
                            "parity": broadcast[(chain["index"], instance)] ^ chain["inverted"]}
    for chain in top_chains:
        last = chain["flops"][-1]
        pins = connectivity.pins[last]
        net = pins.get("QN") or pins.get("Q")
        stages = {parity for name, _, parity in forward(connectivity, net) if name.startswith(prefix)}
        if len(stages) != 1:
            raise ScanError(f"top chain {chain['index']} does not end in one polarity at the select logic")
        sources[net] = {"level": top_name, "block": None, "chain": chain,
                        "parity": chain["inverted"] ^ stages.pop()}

    outputs = []
    index = 0
    while f"scan_out[{index}]" in connectivity.loads:
        outputs.append(f"scan_out[{index}]")
        index += 1
    selects = {value: [] for value in range(1 << SELECT_BITS)}
    for output in outputs:
        cone = Cone(connectivity, functions, output)
        for value in selects:
            fixed = {net: (value >> bit) & 1 for bit, net in enumerate(select) if net in cone.leaves}
            found = cone.evaluate(fixed)
            if found[0] == "net":
                source = sources.get(found[1])
                if source is None:
                    raise ScanError(f"scan_sel {value} drives {output} from {found[1]}, which ends no chain")
                if "select" in source:
                    raise ScanError(f"{found[1]} reaches scan_out with scan_sel {source['select']} and {value}")
                source.update({"select": value, "scan_out": output, "inverted": source["parity"] ^ found[2]})
                selects[value].append(source)
            elif found[0] == "constant":
                selects[value].append({"constant": found[1], "scan_out": output})
            else:
                raise ScanError(f"scan_sel {value} drives {output} from more than one net")
    missing = [s for s in sources.values() if "select" not in s]
    if missing:
        first = missing[0]
        raise ScanError(f"{len(missing)} chains reach no scan_out port, such as chain {first['chain']['index']} "
                        f"of {first['block'] or 'the top'}")
    return instances, sources, selects


def write_list(path, inputs, part_name, part_chains, sources):
    with open(path, "w") as out:
        out.write(f"# generated by scripts/handoff/scan_list.py from {', '.join(inputs)}; flops in shift order\n")
        for chain in part_chains:
            out.write(f"chain {chain['index']} level {part_name} scan_sel none scan_in scan_in[{chain['index']}] "
                      f"scan_out scan_out[{chain['index']}] length {len(chain['flops'])} clock {chain['clock']} "
                      f"inverted {'yes' if chain['inverted'] else 'no'}\n")
            for position, flop in enumerate(chain["flops"], 1):
                out.write(f"  {position} {flop}\n")
        order = sorted(sources.values(), key=lambda s: (s["select"], s["chain"]["index"]))
        for source in order:
            chain = source["chain"]
            level = source["block"] or source["level"]
            out.write(f"chain {chain['index']} level {level} scan_sel {source['select']} "
                      f"scan_in scan_in[{chain['index']}] scan_out {source['scan_out']} "
                      f"length {len(chain['flops'])} clock {chain['clock']} "
                      f"inverted {'yes' if source['inverted'] else 'no'}\n")
            prefix = f"{source['block']}/" if source["block"] else ""
            for position, flop in enumerate(chain["flops"], 1):
                out.write(f"  {position} {prefix}{flop}\n")


def bus(name, indices):
    return f"``{name}[{indices[0]}]``" if len(indices) == 1 else f"``{name}[{indices[-1]}:{indices[0]}]``"


def write_summary(path, inputs, list_path, run, levels, part_chains, top_chains, instances, sources, selects):
    # select table
    select_rows = []
    for value, found in selects.items():
        chains = [s for s in found if "chain" in s]
        constants = {s["constant"] for s in found if "constant" in s}
        if chains:
            owners = sorted({s["block"] or s["level"] for s in chains})
            text = f"{', '.join(owners)}, chains {ranges([s['chain']['index'] for s in chains])}"
            if constants:
                text += f", other bits constant {'/'.join(map(str, sorted(constants)))}"
        else:
            text = f"constant {'/'.join(map(str, sorted(constants)))}"
        if select_rows and select_rows[-1][1] == text and constants and not chains:
            select_rows[-1][0].append(value)
        else:
            select_rows.append([[value], text])
    select_rows = [[ranges(values), text] for values, text in select_rows]

    # chain table
    by_chain = {}
    for source in sources.values():
        key = (source["level"], source["chain"]["index"])
        by_chain.setdefault(key, []).append(source)
    groups = []
    for level, chains in zip(levels, (part_chains, top_chains)):
        for chain in chains:
            found = by_chain[(level, chain["index"])]
            outs = {s["scan_out"] for s in found}
            alike = (len(chain["flops"]), chain["clock"], tuple(sorted(s["select"] for s in found)),
                     outs == {f"scan_out[{chain['index']}]"})
            last = groups[-1] if groups else None
            if last and last["level"] == level and last["alike"] == alike and last["alike"][3] \
                    and last["indices"][-1] == chain["index"] - 1:
                last["indices"].append(chain["index"])
            else:
                groups.append({"level": level, "alike": alike, "indices": [chain["index"]],
                               "outs": sorted(outs)})
    chain_rows = []
    for group in groups:
        length, clock, values, straight = group["alike"]
        indices = group["indices"]
        outs = bus("scan_out", indices) if straight else ", ".join(f"``{o}``" for o in group["outs"])
        chain_rows.append([ranges(indices), f"``{group['level']}``", str(length), f"``{clock}``",
                           bus("scan_in", indices), outs, ranges(list(values))])

    part_flops = sum(len(c["flops"]) for c in part_chains)
    top_flops = sum(len(c["flops"]) for c in top_chains)
    lines = generated("scripts/handoff/scan_list.py", inputs) + [""]
    lines += ["Scan chains", "===========", ""]
    counted = {2: "two", 3: "three", 4: "four", 5: "five", 6: "six", 7: "seven", 8: "eight"}
    text = (f"``scan_in`` is broadcast to the {counted.get(len(instances), len(instances))} partitions and to "
            f"the top's own chains, and ``scan_sel`` chooses which of them drive ``scan_out``. The partition has "
            f"{len(part_chains)} chains of {part_flops:,} flops in all, the longest of "
            f"{max(len(c['flops']) for c in part_chains)}, and the top has {len(top_chains)} chains of "
            f"{top_flops:,} flops, the longest of {max(len(c['flops']) for c in top_chains)}. The chains were "
            f"traced in the final netlists, and the select was found by evaluating the scan-out logic of the top "
            f"netlist for every value of ``scan_sel``.")
    lines += wrap(text)
    if run:
        lines += [""] + wrap(f"These tables were made from the hand-off netlists of the layout of run {run}.")
    lines += [""] + wrap(f"``make handoff`` writes every chain with its flops in shift order to "
                         f"``{list_path}``.") + [""]
    lines += ["Scan-out select", "---------------", ""]
    lines += simple_table(["``scan_sel``", "``scan_out`` from"], select_rows) + [""]
    lines += ["Chains", "------", ""]
    lines += wrap("Chains of the partition are reached at the top through each of its instances, with the "
                  "``scan_sel`` values given. The ports are those of the top, and a partition on its own has "
                  "ports of the same names.")
    lines += [""] + simple_table(["Chains", "Level", "Length", "Clock", "Scan in", "Scan out", "``scan_sel``"],
                                 chain_rows) + [""]
    with open(path, "w") as out:
        out.write("\n".join(lines))
    return len(chain_rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part", required=True, help="final netlist of the partition")
    parser.add_argument("--top", help="final netlist of the top")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--functions", required=True, help="cell models whose assigns give the functions")
    parser.add_argument("--select-prefix", default="u_scan_mux/")
    parser.add_argument("--list", required=True, help="chain list to write")
    parser.add_argument("--summary", help="reStructuredText summary to write")
    parser.add_argument("--run", help="run whose layout the netlists come from")
    options = parser.parse_args()
    if options.summary and not options.top:
        parser.error("the summary needs the top netlist")

    try:
        functions = read_functions(options.functions)
        part, _, part_chains, _ = level_chains(options.part, options.models, options.select_prefix)
        print(f"scan_list: {options.part}: {len(part_chains)} chains traced")
        inputs = [options.part]
        sources = {}
        if options.top:
            top, connectivity, top_chains, broadcast = level_chains(options.top, options.models,
                                                                  options.select_prefix, {part.name: part})
            print(f"scan_list: {options.top}: {len(top_chains)} chains traced")
            instances, sources, selects = select_sources(connectivity, functions, part_chains, top_chains,
                                                         broadcast, part.name, top.name, options.select_prefix)
            inputs.append(options.top)
        inputs.append(options.functions)
        write_list(options.list, inputs, part.name, part_chains, sources)
        if options.summary:
            rows = write_summary(options.summary, inputs, options.list, options.run, (part.name, top.name),
                                 part_chains, top_chains, instances, sources, selects)
            print(f"scan_list: {len(part_chains) + len(sources)} chains in {rows} rows written to "
                  f"{options.summary}")
    except (ScanError, NetlistError, OSError, KeyError, StopIteration, RecursionError) as error:
        sys.exit(f"scan_list: {error}")
    print(f"scan_list: chain list written to {options.list}")


if __name__ == "__main__":
    main()
