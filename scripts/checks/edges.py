#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys

from faults import rewire
from netlist import Connectivity, NetlistError, read_netlist, read_pin_directions
from scan_chains import INVERTER, REPEATER, forward

PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
MODULE_NAME = re.compile(r"^\s*module\s+(\w+)", re.M)
PHYSICAL_CELL = re.compile(r"^[ \t]*(?!module\b)[A-Za-z_]\w*[ \t]+\S+[ \t]*\([ \t]*\)[ \t]*;[ \t]*\n", re.M)


class CheckError(Exception):
    pass


def verilog_name(name):
    return name if PLAIN_NAME.match(name) else "\\" + name + " "


def net_text(module, net):
    match = re.match(r"^(.+)\[(\d+)\]$", net)
    if match and match.group(1) in module.ranges:
        return f"{verilog_name(match.group(1))}[{match.group(2)}]"
    return verilog_name(net)


def macro_name(macro):
    return "/".join(macro["path"] + [macro["instance"]])


def reference(path, pin):
    return ".".join(["bench", "dut"] + [verilog_name(part) for part in path] + [pin])


# netlist tracing

def driver_of(connectivity, net):
    drivers = connectivity.drivers.get(net, [])
    if len(drivers) != 1:
        raise CheckError(f"net {net} has {len(drivers)} drivers")
    return drivers[0]


def gate_behind(connectivity, net):
    inverted = False
    for _ in range(64):
        name, pin = driver_of(connectivity, net)
        if name == "port":
            raise CheckError(f"net {net} comes from port {pin}, not from a clock gate in the same module")
        cell = connectivity.cells[name]
        if cell.startswith("ICG"):
            if inverted:
                raise CheckError(f"{name} reaches net {net} inverted")
            return name
        if not REPEATER.match(cell):
            raise CheckError(f"net {net} is driven by {cell} {name}, not by a clock gate")
        inverted ^= bool(INVERTER.match(cell))
        net = connectivity.pins[name]["A"]
    raise CheckError(f"no clock gate within 64 cells of net {net}")


def port_behind(connectivity, net):
    for _ in range(64):
        name, pin = driver_of(connectivity, net)
        if name == "port":
            return pin
        if not REPEATER.match(connectivity.cells[name]):
            raise CheckError(f"clock net {net} is driven by {connectivity.cells[name]} {name}")
        net = connectivity.pins[name]["A"]
    raise CheckError(f"no port within 64 cells of net {net}")


def is_flop(connectivity, name):
    pins = connectivity.pins[name]
    return "CLK" in pins and "D" in pins


def flop_of(connectivity, net):
    for name, pin, _ in forward(connectivity, net):
        if name != "port" and pin == "D" and is_flop(connectivity, name):
            return name
    return None


def trace_macro(connectivity, macro):
    pins = connectivity.pins[macro]
    for pin in ("clk", "ce_in", "we_in"):
        if pin not in pins:
            raise CheckError(f"macro {macro} has no {pin} connection")

    ram_gate = gate_behind(connectivity, pins["clk"])
    gate_pins = connectivity.pins[ram_gate]
    sinks = forward(connectivity, gate_pins["GCLK"])
    if sinks != [(macro, "clk", False)]:
        names = ", ".join(f"{name}/{pin}" for name, pin, _ in sinks)
        raise CheckError(f"clock gate {ram_gate} of {macro} drives {names}")

    outputs = sorted((pin for pin in pins if pin.startswith("rd_out")), key=lambda pin: int(pin[7:-1]))
    rd_gate = None
    rd_bits = 0
    for pin in outputs:
        flop = flop_of(connectivity, pins[pin])
        if flop is None:
            continue
        gate = gate_behind(connectivity, connectivity.pins[flop]["CLK"])
        if rd_gate not in (None, gate):
            raise CheckError(f"read register of {macro} is clocked by both {rd_gate} and {gate}")
        rd_gate = gate
        rd_bits += 1
    if rd_gate is None:
        raise CheckError(f"no read output of {macro} reaches a flop")
    if rd_gate == ram_gate:
        raise CheckError(f"{macro} and its read register share the clock gate {ram_gate}")

    leaves = {}
    for name, pin, inverted in forward(connectivity, connectivity.pins[rd_gate]["GCLK"]):
        if name == "port" or pin != "CLK" or not is_flop(connectivity, name) or inverted:
            raise CheckError(f"read clock gate {rd_gate} of {macro} reaches {name}/{pin}"
                             + (" inverted" if inverted else ""))
        leaves.setdefault(connectivity.pins[name]["CLK"], []).append(name)

    return {
        "cell": connectivity.cells[macro],
        "ram_gate": ram_gate,
        "rd_gate": rd_gate,
        "rd_bits": rd_bits,
        "rd_flops": sum(len(flops) for flops in leaves.values()),
        "leaves": [sorted(flops)[0] for _, flops in sorted(leaves.items())],
        "clock": port_behind(connectivity, gate_pins["CLK"]),
    }


