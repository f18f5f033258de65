#!/usr/bin/env python3
"""Static drop of each rail at each level, with its worst point, from the levels' sign-off reports."""
import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--report", nargs=2, action="append", metavar=("LEVEL", "REPORT_JSON"), required=True)
parser.add_argument("--out", required=True)
options = parser.parse_args()

ITEM = re.compile(r"^(?P<pct>[0-9.]+) % \(at most (?P<limit>[0-9.]+)\), (?P<mv>[0-9.]+) mV at (?P<where>.+)$")

rows = []
for level, path in options.report:
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        sys.exit(f"ir_report: {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not check or not check.get("items"):
        sys.exit(f"ir_report: {path} has no static drop items")
    for item in check["items"]:
        match = ITEM.match(item.get("text", ""))
        if not item.get("name", "").startswith("drop/") or not match:
            sys.exit(f"ir_report: {path}: unread item {item}")
        rows.append((level, item["name"][5:], match["pct"], match["limit"], match["mv"], match["where"],
                     item.get("status", "?")))
    for note in check.get("notes", []):
        rows.append((level, "note", "", "", "", note, ""))

with open(options.out, "w") as handle:
    handle.write("static drop at TT, from each level's sign-off report\n")
    handle.write(f"{'level':10} {'rail':5} {'drop %':>7} {'limit %':>8} {'mV':>7}  {'status':6} worst point\n")
    for level, rail, pct, limit, mv, where, status in rows:
        if rail == "note":
            handle.write(f"{level:10} note: {where}\n")
        else:
            handle.write(f"{level:10} {rail:5} {pct:>7} {limit:>8} {mv:>7}  {status:6} {where}\n")
print(open(options.out).read(), end="")
