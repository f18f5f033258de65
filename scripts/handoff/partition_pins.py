#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys
import tomllib

from lef import LefError, read_macro
from rst import generated, simple_table, span, wrap
from sdc import SdcError, read_sdc

SIDES = ("north", "east", "south", "west")
EDGE = 1e-6


class PinError(Exception):
    pass


def place(pin, width, height):
    if len(pin["shapes"]) != 1:
        raise PinError(f"pin {pin['name']} has {len(pin['shapes'])} shapes, and only a single shape is read")
    layer, (x0, y0, x1, y1) = pin["shapes"][0]
    sides = [side for side, touches in (("south", y0 <= EDGE), ("north", y1 >= height - EDGE),
                                        ("west", x0 <= EDGE), ("east", x1 >= width - EDGE)) if touches]
    if len(sides) != 1:
        raise PinError(f"pin {pin['name']} touches {len(sides)} sides of the block")
    side = sides[0]
    position = (x0 + x1) / 2 if side in ("north", "south") else (y0 + y1) / 2
    return {"name": pin["name"], "direction": pin["direction"].lower(), "layer": layer, "side": side,
            "position": position}


def port_budgets(toml_path):
    with open(toml_path, "rb") as handle:
        entries = tomllib.load(handle).get("timing", {}).get("port", [])
    if not entries:
        raise PinError(f"{toml_path}: no [[timing.port]] entries")
    return entries


def agree(port, mode, entry, entries, toml_path):
    key = f"{entry['direction']}_ns"
    matching = [e for e in entries if fnmatch.fnmatchcase(port, e["name"]) and mode in e.get("modes", [mode])
                and key in e]
    if not matching:
        raise PinError(f"{port}: no {key} in {toml_path} for {mode}")
    low, high = (1000 * value for value in matching[-1][key])
    for clock, budget in entry["clocks"].items():
        if abs(budget["min"] - low) > 0.05 or abs(budget["max"] - high) > 0.05:
            raise PinError(f"{port} in {mode}: the constraints give {budget['min']:g}/{budget['max']:g} ps "
                           f"from {clock}, {toml_path} gives {low:g}/{high:g} ps")


def budget_text(entry):
    if entry is None:
        return "none"
    parts = [f"{budget['min']:g}/{budget['max']:g}" for budget in entry["clocks"].values()]
    if len(parts) == 1:
        return parts[0]
    return ", ".join(f"{clock} {part}" for clock, part in zip(entry["clocks"], parts))