def sram_cells(paths):
    cells = set()
    for path in paths:
        with open(path) as handle:
            cells.update(MODULE_NAME.findall(handle.read()))
    return cells


def read_design(paths, models, srams, top):
    modules = {}
    for path in paths:
        for name, module in read_netlist(path).items():
            if name in modules:
                raise CheckError(f"module {name} is defined twice in {', '.join(paths)}")
            modules[name] = module
    if top not in modules:
        raise CheckError(f"no module {top} in {', '.join(paths)}")
    directions = read_pin_directions(models)
    for name, module in modules.items():
        directions[name] = module.directions
    return modules, directions, sram_cells(srams)


def find_macros(modules, directions, macro_cells, top):
    traced = {}
    found = []

    def visit(name, path):
        module = modules[name]
        if name not in traced:
            connectivity = Connectivity(module, directions)
            traced[name] = []
            for cell, instance, _ in module.instances:
                if cell in macro_cells:
                    macro = trace_macro(connectivity, instance)
                    macro["instance"] = instance
                    traced[name].append(macro)
        for macro in traced[name]:
            found.append(dict(macro, path=path))
        for cell, instance, _ in module.instances:
            if cell in modules:
                visit(cell, path + [instance])

    visit(top, [])
    return sorted(found, key=lambda macro: macro["path"] + [macro["instance"]])


# monitor

