#!/usr/bin/env python3
# Statistics unit bench outside sign-off

import argparse
import os
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "tests"))
import verilator_bench

# The runs that signoff/smb_stats.toml gives the bench
RUNS = [["+test=stats_idle", "+seed=1"], ["+test=stats_idle", "+seed=2"]]


def fail(message):
    print(f"FAIL: {message}")
    print("STATS BENCH FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Run the statistics unit's own bench on its RTL")
    parser.add_argument("--source", default=ROOT, help="folder holding the project's sources (default: the repository)")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "stats_bench"), help="build folder")
    arguments = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    start = time.time()
    source = os.path.abspath(arguments.source)
    work = os.path.abspath(arguments.work)

    # Build the bench around the unit alone
    files = verilator_bench.design_files(source, os.path.join("designs", "smb_stats.json"), False)
    files.append(os.path.join(source, "tb", "smb_stats_tb.sv"))
    print(f"stats bench: building smb_stats_tb from {source}")
    bench, log = verilator_bench.build(source, "smb_stats_tb", files, work)
    if bench is None:
        fail(f"the bench did not build, see {log}")

    # Run each seed and keep the bench's own verdict
    failed = 0
    for plusargs in RUNS:
        name = "_".join(argument.lstrip("+").replace("=", "") for argument in plusargs)
        code, lines = verilator_bench.run(source, bench, plusargs, os.path.join(work, f"{name}.log"))
        last, passed = verilator_bench.verdict(lines)
        for line in lines:
            if line.startswith("BENCH ERROR") or line.startswith("stats_idle:"):
                print(line)
        print(f"stats bench: {' '.join(plusargs)}: {last}")
        if code != 0 or not passed:
            failed += 1
    if failed:
        fail(f"{failed} of {len(RUNS)} runs failed")
    print(f"stats bench: {len(RUNS)} runs passed ({time.time() - start:.0f} s)")
    print("STATS BENCH PASS")


if __name__ == "__main__":
    main()
