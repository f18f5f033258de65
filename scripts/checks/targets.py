#!/usr/bin/env python3

import argparse
import glob
import os
import re
import subprocess
import sys

from netlist import NetlistError
from scan_chains import CHAIN_LIMIT, read_chain_list

SLVT_LIMIT = 32.0
ARRIVAL_LIMIT = 5
CHANNEL_LIMIT = 12.0


class Report:
    def __init__(self):
        self.failed = 0

    def line(self, ok, text):
        print(f"{'pass' if ok else 'FAIL'}  {text}")
        self.failed += not ok


def slvt(report, netlist, top, cells_script):
    try:
        result = subprocess.run([sys.executable, cells_script, netlist, top], capture_output=True, text=True,
                                timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        report.line(False, f"SLVT share of {top}: {error}")
        return
    match = re.search(r"threshold mix: RVT ([\d.]+)%, LVT ([\d.]+)%, SLVT ([\d.]+)%", result.stdout)
    total = re.search(r"^total\s+(\d+)", result.stdout, re.M)
    if result.returncode != 0 or not match or not total:
        report.line(False, f"SLVT share of {top}: cell count failed on {netlist} {result.stderr.strip()[-200:]}")
        return
    share = float(match.group(3))
    report.line(share <= SLVT_LIMIT, f"SLVT share of {top}: {share:.1f}% of {total.group(1)} cells "
                                     f"(at most {SLVT_LIMIT:.0f}%), {os.path.basename(netlist)}")


def chains(report, path):
    try:
        listed = read_chain_list(path)
    except (OSError, NetlistError, ValueError) as error:
        report.line(False, f"scan chains: {error}")
        return
    if not listed:
        report.line(False, f"scan chains: {path} lists no chain")
        return
    longest = max(listed.values(), key=lambda chain: chain["length"])
    wrong_length = [i for i, c in listed.items() if c["length"] != len(c["flops"])]
    longest_index = next(i for i, c in listed.items() if c is longest)
    report.line(longest["length"] <= CHAIN_LIMIT and not wrong_length,
                f"scan chain length: longest {longest['length']} flops (chain {longest_index}, at most {CHAIN_LIMIT}), "
                f"{len(listed)} chains in {path}"
                + (f", lengths that do not match their flops: {wrong_length[:5]}" if wrong_length else ""))
    crossing = {i: sorted(c["levels"]) for i, c in listed.items() if len(c["levels"]) > 1}
    levels = sorted({level for c in listed.values() for level in c["levels"]})
    report.line(not crossing, f"scan chain boundary: every chain within one level ({' '.join(levels)})"
                + "".join(f", chain {i} spans {' '.join(spans)}" for i, spans in list(crossing.items())[:4]))


def arrival(report, path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        report.line(False, f"arrival simulation: {error}")
        return
    results = {m.group(1): dict(zip(m.group(2).split()[::2], m.group(2).split()[1::2]))
               for m in re.finditer(r"^RESULT (\w+) (.*)$", text, re.M)}
    finished = re.search(r"^ARRIVAL PASS", text, re.M) is not None
    if not finished:
        report.line(False, f"arrival simulation did not pass ({path})")
    for name, label in (("update_arrival", "scenario update"), ("epoch_arrival", "epoch")):
        if name not in results:
            report.line(False, f"{label} arrival: no result in {path}")
            continue
        figures = {key: int(value) for key, value in results[name].items()}
        report.line(figures["latency"] <= ARRIVAL_LIMIT and figures["spread"] == 0 and figures["events"] > 0,
                    f"{label} arrival: all selected partitions in the same cycle (spread {figures['spread']}), "
                    f"{figures['latency']} cycles after the pin (at most {ARRIVAL_LIMIT}), {figures['events']} "
                    f"events")
    if "alignment" not in results:
        report.line(False, f"stream alignment: no result in {path}")
        return
    figures = results["alignment"]
    numbers = {key: int(value) for key, value in figures.items() if key != "align_err"}
    aligned = (numbers["split_l1"] == 0 and numbers["split_l2"] == 0 and numbers["period_errors"] == 0
               and numbers["first_l1"] == numbers["first_l2"] and numbers["first_l1"] >= 0
               and int(figures["align_err"], 16) == 0 and numbers["samples_l1"] > 0 and numbers["samples_l2"] > 0)
    report.line(aligned, f"stream alignment: first L1 and L2 samples {numbers['first_l1']} and {numbers['first_l2']} "
                         f"cycles after the restart, cycles with the eight streams of a band apart "
                         f"{numbers['split_l1']} (L1) and {numbers['split_l2']} (L2), {numbers['period_errors']} "
                         f"period errors, ALIGN_ERR {figures['align_err']}, {numbers['samples_l1']} L1 and "
                         f"{numbers['samples_l2']} L2 samples")


def floorplan(report, path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        report.line(False, f"floorplan check: {error}")
        return
    # the level's folder and the file, since the final partition's and the final top's logs share a file name
    name = os.path.join(os.path.basename(os.path.dirname(os.path.abspath(path))), os.path.basename(path))
    summary = re.findall(r"^checks: (\d+) failed$", text, re.M)
    if len(summary) != 1:
        report.line(False, f"floorplan check did not finish ({path})")
        return
    failed = re.findall(r"^FAIL  (.*)$", text, re.M)
    passed = re.findall(r"^pass  ", text, re.M)
    for line in failed:
        report.line(False, f"floorplan check: {line} ({name})")
    report.line(int(summary[0]) == 0 and not failed and bool(passed),
                f"floorplan check: {len(passed)} passed, {summary[0]} failed ({name})")
    utilization = re.search(r"^(pass|FAIL)  utilization ([\d.]+)%.*$", text, re.M)
    channels = re.findall(r"^(pass|FAIL)  channel (\d+-\d+) is ([\d.]+) um", text, re.M)
    later = re.search(r"^note  utilization ([\d.]+)% at (\w+)", text, re.M)
    if later:
        print(f"note  partition utilization {later.group(1)}% at {later.group(2)}, judged at placement "
              f"({name})")
    if not utilization and not channels and not later:
        report.line(False, f"floorplan check: neither utilization nor channels in {path}")
    if utilization:
        report.line(utilization.group(1) == "pass", f"partition utilization: {utilization.group(2)}%, planned 53% "
                                                    f"(floorplan check, {name})")
    if channels:
        widest = max(float(width) for _, _, width in channels)
        ok = all(verdict == "pass" and 0 < float(width) <= CHANNEL_LIMIT for verdict, _, width in channels)
        report.line(ok and len(channels) == 7, f"channels between partitions: {len(channels)} channels, widest "
                                               f"{widest:.3f} um (at most {CHANNEL_LIMIT:.0f} um)")


SLEW_LIMIT = re.compile(r"^\s*set_max_transition\b.*-clock_path", re.M)


def clock_slew(report, sdc_root):
    files = sorted(glob.glob(os.path.join(sdc_root, "**", "*.sdc"), recursive=True))
    if not files:
        report.line(False, f"clock-pin slew: no SDC under {sdc_root}")
        return
    limited = []
    for path in files:
        with open(path) as handle:
            if SLEW_LIMIT.search(handle.read()):
                limited.append(path)
    if limited:
        report.line(False, f"clock-pin slew: limited in {' '.join(limited)}, but no routed layout is measured yet")
    else:
        report.line(True, f"clock-pin slew: no clock-path transition limit in {len(files)} SDC files, nothing to "
                          f"measure")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs=2, action="append", default=[], metavar=("NETLIST", "TOP"))
    parser.add_argument("--cells-script", default="flow/checks/cells.py")
    parser.add_argument("--chains", action="append", default=[])
    parser.add_argument("--arrival")
    parser.add_argument("--floorplan", action="append", default=[])
    parser.add_argument("--sdc-root")
    options = parser.parse_args()

    report = Report()
    for netlist, top in options.netlist:
        slvt(report, netlist, top, options.cells_script)
    for path in options.chains:
        chains(report, path)
    if options.arrival:
        arrival(report, options.arrival)
    for path in options.floorplan:
        floorplan(report, path)
    if options.sdc_root:
        clock_slew(report, options.sdc_root)
    print(f"targets: {report.failed} missed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