def monitor_text(bench, clock, macros):
    leaf_first = []
    leaf_count = []
    total = 0
    for macro in macros:
        leaf_first.append(total)
        leaf_count.append(len(macro["leaves"]))
        total += len(macro["leaves"])

    lines = [
        "`timescale 1ns/1ps",
        "",
        "module edges_run;",
        "",
        f"  localparam int MACROS = {len(macros)};",
        f"  localparam int LEAVES = {total};",
        "  localparam int LEAF_FIRST[MACROS] = '{" + ", ".join(map(str, leaf_first)) + "};",
        "  localparam int LEAF_COUNT[MACROS] = '{" + ", ".join(map(str, leaf_count)) + "};",
        "",
        f"  {bench} bench ();",
        "",
        "  // probes",
        f"  wire clk = {reference([], clock)};",
        f"  wire test_mode = {reference([], 'test_mode')};",
        "  wire [MACROS-1:0] ram_clk;",
        "  wire [MACROS-1:0] ram_ce;",
        "  wire [MACROS-1:0] ram_we;",
        "  wire [LEAVES-1:0] rd_clk;",
        "",
    ]
    for index, macro in enumerate(macros):
        instance_path = macro["path"] + [macro["instance"]]
        lines.append(f"  assign ram_clk[{index}] = {reference(instance_path, 'clk')};")
        lines.append(f"  assign ram_ce[{index}] = {reference(instance_path, 'ce_in')};")
        lines.append(f"  assign ram_we[{index}] = {reference(instance_path, 'we_in')};")
        for leaf, flop in enumerate(macro["leaves"]):
            flop_ref = reference(macro["path"] + [flop], "CLK")
            lines.append(f"  assign rd_clk[{leaf_first[index] + leaf}] = {flop_ref};")
    lines += [
        "",
        "  // edge counts",
        "  int ram_edges[MACROS];",
        "  int rd_edges[LEAVES];",
        "",
        "  for (genvar i = 0; i < MACROS; i++) begin : g_ram",
        "    always @(posedge ram_clk[i]) ram_edges[i]++;",
        "  end",
        "",
        "  for (genvar i = 0; i < LEAVES; i++) begin : g_rd",
        "    always @(posedge rd_clk[i]) rd_edges[i]++;",
        "  end",
        "",
        "  // selects at each clk edge",
        "  longint cycle = 0;",
        "  logic [MACROS-1:0] ce_seen = '0;",
        "  logic [MACROS-1:0] we_seen = '0;",
        "  logic mode_seen = 1'b0;",
        "  realtime rise_time = 0.0;",
        "",
        "  always @(posedge clk) begin",
        "    cycle++;",
        "    ce_seen = ram_ce;",
        "    we_seen = ram_we;",
        "    mode_seen = test_mode;",
        "    rise_time = $realtime;",
        "  end",
        "",
        "  // one line for each cycle with activity",
        "  int file = 0;",
        "  int ram_last[MACROS];",
        "  int rd_last[LEAVES];",
        "  longint written = 0;",
        "",
        "  initial begin",
        "    string path;",
        "    if (!$value$plusargs(\"activity=%s\", path)) begin",
        "      $fatal(1, \"edges: no +activity file given\");",
        "    end",
        "    file = $fopen(path, \"w\");",
        "    if (file == 0) begin",
        "      $fatal(1, \"edges: cannot write %s\", path);",
        "    end",
        "    $fwrite(file, \"activity %0d\\n\", MACROS);",
    ]
    for index, macro in enumerate(macros):
        name = macro_name(macro)
        lines.append(f"    $fwrite(file, \"macro {index} {name} {len(macro['leaves'])}\\n\");")
    lines += [
        "  end",
        "",
        "  function automatic string field(input int index);",
        "    string text;",
        "    bit active;",
        "    active = ram_edges[index] != ram_last[index] || ce_seen[index];",
        "    text = $sformatf(\"%0d%s/\", ram_edges[index] - ram_last[index],",
        "                     !ce_seen[index] ? \"-\" : we_seen[index] ? \"w\" : \"r\");",
        "    for (int leaf = 0; leaf < LEAF_COUNT[index]; leaf++) begin",
        "      int at;",
        "      at = LEAF_FIRST[index] + leaf;",
        "      active |= rd_edges[at] != rd_last[at];",
        "      text = {text, leaf == 0 ? \"\" : \",\", $sformatf(\"%0d\", rd_edges[at] - rd_last[at])};",
        "      rd_last[at] = rd_edges[at];",
        "    end",
        "    ram_last[index] = ram_edges[index];",
        "    return active ? text : \".\";",
        "  endfunction",
        "",
        "  function automatic void emit();",
        "    string line;",
        "    bit active;",
        "    if (written == cycle) begin",
        "      return;",
        "    end",
        "    line = $sformatf(\"cycle %0d %0d\", cycle, mode_seen);",
        "    active = mode_seen;",
        "    for (int i = 0; i < MACROS; i++) begin",
        "      string text;",
        "      text = field(i);",
        "      active |= text != \".\";",
        "      line = {line, \" \", text};",
        "    end",
        "    if (active) begin",
        "      $fwrite(file, \"%s\\n\", line);",
        "    end",
        "    written = cycle;",
        "  endfunction",
        "",
        "  // Lines are written a quarter period after the falling edge, because only then has every edge",
        "  // of the cycle, including one that a faulty gate lets through at the falling edge, been counted.",
        "  always @(negedge clk) begin",
        "    #(($realtime - rise_time) / 2.0);",
        "    emit();",
        "  end",
        "",
        "  final begin",
        "    if (file != 0) begin",
        "      emit();",
        "      $fwrite(file, \"end %0d\\n\", cycle);",
        "      $fclose(file);",
        "    end",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def design_bench(path):
    with open(path) as handle:
        design = json.load(handle)
    bench = design["bench"]
    workload = [args for args in bench["plusargs"] if args.split()[0] == "+test=workload"]
    if len(workload) != 1:
        raise CheckError(f"{path}: no single +test=workload run")
    return design["top"], bench["top"], bench["files"], workload[0]


def without_physical_cells(path, copy):
    with open(path) as handle:
        text, removed = PHYSICAL_CELL.subn("", handle.read())
    if not removed:
        return path
    with open(copy, "w") as out:
        out.write(text)
    print(f"edges: {removed} cells without connections left out of {path} in {copy}")
    return copy


def command_monitor(options):
    top, bench, bench_files, plusargs = design_bench(options.design)

    # Fill and tap cells make up most of a final netlist and do nothing in a simulation, so the simulation
    # reads copies without them.
    folder = os.path.dirname(options.out)
    netlists = [without_physical_cells(path, os.path.join(folder, f"netlist_{index}.v"))
                for index, path in enumerate(options.netlists)]

    modules, directions, macro_cells = read_design(netlists, options.models, options.sram, top)
    macros = find_macros(modules, directions, macro_cells, top)
    if not macros:
        raise CheckError("no macro found")

    # the gates' clock port, by name at the level that holds them, is taken to be the same port of the top
    clocks = {macro["clock"] for macro in macros}
    if len(clocks) != 1 or next(iter(clocks)) not in modules[top].ports:
        raise CheckError(f"the clock gates are fed by {', '.join(sorted(clocks))}, not by one port of {top}")
    clock = clocks.pop()
    if "test_mode" not in modules[top].ports:
        raise CheckError(f"{top} has no test_mode port")

    # the benches connect the scan ports at the package's width, which would only draw a warning if it differed
    with open("rtl/fcb_pkg.sv") as handle:
        chains = int(re.search(r"SCAN_CHAINS = (\d+);", handle.read()).group(1))
    for port in ("scan_in", "scan_out"):
        msb, lsb = modules[top].ranges.get(port, (0, 0))
        if port not in modules[top].ports or abs(msb - lsb) + 1 != chains:
            raise CheckError(f"{port} of {top} is not {chains} bits wide as in rtl/fcb_pkg.sv")

    with open(options.out, "w") as out:
        out.write(monitor_text(bench, clock, macros))
    with open(options.files, "w") as out:
        out.write("\n".join(["rtl/fcb_pkg.sv"] + options.models + netlists + bench_files
                            + [options.out]) + "\n")
    with open(options.plusargs, "w") as out:
        out.write(plusargs + "\n")
    with open(options.nets, "w") as out:
        for index, macro in enumerate(macros):
            name = macro_name(macro)
            ram_gate = "/".join(macro["path"] + [macro["ram_gate"]])
            rd_gate = "/".join(macro["path"] + [macro["rd_gate"]])
            out.write(f"macro {index} {name} {len(macro['leaves'])} {macro['cell']} ram_gate {ram_gate} "
                      f"rd_gate {rd_gate} rd_flops {macro['rd_flops']} rd_bits {macro['rd_bits']}\n")
    print(f"edges: {len(macros)} macros in {top}, clock {clock}; monitor {options.out}")


# bad netlists

def module_span(text, name):
    start = re.search(r"^\s*module\s+" + re.escape(name) + r"\s*[(;]", text, re.M)
    if not start:
        raise CheckError(f"module {name} not found")
    end = text.index("endmodule", start.end())
    return start.start(), end


def command_fault(options):
    top, _, _, _ = design_bench(options.design)
    modules, directions, macro_cells = read_design([options.netlist], options.models, options.sram, top)
    macros = find_macros(modules, directions, macro_cells, top)
    chosen = [macro for macro in macros if macro_name(macro).split("/")[-2:-1] == [options.macro]]
    if len(chosen) != 1:
        raise CheckError(f"{len(chosen)} macros match {options.macro}")
    macro = chosen[0]

    owner = top
    for instance in macro["path"]:
        owner = next(cell for cell, name, _ in modules[owner].instances if name == instance)
    connectivity = Connectivity(modules[owner], directions)
    gate = macro["ram_gate"] if options.gate == "ram" else macro["rd_gate"]
    gate_pins = connectivity.pins[gate]

    with open(options.netlist) as handle:
        text = handle.read()
    start, end = module_span(text, owner)
    body = text[start:end]
    if options.kind == "tie":
        body = rewire(body, gate, "ENA", "1'b1")
    else:
        delayed = "edges_fault_enable"
        clock = net_text(modules[owner], gate_pins["CLK"])
        enable = net_text(modules[owner], gate_pins["ENA"])
        flop = (f"  wire {delayed};\n"
                f"  DFFHQx4_ASAP7_75t_R edges_fault_flop (.CLK({clock}), .D({enable}), .Q({delayed}));\n")
        body = rewire(body, gate, "ENA", delayed)
        at = re.search(r"\s" + re.escape(verilog_name(gate)) + r"\s*\(", body)
        line_start = body.rindex("\n", 0, at.start() + 1) + 1
        body = body[:line_start] + flop + body[line_start:]
    with open(options.out, "w") as out:
        out.write(text[:start] + body + text[end:])
    change = "tied high" if options.kind == "tie" else "delayed by a flop"
    print(f"edges: ENA of {gate} in module {owner} {change}, written to {options.out}")


# activity file

FIELD = re.compile(r"^(\d+)([-rw])/(\d+(?:,\d+)*)$")


class Macro:
    def __init__(self, name, leaves):
        self.name = name
        self.leaves = leaves
        self.edges = 0
        self.selected = 0
        self.coincident = 0
        self.reads = 0
        self.rd_edges = [0] * leaves
        self.rd_coincident = [0] * leaves
        self.read_before = False


def read_nets(path):
    expected = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) < 4 or words[0] != "macro" or words[1] != str(len(expected)):
                raise CheckError(f"{path} line {number}: cannot parse '{line.strip()}'")
            expected.append((words[2], int(words[3])))
    return expected


