#!/usr/bin/env python3
"""Power of a sign-off run by group and by SRAM, and against an earlier run when one is given."""
import argparse
import csv
import json
import os
import sys

GROUPS = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
          "leakage_power_mw"]


def read_run(folder):
    report = os.path.join(folder, "report.json")
    instances = os.path.join(folder, "power", "instances.tsv")
    for path in (report, instances):
        if not os.path.exists(path):
            raise SystemExit(f"missing {path}")
    figures = json.load(open(report))["figures"]
    missing = [name for name in GROUPS if name not in figures]
    if missing:
        raise SystemExit(f"{report}: no figure {', '.join(missing)}")
    macros = {}
    hold = [0, 0.0]
    with open(instances) as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        if rows.fieldnames is None or "total_w" not in rows.fieldnames:
            raise SystemExit(f"{instances}: no total_w column")
        for row in rows:
            watts = float(row["total_w"])
            name = row["instance"]
            if row["cell"].startswith("fakeram"):
                macros[name] = watts * 1e3
            elif name.split("/")[-1].startswith("hold"):
                hold[0] += 1
                hold[1] += watts * 1e3
    return figures, macros, hold


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("--before")
    args = parser.parse_args()
    figures, macros, hold = read_run(args.run)
    before = read_run(args.before) if args.before else None
    rows = [(name, figures[name], before[0][name] if before else None) for name in GROUPS]
    rows.append(("logic_power_mw", figures["power_mw"] - figures["macro_power_mw"],
                 before[0]["power_mw"] - before[0]["macro_power_mw"] if before else None))
    rows.append((f"hold buffers ({hold[0]})", hold[1], before[2][1] if before else None))
    for name in sorted(macros):
        rows.append((f"{name} (view only)", macros[name], before[1].get(name) if before else None))
    for name, value, earlier in rows:
        if earlier is None:
            print(f"{name:40s} {value:9.3f}")
        else:
            change = (value - earlier) / earlier * 100 if earlier else 0.0
            print(f"{name:40s} {earlier:9.3f} {value:9.3f} {change:+7.1f}%")
    if before:
        print(f"hold buffers: {before[2][0]} before, {hold[0]} now")
    return 0


if __name__ == "__main__":
    sys.exit(main())
