#!/usr/bin/env python3
# Output store walk outside sign-off

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(ROOT, "tests"))
import verilator_bench

SLICES = 4
TOP = "smb_store_walk_tb"

# The run that the slice's extra bench gives
RUN = ["+test=store_walk"]

# Folders that a patched copy needs
COPIED = ["rtl", "tb", "sim", "designs", os.path.join("tests", "cases"), os.path.join("tests", "store_walk")]
COPIED_FILES = ["design.json", os.path.join("tests", "clock_gate_model.sv")]


def fail(message):
    print(f"FAIL: {message}")
    print("STORE WALK FAIL")
    sys.exit(1)


def patched_copy(patch, work):
    """Copy the sources that the bench reads into work/source and apply the patch there."""
    source = os.path.join(work, "source")
    shutil.rmtree(source, ignore_errors=True)
    for folder in COPIED:
        shutil.copytree(os.path.join(ROOT, folder), os.path.join(source, folder))
    for path in COPIED_FILES:
        shutil.copy(os.path.join(ROOT, path), os.path.join(source, path))
    print(f"store walk: applying {patch}")
    result = subprocess.run(["patch", "-p1", "-d", source, "-i", os.path.abspath(patch)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(result.stdout.rstrip())
    if result.returncode != 0:
        fail(f"{patch} does not apply")
    return source


def main():
    parser = argparse.ArgumentParser(description="Walk the oldest output store entry round every entry and check dout")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "store_walk"), help="build folder")
    parser.add_argument("--patch", help="patch to apply to a copy of the sources first")
    arguments = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    start = time.time()
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    source = patched_copy(arguments.patch, work) if arguments.patch else ROOT

    # Build the bench with a monitor on every output store
    files = verilator_bench.design_files(source, "design.json", False)
    files += [os.path.join(source, "tb", name) for name in ("smb_tb_stat_source.sv", "smb_tb_beat_source.sv")]
    files += [os.path.join(source, "tests", "store_walk", name) for name in ("store_walk_tb.sv", "store_walk_monitor.sv")]
    print(f"store walk: building {TOP} from {source}")
    bench, log = verilator_bench.build(source, TOP, files, work)
    if bench is None:
        fail(f"the bench did not build, see {log}")

    print(f"store walk: running {' '.join(RUN)}")
    code, lines = verilator_bench.run(source, bench, RUN, os.path.join(work, "store_walk.log"))
    shown = 0
    for line in lines:
        if line.startswith("BENCH ERROR") and shown < 4:
            print(line)
            shown += 1
        elif "hold" in line and "credits" in line:
            print(line)
    last, passed = verilator_bench.verdict(lines)

    # Collect the oldest entry of every full store
    oldest = {index: set() for index in range(SLICES)}
    depth = None
    for line in lines:
        match = re.match(r"STORE FULL \S*u_slice(\d)\S* oldest entry (\d+) of (\d+)", line)
        if match:
            oldest[int(match.group(1))].add(int(match.group(2)))
            depth = int(match.group(3))
    errors = 0
    if depth is None:
        print("FAIL: no output store filled")
        errors += 1
    else:
        for index in range(SLICES):
            missed = sorted(set(range(depth)) - oldest[index])
            print(f"slice {index}: store full with the oldest word in {len(oldest[index])} of {depth} entries")
            if missed:
                print(f"FAIL: slice {index} never fills with the oldest word in entries {missed}")
                errors += 1
    if code != 0 or not passed:
        print(f"FAIL: the store walk run failed ({last}, exit {code})")
        errors += 1
    if errors:
        fail(f"{errors} store walk checks failed ({time.time() - start:.0f} s)")
    print(f"store walk: every store entry held the oldest word of a full store ({time.time() - start:.0f} s)")
    print("STORE WALK PASS")


if __name__ == "__main__":
    main()