def count(path, expected):
    macros = []
    last_cycle = 0
    cycles = None
    mode_cycles = 0

    def apply(cycle, mode, fields):
        nonlocal mode_cycles
        mode_cycles += mode
        for macro, field in zip(macros, fields):
            if field == ".":
                ram_edges, select, rd_edges = 0, "-", [0] * macro.leaves
            else:
                match = FIELD.match(field)
                if not match:
                    return False
                ram_edges, select = int(match.group(1)), match.group(2)
                rd_edges = [int(value) for value in match.group(3).split(",")]
                if len(rd_edges) != macro.leaves:
                    return False
            selected = select != "-"
            macro.edges += ram_edges
            macro.selected += selected
            macro.coincident += ram_edges > 0 and selected
            # The read clock of the first edge follows the power-up state of the select register, since no
            # edge before it could have made a read, so it is left out.
            if cycle > 1:
                macro.reads += macro.read_before
                for leaf, value in enumerate(rd_edges):
                    macro.rd_edges[leaf] += value
                    macro.rd_coincident[leaf] += value > 0 and macro.read_before
            macro.read_before = select == "r"
        return True

    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"activity file {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            where = f"{path} line {number}"
            if cycles is not None:
                raise CheckError(f"{where}: text after the end line")
            if number == 1:
                if len(words) != 2 or words[0] != "activity" or words[1] != str(len(expected)):
                    raise CheckError(f"{where}: expected 'activity {len(expected)}', found '{line.strip()}'")
                continue
            if words and words[0] == "macro" and not last_cycle and len(words) == 4 \
                    and words[1] == str(len(macros)) and len(macros) < len(expected):
                if (words[2], int(words[3])) != expected[len(macros)]:
                    raise CheckError(f"{where}: macro {words[2]} with {words[3]} leaves, expected "
                                     f"{expected[len(macros)][0]} with {expected[len(macros)][1]}")
                macros.append(Macro(words[2], int(words[3])))
                continue
            if len(macros) == len(expected) and len(words) == len(macros) + 3 and words[0] == "cycle" \
                    and words[1].isdigit() and words[2] in ("0", "1") and int(words[1]) > last_cycle:
                cycle = int(words[1])
                # a cycle without a line had no activity, so a read just before it has nothing to clock
                for macro in macros:
                    if cycle > last_cycle + 1:
                        macro.reads += macro.read_before
                        macro.read_before = False
                if apply(cycle, int(words[2]), words[3:]):
                    last_cycle = cycle
                    continue
            if len(macros) == len(expected) and len(words) == 2 and words[0] == "end" and words[1].isdigit() \
                    and int(words[1]) >= last_cycle:
                cycles = int(words[1])
                continue
            raise CheckError(f"{where}: cannot parse '{line.strip()[:120]}'")
    if cycles is not None and cycles > last_cycle:
        for macro in macros:
            macro.reads += macro.read_before
    if len(macros) != len(expected):
        raise CheckError(f"{path}: {len(macros)} macros listed, expected {len(expected)}")
    return macros, cycles, mode_cycles


