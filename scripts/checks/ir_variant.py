#!/usr/bin/env python3
"""Writes a top grid script with other M8 and M9 straps, and the bump sources that land on them."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--grid", required=True, help="the top's grid script")
parser.add_argument("--m8", nargs=3, type=float, metavar=("WIDTH", "SPACING", "PITCH"))
parser.add_argument("--m9", nargs=3, type=float, metavar=("WIDTH", "SPACING", "PITCH"))
parser.add_argument("--pad", type=float, default=1.0, help="side of each bump's source square, um")
parser.add_argument("--out", required=True, help="prefix of the grid script and the source files")
options = parser.parse_args()

text = open(options.grid).read()
m9 = [1.6, 1.6, 43.2]
for layer, values in (("M8", options.m8), ("M9", options.m9)):
    if values is None:
        continue
    pattern = rf"(add_pdn_stripe -grid core -layer {layer}) -width \S+ -spacing \S+ -pitch \S+"
    text, count = re.subn(pattern, rf"\1 -width {values[0]} -spacing {values[1]} -pitch {values[2]}", text)
    if count != 1:
        raise SystemExit(f"ir_variant: no single {layer} strap line in {options.grid}")
    if layer == "M9":
        m9 = values
text = re.sub(r"add_global_connection .*\n|global_connect\n", "", text)
with open(options.out + ".tcl", "w") as handle:
    handle.write(text)

# Bumps as assumed in the sign-off configuration: every 129.6 um on each rail, two rows. Each lands on the
# nearest strap of its rail. The first M9 strap (VSS) is centred at the core edge plus the 4 um offset.
core = 2.16
width, spacing, pitch = m9
first = {"vss": core + 4.0, "vdd": core + 4.0 + width + spacing}
start = {"vss": 49.36, "vdd": 9.36}
volts = {"vss": 0.0, "vdd": 0.7}
for rail in ("vdd", "vss"):
    with open(f"{options.out}_{rail}.csv", "w") as handle:
        for index in range(12):
            x = start[rail] + 129.6 * index
            x = first[rail] + round((x - first[rail]) / pitch) * pitch
            for y in (52.4, 157.1):
                handle.write(f"{x:.2f}, {y:.2f}, {options.pad:g}, {volts[rail]}\n")