def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def rows_of(pins):
    rows = []
    for pin in pins:
        base, bit = split_bit(pin["name"])
        alike = (pin["side"], pin["direction"], pin["layer"], pin["budgets"], pin["clock"])
        if rows and bit is not None:
            last = rows[-1]
            step = bit - last["bits"][-1] if last["base"] == base and last["bits"][-1] is not None else None
            if (step in (1, -1) and last["alike"] == alike and last["order"][-1] == pin["order"] - 1
                    and (len(last["bits"]) == 1 or step == last["bits"][-1] - last["bits"][-2])):
                last["bits"].append(bit)
                last["order"].append(pin["order"])
                last["position"].append(pin["position"])
                continue
        rows.append({"base": base, "bits": [bit], "alike": alike, "order": [pin["order"]],
                     "position": [pin["position"]], "pin": pin})
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--sdc", nargs=2, action="append", metavar=("MODE", "SDC"), required=True)
    parser.add_argument("--budgets", required=True, help="sign-off configuration with [[timing.port]]")
    parser.add_argument("--run", help="run whose layout the views come from")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        macro = read_macro(options.lef, options.macro)
        if macro["origin"] != (0.0, 0.0):
            raise PinError(f"{options.lef}: origin {macro['origin']}, and only (0, 0) is read")
        width, height = macro["size"]
        pins = {name: place(pin, width, height) for name, pin in macro["pins"].items()
                if pin["use"] == "SIGNAL"}
        entries = port_budgets(options.budgets)

        modes = [mode for mode, _ in options.sdc]
        constraints = {mode: read_sdc(path) for mode, path in options.sdc}
        for mode, (clocks, delays, constants) in constraints.items():
            for port in list(clocks) + list(delays) + list(constants):
                if port not in pins:
                    raise PinError(f"{port} is constrained in {mode} but is not a pin of {options.lef}")
            for port, entry in delays.items():
                if entry["direction"] != pins[port]["direction"]:
                    raise PinError(f"{port} has {entry['direction']} delays in {mode} but is an "
                                   f"{pins[port]['direction']} pin")
                for clock, budget in entry["clocks"].items():
                    if "min" not in budget or "max" not in budget:
                        raise PinError(f"{port} in {mode} lacks a min or max delay from {clock}")
                agree(port, mode, entry, entries, options.budgets)

        for pin in pins.values():
            delays_by_mode = [constraints[mode][1].get(pin["name"]) for mode in modes]
            pin["budgets"] = tuple(budget_text(entry) for entry in delays_by_mode)
            clock_names = sorted({clock for entry in delays_by_mode if entry for clock in entry["clocks"]})
            sources = sorted({constraints[mode][0][pin["name"]]["name"] for mode in modes
                              if pin["name"] in constraints[mode][0]})
            pin["clock"] = ", ".join(clock_names + [f"{name} (source)" for name in sources]) or "none"
        ordered = []
        for side in SIDES:
            on_side = sorted((p for p in pins.values() if p["side"] == side), key=lambda p: p["position"])
            for order, pin in enumerate(on_side, 1):
                pin["order"] = order
                ordered.append(pin)
        rows = rows_of(ordered)
    except (LefError, SdcError, PinError, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"partition_pins: {error}")

    # clocks
    clock_rows = []
    for port in sorted({port for clocks, _, _ in constraints.values() for port in clocks}):
        name = next(clocks[port]["name"] for clocks, _, _ in constraints.values() if port in clocks)
        periods = [f"{constraints[mode][0][port]['period'] / 1000:g}" if port in constraints[mode][0] else "none"
                   for mode in modes]
        references = sorted({" ".join(budget["reference"] or ["none"]) for _, delays, _ in constraints.values()
                             for entry in delays.values() for clock, budget in entry["clocks"].items()
                             if clock == name})
        clock_rows.append([f"``{name}``", f"``{port}``"] + periods + [", ".join(f"``{r}``" for r in references)])

    # pins
    pin_rows = []
    for row in rows:
        pin = row["pin"]
        bits = row["bits"]
        name = pin["name"] if len(bits) == 1 else f"{row['base']}[{bits[0]}:{bits[-1]}]"
        pin_rows.append([f"``{name}``", pin["direction"], pin["side"], pin["layer"], span(row["order"], "d"),
                         span(row["position"], ".3f")] + list(pin["budgets"]) + [pin["clock"]])

    # constants
    constant_rows = []
    for port in sorted({port for _, _, constants in constraints.values() for port in constants}):
        constant_rows.append([f"``{port}``"] + [str(constraints[mode][2].get(port, "none")) for mode in modes])

    counts = []
    for side in SIDES:
        on_side = [p for p in pins.values() if p["side"] == side]
        layers = " and ".join(sorted({p["layer"] for p in on_side}))
        counts.append(f"{len(on_side)} on the {side} side ({layers})")
    inputs = [options.lef] + [path for _, path in options.sdc] + [options.budgets]
    lines = generated("scripts/handoff/partition_pins.py", inputs) + [""]
    title = "Partition pins and budgets"
    lines += [title, "=" * len(title), ""]
    lines += wrap(f"``{options.macro}`` is a block of {width:.3f} x {height:.3f} um with {len(pins)} signal "
                  f"pins, {', '.join(counts[:-1])} and {counts[-1]}. Every pin is a single shape on the edge "
                  f"of the block.")
    if options.run:
        lines += [""] + wrap(f"These tables were made from the hand-off views of the layout of run {options.run}.")
    lines += [""]

    lines += ["Clocks", "------", ""]
    lines += wrap("Periods are given in ns for each mode. The delays on the ports of a clock are measured from "
                  "its arrival at the reference pin, a register clock pin inside the block.")
    lines += [""] + simple_table(["Clock", "Port"] + modes + ["Reference pin"],
                                 clock_rows) + [""]

    lines += ["Pins", "----", ""]
    lines += wrap("The pins are listed in the order in which they are placed: west to east along the north and "
                  "south sides, south to north along the east and west sides. Order counts the pins of a "
                  "side from 1, and position is the centre of the pin along its side, in um from the lower "
                  "left corner of the block. A bus takes one row for each run of neighbouring pins whose "
                  "bits are consecutive and whose layer, budgets and clock are alike.")
    lines += [""]
    lines += wrap("Each budget is the minimum and maximum delay outside the block, in ps, that the constraints "
                  "of the mode set on the port (input or output delay). A port with no delay in a mode shows "
                  "none. The budgets agree with the port budgets of the sign-off configuration.")
    lines += [""] + simple_table(["Port", "Direction", "Side", "Layer", "Order", "Position"] + list(modes) + ["Clock"],
                                 pin_rows) + [""]

    if constant_rows:
        lines += ["Constant ports", "--------------", ""]
        lines += wrap("Case analysis holds these ports at the value given in each mode.")
        lines += [""] + simple_table(["Port"] + list(modes), constant_rows) + [""]

    with open(options.out, "w") as out:
        out.write("\n".join(lines))
    print(f"partition_pins: {len(pins)} pins in {len(pin_rows)} rows written to {options.out}")


if __name__ == "__main__":
    main()