def command_report(options):
    expected = read_nets(options.nets)
    problems = []
    if options.count is not None and len(expected) != options.count:
        problems.append(f"{len(expected)} macros in the netlist, expected {options.count}")
    try:
        with open(options.log) as handle:
            log = handle.read()
        if not re.search(r"^BENCH PASS$", log, re.M):
            problems.append(f"the workload run did not pass (see {options.log})")
    except OSError as error:
        problems.append(f"simulation log {options.log}: {error.strerror}")

    macros, cycles, mode_cycles = count(options.activity, expected)
    if cycles is None:
        problems.append(f"{options.activity}: no end line, the run did not finish")
    if mode_cycles:
        problems.append(f"test_mode high in {mode_cycles} cycles")

    print(f"{'macro':<24} {'edges':>8} {'selected':>8} {'both':>8}  {'rd edges':>8} {'reads':>8} {'both':>8}  "
          f"{'leaves':>6}")
    for macro in macros:
        rd_edges = macro.rd_edges[0] if len(set(macro.rd_edges)) == 1 else "/".join(map(str, macro.rd_edges))
        rd_both = (macro.rd_coincident[0] if len(set(macro.rd_coincident)) == 1
                   else "/".join(map(str, macro.rd_coincident)))
        print(f"{macro.name:<24} {macro.edges:>8} {macro.selected:>8} {macro.coincident:>8}  {rd_edges:>8} "
              f"{macro.reads:>8} {rd_both:>8}  {macro.leaves:>6}")
        if not macro.edges == macro.selected == macro.coincident:
            problems.append(f"{macro.name}: macro clock edges {macro.edges}, selected cycles {macro.selected}, "
                            f"both {macro.coincident}")
        for leaf in range(macro.leaves):
            if not macro.rd_edges[leaf] == macro.reads == macro.rd_coincident[leaf]:
                problems.append(f"{macro.name}: read clock leaf {leaf} edges {macro.rd_edges[leaf]}, "
                                f"read cycles {macro.reads}, both {macro.rd_coincident[leaf]}")
        if macro.selected == 0 or macro.reads == 0:
            problems.append(f"{macro.name}: the workload never selects or never reads it")
    length = f"{cycles} cycles" if cycles is not None else "unfinished run"
    print(f"{length}, {len(macros)} macros")

    for problem in problems:
        print(f"FAIL  {problem}")
    if problems:
        sys.exit(1)
    print("EDGES PASS")


