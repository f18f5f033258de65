#!/usr/bin/env python3
import argparse
import re
import sys

HEADER = re.compile(r"flat (\S+) (\S+) setup (-?\d+\.\d+) ps hold (-?\d+\.\d+) ps")
INSTANCE = re.compile(r"^\s*fcb_part\s+\\?(\S+)", re.M)
CHECKS = {"max": "setup", "min": "hold"}


class SlackError(Exception):
    pass


def partitions(netlist):
    with open(netlist) as handle:
        names = sorted(set(INSTANCE.findall(handle.read())))
    if not names:
        raise SlackError(f"{netlist}: no instance of fcb_part")
    return names


def owner(name, instances):
    if "/" not in name:
        return "port"
    head = name.split("/", 1)[0]
    return head if head in instances else "top"


def crossing(start, end):
    if start == end:
        return "inside the top" if start == "top" else f"inside {start}"
    return f"{start} to {end}"


def kind(level):
    return level if level in ("port", "top") else "partition"


def crossing_class(start, end):
    if kind(start) == kind(end) == "partition":
        return "inside a partition" if start == end else "partition to partition"
    if start == end == "top":
        return "inside the top"
    return f"{kind(start)} to {kind(end)}"


def read_slacks(path, instances):
    rows = {"max": [], "min": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{number}"
            if len(fields) != 7 or fields[0] != "slack":
                raise SlackError(f"{where}: unparsed line '{line.rstrip()}'")
            _, side, role, port, slack, end, start = fields
            if side not in rows or not role or port not in ("0", "1") or not end or not start:
                raise SlackError(f"{where}: unparsed line '{line.rstrip()}'")
            try:
                value = float(slack) * 1000
            except ValueError:
                raise SlackError(f"{where}: slack '{slack}' is no number")
            rows[side].append((value, role, end, start, owner(start, instances), owner(end, instances)))
    for side, found in rows.items():
        if not found:
            raise SlackError(f"{path}: no {CHECKS[side]} endpoint")
        levels = {row[5] for row in found}
        missing = [level for level in instances + ["top"] if level not in levels]
        if missing:
            raise SlackError(f"{path}: no {CHECKS[side]} endpoint in {', '.join(missing)}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slacks", required=True, help="endpoint slacks of one flat session")
    parser.add_argument("--report", required=True, help="its report, whose first line holds the worst slacks")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--paths", type=int, default=3)
    options = parser.parse_args()

    try:
        instances = partitions(options.top_netlist)
        rows = read_slacks(options.slacks, instances)
        with open(options.report) as handle:
            first = handle.readline().strip()
        header = HEADER.fullmatch(first)
        if not header:
            raise SlackError(f"{options.report}:1: unparsed line '{first}'")
        worst = {"max": float(header.group(3)), "min": float(header.group(4))}
    except (SlackError, OSError) as error:
        sys.exit(f"flat_slacks: {error}")

    mode, corner = header.group(1), header.group(2)
    failed = False
    for side, check in CHECKS.items():
        found = sorted(rows[side], key=lambda row: row[0])
        print(f"flat {mode} {corner} {check}: worst {found[0][0]:+.1f} ps over {len(found)} endpoints")
        if abs(found[0][0] - worst[side]) > 0.051:
            print(f"FAIL flat {mode} {corner}: worst {check} {found[0][0]:.1f} ps in the endpoints, "
                  f"{worst[side]:.1f} ps in the report")
            failed = True
        for value, role, end, start, start_level, end_level in found[:options.paths]:
            print(f"  {value:+8.1f} ps  {role:<12} {start} -> {end}  ({crossing(start_level, end_level)})")
        classes = {}
        for row in found:
            classes.setdefault(crossing_class(row[4], row[5]), row)
        for name, (value, role, end, start, _, _) in sorted(classes.items(), key=lambda item: item[1][0]):
            print(f"  worst {name}: {value:+.1f} ps  {start} -> {end}")
        negative = [row for row in found if row[0] < 0]
        if negative:
            print(f"FAIL flat {mode} {corner}: {len(negative)} {check} endpoints with negative slack")
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
