#!/usr/bin/env python3

import argparse
import gzip
import re
import sys

HEADER = re.compile(r"^\s*(cell|pin|pg_pin|ff|latch|statetable|bundle|bus|clear|preset|test_cell)\s*\(([^)]*)\)")
ATTRIBUTE = re.compile(r"^\s*(direction|function|next_state|clocked_on|enable|data_in|"
                       r"clock_gating_integrated_cell)\s*:\s*\"?([^\";]*)\"?\s*;")
UNSUPPORTED = {"statetable", "bundle", "bus", "clear", "preset", "test_cell"}


def read_lines(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        yield from handle


def read_cells(path):
    cells = {}
    stack = []
    for line in read_lines(path):
        opens = line.count("{")
        match = HEADER.match(line)
        if match and opens:
            kind = match.group(1)
            args = [a.strip().strip('"') for a in match.group(2).split(",")]
            group = {"kind": kind, "args": args, "attributes": {}, "pins": [], "state": [], "flags": set()}
            cell = next((g for g in stack if g["kind"] == "cell"), None)
            if kind == "cell":
                group["name"] = args[0]
                cells[args[0]] = group
            elif cell is not None and kind == "pin" and stack[-1] is cell:
                cell["pins"].append(group)
            elif cell is not None and kind in ("ff", "latch") and stack[-1] is cell:
                cell["state"].append(group)
            elif cell is not None and kind in UNSUPPORTED:
                cell["flags"].add(kind)
            stack.append(group)
            opens -= 1
        stack.extend({"kind": "other", "attributes": {}} for _ in range(opens))
        attribute = ATTRIBUTE.match(line)
        if attribute and stack:
            key, value = attribute.group(1), attribute.group(2).strip()
            if key == "clock_gating_integrated_cell" and stack[-1]["kind"] == "cell":
                stack[-1]["flags"].add("icg:" + value)
            else:
                stack[-1]["attributes"].setdefault(key, value)
        for _ in range(line.count("}")):
            if stack:
                stack.pop()
    return cells


TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!()*&+|^])")


def expression(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"unparsed function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    # two operands side by side are an AND
    out = []
    previous = None
    for token in tokens:
        operand_start = token not in ("*", "&", "+", "|", "^", ")")
        operand_end = previous is not None and previous not in ("!", "(", "*", "&", "+", "|", "^")
        if operand_start and operand_end:
            out.append("&")
        out.append({"!": "~", "*": "&", "+": "|", "0": "1'b0", "1": "1'b1"}.get(token, token))
        previous = token
    return " ".join(out)


def model(cell):
    name = cell["name"]
    inputs = [p["args"][0] for p in cell["pins"] if p["attributes"].get("direction") == "input"]
    outputs = [p for p in cell["pins"] if p["attributes"].get("direction") == "output"]
    lines = [f"module {name} ({', '.join([p['args'][0] for p in outputs] + inputs)});"]
    for pin in outputs:
        lines.append(f"  output {pin['args'][0]};")
    for pin in inputs:
        lines.append(f"  input {pin}; wire {pin};")

    icg = [flag for flag in cell["flags"] if flag.startswith("icg:")]
    if icg:
        # Only the precontrol latch on a rising-edge clock is built: the latch is open while CLK is low.
        if icg[0] != "icg:latch_posedge_precontrol":
            raise ValueError(f"{name}: clock gate style {icg[0]}")
        clock = next(p["args"][0] for p in cell["pins"] if p["args"][0] == "CLK")
        lines.append("  reg IQ;")
        lines.append(f"  always @({clock} or ENA or SE) if (!{clock}) IQ <= ENA | SE;")
        lines.append(f"  assign GCLK = {clock} & IQ;")
        lines.append("endmodule")
        return "\n".join(lines)

    # Registers update in the NBA region and latches as well, so a flop on a gated or buffered clock
    # never sees a value that changed on the same edge.
    for state in cell["state"]:
        true_name = state["args"][0]
        lines.append(f"  reg {true_name};")
        if len(state["args"]) > 1 and state["args"][1]:
            lines.append(f"  wire {state['args'][1]} = ~{true_name};")
        attributes = state["attributes"]
        if state["kind"] == "ff":
            clock = attributes["clocked_on"].strip()
            edge = "negedge" if clock.startswith("!") else "posedge"
            lines.append(f"  always @({edge} {clock.lstrip('!').strip()}) "
                         f"{true_name} <= {expression(attributes['next_state'])};")
        else:
            lines.append(f"  always @* if ({expression(attributes['enable'])}) "
                         f"{true_name} <= {expression(attributes['data_in'])};")
    for pin in outputs:
        function = pin["attributes"].get("function")
        if function is None:
            raise ValueError(f"{name}: output {pin['args'][0]} has no function")
        lines.append(f"  assign {pin['args'][0]} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--empty-from", help="Verilog file whose modules (taps, fill) are written without ports")
    parser.add_argument("libraries", nargs="+")
    options = parser.parse_args()

    models = {}
    skipped = []
    for path in options.libraries:
        for name, cell in read_cells(path).items():
            if name in models:
                continue
            unsupported = cell["flags"] & UNSUPPORTED
            if any(flag.startswith("icg:") for flag in cell["flags"]):
                unsupported -= {"statetable"}
            if unsupported:
                skipped.append(name)
                continue
            if not any(p["attributes"].get("direction") == "output" for p in cell["pins"]):
                models[name] = f"module {name};\nendmodule"
                continue
            try:
                models[name] = model(cell)
            except (ValueError, KeyError, StopIteration):
                skipped.append(name)
    if not models:
        sys.exit("liberty_cells: no cell read")
    if options.empty_from:
        with open(options.empty_from) as handle:
            # The kit's list of empty cells names the RVT flavour only, and fill of every flavour is placed.
            for name in re.findall(r"^module\s+(\w+)", handle.read(), re.M):
                for flavour in (name, re.sub(r"_R$", "_L", name), re.sub(r"_R$", "_SL", name)):
                    models.setdefault(flavour, f"module {flavour};\nendmodule")
    with open(options.out, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        for name in sorted(models):
            out.write(models[name] + "\n\n")
    print(f"liberty_cells: {len(models)} cells, {len(skipped)} left out ({' '.join(sorted(skipped)[:6])} ...)")


if __name__ == "__main__":
    main()
