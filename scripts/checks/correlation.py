#!/usr/bin/env python3

import argparse
import csv
import os
import re
import sys

from endpoints import CLASSES, SlackError, endpoint_class, read_slack

QUANTILES = (("min", 0.0), ("p1", 0.01), ("p5", 0.05), ("p50", 0.5), ("p95", 0.95), ("p99", 0.99), ("max", 1.0))
COPY = re.compile(r"^(u_part\d+)/(.*)$")


def quantile(values, fraction):
    position = fraction * (len(values) - 1)
    low = int(position)
    high = min(low + 1, len(values) - 1)
    return values[low] + (values[high] - values[low]) * (position - low)


# A flat table is brought to the partition's names: u_partN/x becomes x, and the startpoint loses the same
# prefix. With one instance only its endpoints are kept; pooled, each endpoint keeps its worst copy.
def partition_view(table, instance):
    outside = {}
    for side, ends in table.ends.items():
        mapped = {}
        dropped = 0
        for endpoint, row in ends.items():
            match = COPY.match(endpoint)
            if not match or (instance != "pooled" and match.group(1) != instance):
                dropped += 1
                continue
            copy, name = match.groups()
            slack, role, _, startpoint = row
            inner = COPY.match(startpoint)
            if inner and inner.group(1) == copy:
                startpoint = inner.group(2)
            else:
                startpoint = "outside"
            known = mapped.get(name)
            if known is None or slack < known[0][0]:
                mapped[name] = ((slack, role, False, startpoint), copy)
        table.ends[side] = {name: row for name, (row, _) in mapped.items()}
        table.copies[side] = {name: copy for name, (_, copy) in mapped.items()}
        outside[side] = dropped
    table.macro_pins = {COPY.match(pin).group(2) for pin in table.macro_pins if COPY.match(pin)}
    return outside


def compare(first, second, side):
    ends_first = first.ends[side]
    ends_second = second.ends[side]
    macro_pins = first.macro_pins | second.macro_pins
    differences = {name: [] for name in CLASSES}
    moved = {name: 0 for name in CLASSES}
    rows = []
    for endpoint, row in ends_first.items():
        other = ends_second.get(endpoint)
        if other is None:
            continue
        kind = endpoint_class(endpoint, row, macro_pins)
        difference = other[0] - row[0]
        differences[kind].append(difference)
        moved[kind] += other[3] != row[3]
        rows.append((difference, kind, endpoint, row, other))
    only_first = sorted(set(ends_first) - set(ends_second))
    only_second = sorted(set(ends_second) - set(ends_first))
    return differences, moved, rows, only_first, only_second


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="endpoint slack table; differences are second minus first")
    parser.add_argument("second")
    parser.add_argument("--flat", choices=("first", "second"), help="which table is the flat one")
    parser.add_argument("--instance", help="partition instance of the flat table (u_part0) or 'pooled' for all")
    parser.add_argument("--label", default="", help="level,mode,corner for the CSV rows")
    parser.add_argument("--csv", help="CSV to append the distributions to")
    parser.add_argument("--worst", type=int, default=10, help="largest differences listed each way")
    parser.add_argument("--examples", type=int, default=5)
    parser.add_argument("--strict", action="store_true", help="fail on an endpoint found in one table only")
    options = parser.parse_args()
    if bool(options.flat) != bool(options.instance):
        parser.error("--flat and --instance go together")
    if options.csv and len(options.label.split(",")) != 3:
        parser.error("--csv needs --label level,mode,corner")

    try:
        first = read_slack(options.first)
        second = read_slack(options.second)
    except SlackError as error:
        print(f"FAIL correlation: {error}")
        sys.exit(1)
    if options.flat:
        flat = first if options.flat == "first" else second
        outside = partition_view(flat, options.instance)
        for side in ("setup", "hold"):
            where = "every partition instance" if options.instance == "pooled" else options.instance
            print(f"{side}: {outside[side]} endpoints of the flat table lie outside {where}")
            if not flat.ends[side]:
                print(f"FAIL correlation: no {side} endpoint of {options.instance} in {flat.path}")
                sys.exit(1)

    print(f"correlation {options.label or 'tables'}: second {options.second} minus first {options.first}, ps")
    columns = (["level", "mode", "corner", "check", "class", "count"] + [name + "_ps" for name, _ in QUANTILES]
               + ["other_startpoint"])
    table_rows = []
    unmatched = 0
    for side in ("setup", "hold"):
        differences, moved, rows, only_first, only_second = compare(first, second, side)
        print(f"\n{side}: {len(rows)} endpoints in both tables")
        print(f"{'class':<18} {'count':>6} " + " ".join(f"{name:>7}" for name, _ in QUANTILES) + "   other start")
        every = []
        for kind in CLASSES + ("all",):
            values = sorted(every if kind == "all" else differences[kind])
            if kind != "all":
                every.extend(values)
            if not values:
                continue
            figures = [quantile(values, fraction) * 1000 for _, fraction in QUANTILES]
            other = sum(moved.values()) if kind == "all" else moved[kind]
            print(f"{kind:<18} {len(values):>6} " + " ".join(f"{figure:>7.1f}" for figure in figures) + f" {other:>13}")
            table_rows.append(options.label.split(",") + [side, kind, len(values)]
                              + [f"{figure:.2f}" for figure in figures] + [other])

        for name, missing in (("first", only_first), ("second", only_second)):
            if missing:
                unmatched += len(missing)
                print(f"{side}: {len(missing)} endpoints in the {name} table only, such as "
                      + " ".join(missing[:options.examples]))

        if options.flat and options.instance == "pooled":
            copies = (first if options.flat == "first" else second).copies[side]
            counts = {}
            for copy in copies.values():
                counts[copy] = counts.get(copy, 0) + 1
            print(f"{side}: worst copy " + " ".join(f"{copy} {counts[copy]}" for copy in sorted(counts)))

        rows.sort(key=lambda entry: entry[0])
        negative = [entry for entry in rows if entry[0] < 0][:options.worst]
        positive = [entry for entry in rows[::-1] if entry[0] > 0][:options.worst]
        for heading, chosen in (("most negative", negative), ("most positive", positive)):
            print(f"{side}, {heading} differences:")
            for difference, kind, endpoint, row, other in chosen:
                print(f"  {difference * 1000:+8.1f}  {row[0]:9.4f} {other[0]:9.4f}  {kind:<17} {endpoint}  "
                      f"from {row[3]}" + ("" if other[3] == row[3] else f" (second: {other[3]})"))

    if options.csv:
        new = not os.path.exists(options.csv) or os.path.getsize(options.csv) == 0
        with open(options.csv, "a", newline="") as out:
            writer = csv.writer(out)
            if new:
                out.write("# generated by scripts/checks/correlation.py (make correlation); do not edit\n")
                writer.writerow(columns)
            writer.writerows(table_rows)

    if unmatched and options.strict:
        print(f"FAIL correlation: {unmatched} endpoints in one table only")
        sys.exit(1)


if __name__ == "__main__":
    main()
