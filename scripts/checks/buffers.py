#!/usr/bin/env python3

import argparse
import sys
from collections import defaultdict

from endpoints import clock_nets, input_net, read_design, read_views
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

    if options.max is not None:
        if added > options.max:
            print(f"FAIL buffers {final.top}: {added} added on data nets, limit {options.max}")
            sys.exit(1)
        print(f"PASS buffers {final.top}: {added} added on data nets, limit {options.max}")


if __name__ == "__main__":
    main()
