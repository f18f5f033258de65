#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import time


def inputs(signoff, mode, corner):
    tag = corner.upper()
    return [
        f"{signoff}/fcb_part/layout/final.v",
        f"{signoff}/fcb_top/layout/final.v",
        f"{signoff}/fcb_part/parasitics/{tag}.spef",
        f"{signoff}/fcb_top/parasitics/{tag}.spef",
        f"{signoff}/fcb_top/timing/{mode}/{tag}/effective.sdc",
    ]


def ready(files, settle):
    # a file is taken once it has stood unchanged for a while, since sign-off may still be writing it
    now = time.time()
    return all(os.path.isfile(name) and now - os.path.getmtime(name) > settle for name in files)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--wait", type=int, default=0, help="seconds to wait for sign-off's files")
    parser.add_argument("--settle", type=int, default=30)
    options = parser.parse_args()

    os.makedirs(options.out, exist_ok=True)
    pending = [(mode, corner) for mode in options.modes for corner in options.corners]
    running = {}
    failed = []
    started = time.time()
    finished = os.path.join(options.signoff, "fcb_top", "report.json")

    while pending or running:
        for key, process in list(running.items()):
            if process.poll() is None:
                continue
            del running[key]
            mode, corner = key
            stem = os.path.join(options.out, f"flat_{mode}_{corner}")
            with open(stem + ".log") as handle:
                lines = [line.rstrip() for line in handle if line.startswith(("parasitics:", "FAIL", "PASS"))]
            print("\n".join(lines) or f"flat {mode} {corner}: no verdict in {stem}.log")
            check = subprocess.run([sys.executable, "scripts/checks/flat_slacks.py", "--slacks", stem + ".tsv",
                                    "--report", stem + ".rpt", "--top-netlist",
                                    f"{options.signoff}/fcb_top/layout/final.v"])
            if process.returncode or check.returncode or not any(line.startswith("PASS") for line in lines):
                failed.append(key)

        for key in list(pending):
            if len(running) >= options.jobs:
                break
            mode, corner = key
            files = inputs(options.signoff, mode, corner)
            if not ready(files, options.settle if options.wait else 0):
                done = os.path.isfile(finished) and time.time() - os.path.getmtime(finished) > options.settle
                if time.time() - started >= options.wait or done:
                    missing = [name for name in files if not os.path.isfile(name)]
                    print(f"FAIL flat timing {mode} {corner}: missing {' '.join(missing) or 'nothing, but files still changing'}")
                    failed.append(key)
                    pending.remove(key)
                continue
            pending.remove(key)
            stem = os.path.join(options.out, f"flat_{mode}_{corner}")
            for suffix in (".rpt", ".tsv"):
                if os.path.exists(stem + suffix):
                    os.remove(stem + suffix)
            environment = dict(os.environ, CORNER=corner, MODE=mode, SIGNOFF=options.signoff, REPORT=stem + ".rpt")
            with open(stem + ".log", "w") as log:
                running[key] = subprocess.Popen(
                    ["timeout", str(options.timeout), "sta", "-threads", str(options.threads), "-no_splash", "-exit",
                     "flow/checks/flat_timing.tcl"], stdout=log, stderr=subprocess.STDOUT, env=environment)
        if pending or running:
            time.sleep(10)

    summary = subprocess.run([sys.executable, "scripts/handoff/flat_summary.py", "--reports", options.out,
                              "--modes", *options.modes, "--corners", *options.corners,
                              "--out", os.path.join(options.out, "flat_summary.txt")])
    if failed or summary.returncode:
        print("FAIL flat timing: " + " ".join(f"{mode}/{corner}" for mode, corner in failed))
        return 1
    print(f"PASS flat timing: {len(options.modes) * len(options.corners)} sessions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
