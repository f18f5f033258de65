#!/usr/bin/env python3

import argparse
import sys
from collections import defaultdict

from endpoints import (CLASSES, SlackError, clock_nets, endpoint_class, input_net, output_nets, read_design,
                       read_slack, read_views)
from netlist import NetlistError


def data_buffers(design, clocks):
    network = clock_nets(design, clocks)
    counts = defaultdict(int)
    on_clock = defaultdict(int)
    names = []
    for instance, (cell_name, _) in design.instances.items():
        if design.cells[cell_name].kind != "buffer":
            continue
        if input_net(design, instance) in network:
            on_clock[cell_name] += 1
        else:
            counts[cell_name] += 1
            names.append(instance)
    return counts, on_clock, names, network


# Classes of the hold endpoints that each net reaches through combinational cells, from a slack table. An
# endpoint that the table does not list (a clock pin, or a pin held by case analysis) counts as unconstrained.
def reached_classes(design, table, starts):
    ends = table.ends["hold"]
    memo = {}

    def successors(net):
        for instance, pin in design.loads.get(net, []):
            if instance != "port" and design.cells[design.instances[instance][0]].kind in ("buffer", "inverter", "logic"):
                yield from output_nets(design, instance)

    def own_classes(net):
        classes = set()
        for instance, pin in design.loads.get(net, []):
            if instance == "port":
                endpoint = pin
            elif design.cells[design.instances[instance][0]].kind in ("buffer", "inverter", "logic"):
                for following in output_nets(design, instance):
                    classes |= memo.get(following, frozenset())
                continue
            else:
                endpoint = f"{instance}/{pin}"
            row = ends.get(endpoint)
            classes.add(endpoint_class(endpoint, row, table.macro_pins) if row else "unconstrained")
        return frozenset(classes)

    for start in starts:
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if net in memo:
                continue
            if expanded:
                memo[net] = own_classes(net)
                continue
            stack.append((net, True))
            stack.extend((following, False) for following in successors(net) if following not in memo)
    return memo


def attribute(design, names, table):
    outputs = {name: output_nets(design, name) for name in names}
    memo = reached_classes(design, table, [net for nets in outputs.values() for net in nets])
    sole = {}
    shared = {}
    for name, nets in outputs.items():
        classes = frozenset().union(*(memo.get(net, frozenset()) for net in nets))
        key = next(iter(classes)) if len(classes) == 1 else ("none" if not classes else "several")
        sole[key] = sole.get(key, 0) + 1
        for kind in classes:
            shared[kind] = shared.get(kind, 0) + 1
    print(f"added data buffers by the hold endpoint classes they reach ({table.path}):")
    print(f"{'class':<18} {'only this':>9} {'among others':>12}")
    for kind in CLASSES + ("unconstrained", "several", "none"):
        if sole.get(kind) or shared.get(kind):
            print(f"{kind:<18} {sole.get(kind, 0):>9} {shared.get(kind, 0):>12}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("synthesized")
    parser.add_argument("final")
    parser.add_argument("liberty", nargs="+", help="Liberty files of the cells and macros")
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--clock", action="append", help="clock port (default clk and ring_clk)")
    parser.add_argument("--top")
    parser.add_argument("--max", type=int, help="most buffers that may be added on data nets")
    parser.add_argument("--list", help="file for the names of the final netlist's data buffers that synthesis did not place")
    parser.add_argument("--endpoints", action="append", default=[],
                        help="slack table whose hold endpoints classify the paths of those buffers; the first "
                             "table that lists an endpoint classifies it")
    options = parser.parse_intermixed_args()
    clocks = options.clock or ["clk", "ring_clk"]

    try:
        views = read_views(options.liberty, options.lef)
        if not any(cell.kind == "buffer" for cell in views.values()):
            raise NetlistError("no buffer cell in the Liberty files")
        synthesized = read_design(options.synthesized, views, options.top)
        final = read_design(options.final, views, synthesized.top)
        before, before_clock, before_names, _ = data_buffers(synthesized, clocks)
        after, after_clock, after_names, network = data_buffers(final, clocks)
    except NetlistError as error:
        print(f"FAIL buffers: {error}")
        sys.exit(1)

    buffer_types = sorted(name for name, cell in views.items() if cell.kind == "buffer")
    print(f"buffers {final.top}: {len(buffer_types)} buffer and delay cell types in the Liberty files, "
          f"clock network of {len(network)} nets from {' '.join(clocks)}")
    print(f"{'cell':<26} {'synthesized':>11} {'final':>7} {'added':>7} {'area um2':>9} {'added um2':>10}")
    total = defaultdict(float)
    for name in sorted(set(before) | set(after)):
        cell = views[name]
        area = cell.size if cell.size is not None else cell.area
        added = after[name] - before[name]
        print(f"{name:<26} {before[name]:>11} {after[name]:>7} {added:>+7} {area:>9.5f} {added * area:>+10.3f}")
        total["synthesized"] += before[name]
        total["final"] += after[name]
        total["area"] += added * area
    added = int(total["final"] - total["synthesized"])
    print(f"{'total':<26} {int(total['synthesized']):>11} {int(total['final']):>7} {added:>+7} {'':>9} "
          f"{total['area']:>+10.3f}")
    print(f"clock network buffers (left out): {sum(before_clock.values())} synthesized, "
          f"{sum(after_clock.values())} final")

    if options.list:
        known = set(before_names)
        with open(options.list, "w") as out:
            for name in sorted(after_names):
                if name not in known:
                    out.write(f"{name}\t{final.instances[name][0]}\n")

    if options.endpoints:
        try:
            tables = [read_slack(path) for path in options.endpoints]
        except SlackError as error:
            print(f"FAIL buffers: {error}")
            sys.exit(1)
        table = tables[0]
        for other in tables[1:]:
            for endpoint, row in other.ends["hold"].items():
                table.ends["hold"].setdefault(endpoint, row)
            table.macro_pins |= other.macro_pins
        table.path = " ".join(options.endpoints)
        known = set(before_names)
        attribute(final, [name for name in after_names if name not in known], table)

    if options.max is not None:
        if added > options.max:
            print(f"FAIL buffers {final.top}: {added} added on data nets, limit {options.max}")
            sys.exit(1)
        print(f"PASS buffers {final.top}: {added} added on data nets, limit {options.max}")


if __name__ == "__main__":
    main()
