#!/usr/bin/env python3
"""Boundary clock phase of the top: the mean clk arrival at its registers that sign-off reports for each
corner, against the windows of the clocking document (Boundary clock phase)."""

import argparse
import json
import sys

# corner: (low, high) in ns
WINDOWS = {"SS": (1.26, 1.32), "TT": (0.96, 1.02), "FF": (0.78, 0.84)}
MODE = "func"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="sign-off's report.json of fcb_top")
    options = parser.parse_args()

    try:
        with open(options.report) as handle:
            figures = json.load(handle)["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL  boundary clock phase: cannot read figures from {options.report}: {error}")
        sys.exit(1)

    failed = 0
    for corner, (low, high) in WINDOWS.items():
        name = f"clock_arrival_clk_{MODE}_{corner}_ns"
        value = figures.get(name)
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            print(f"FAIL  boundary clock phase {corner}: no figure {name} in {options.report}")
            failed += 1
            continue
        ok = low <= value <= high
        failed += not ok
        print(f"{'pass' if ok else 'FAIL'}  boundary clock phase {corner}: mean clk arrival {value:.4f} ns, "
              f"window {low:.2f} to {high:.2f} ns")
    print(f"phase: {failed} missed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