# watch list of the four-state run

def command_watch(options):
    references = []
    if options.rtl:
        with open("rtl/fcb_part.sv") as handle:
            memories = re.findall(r"^\s*mem_(?:64x256|256x64)\s+(\w+)\s*\(", handle.read(), re.M)
        paths = [[]]
        if options.top == "fcb_top":
            with open("rtl/fcb_top.sv") as handle:
                paths = [[name] for name in re.findall(r"^\s*fcb_part\s+(?:#\(.*?\)\s*)?(\w+)\s*\(", handle.read(), re.M)]
        for path in paths:
            for memory in memories:
                base = ".".join(["xprop_tb", "dut"] + path + [memory])
                references += [f"{base}.u_ram.clk", f"{base}.u_ram_gate.u_icg.ENA", f"{base}.u_rd_gate.u_icg.ENA"]
    else:
        modules, directions, macro_cells = read_design(options.netlists, options.models, options.sram, options.top)
        for macro in find_macros(modules, directions, macro_cells, options.top):
            path = ["xprop_tb", "dut"] + [verilog_name(part) for part in macro["path"]]
            references += [".".join(path + [verilog_name(macro["instance"]), "clk"]),
                           ".".join(path + [verilog_name(macro["ram_gate"]), "ENA"]),
                           ".".join(path + [verilog_name(macro["rd_gate"]), "ENA"])]
    if len(references) != 3 * options.count:
        raise CheckError(f"{len(references) // 3} macros found, {options.count} expected")
    lines = ["module xprop_watch (", "  output logic unknown", ");", "",
             f"  wire [{len(references) - 1}:0] watched = {{", ",\n".join(f"    {name}" for name in references),
             "  };", "", "  assign unknown = $isunknown(watched);", "", "endmodule", ""]
    with open(options.out, "w") as out:
        out.write("\n".join(lines))
    print(f"edges: {len(references)} macro clocks and gate enables watched in {options.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    monitor = commands.add_parser("monitor", help="find the macros and write the monitor and file list")
    monitor.add_argument("netlists", nargs="+")
    monitor.add_argument("--design", required=True)
    monitor.add_argument("--models", nargs="+", required=True)
    monitor.add_argument("--sram", nargs="+", required=True)
    monitor.add_argument("--out", required=True)
    monitor.add_argument("--files", required=True)
    monitor.add_argument("--plusargs", required=True)
    monitor.add_argument("--nets", required=True)

    fault = commands.add_parser("fault", help="write a netlist with one clock gate enable broken")
    fault.add_argument("netlist")
    fault.add_argument("out")
    fault.add_argument("--design", required=True)
    fault.add_argument("--models", nargs="+", required=True)
    fault.add_argument("--sram", nargs="+", required=True)
    fault.add_argument("--macro", required=True)
    fault.add_argument("--gate", choices=("ram", "rd"), required=True)
    fault.add_argument("--kind", choices=("tie", "delay"), required=True)

    report = commands.add_parser("report", help="compare edges with selects in an activity file")
    report.add_argument("activity")
    report.add_argument("--nets", required=True)
    report.add_argument("--log", required=True)
    report.add_argument("--count", type=int)

    watch = commands.add_parser("watch", help="write the four-state run's list of macro clocks and gate enables")
    watch.add_argument("netlists", nargs="*")
    watch.add_argument("--top", required=True)
    watch.add_argument("--rtl", action="store_true")
    watch.add_argument("--models", nargs="+", default=[])
    watch.add_argument("--sram", nargs="+", default=[])
    watch.add_argument("--count", type=int, required=True)
    watch.add_argument("--out", required=True)

    options = parser.parse_args()
    try:
        {"monitor": command_monitor, "fault": command_fault, "report": command_report,
         "watch": command_watch}[options.command](options)
    except (CheckError, NetlistError, OSError, KeyError, ValueError) as error:
        print(f"FAIL  {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
