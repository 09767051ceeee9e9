#!/usr/bin/env python3
# Statistics port ready under withdrawn offers

import argparse
import json
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(ROOT, "tests", "scan_shift"))
import cell_models

MEMORY_MODELS = ["sim/fakeram_256x64.v", "sim/fakeregfile_64x64.v"]
ASSERTION_LINES = 10


def fail(message):
    print(f"FAIL: {message}")
    print("STAGE READY FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Hold the staging queue's stat_ready to the room rule under sparse offers")
    parser.add_argument("--source", default=ROOT, help="folder holding rtl/ and sim/ (default: the repository)")
    parser.add_argument("--patch", help="patch to apply to a copy of rtl/ and sim/ first")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "stage_ready"), help="simulation folder")
    arguments = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    start = time.time()
    source = os.path.abspath(arguments.source)
    work = os.path.abspath(arguments.work)
    for tool in ("iverilog", "vvp", "patch"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on the PATH")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    # Patch a copy of the RTL
    if arguments.patch:
        copy = os.path.join(work, "source")
        for folder in ("rtl", "sim"):
            shutil.copytree(os.path.join(source, folder), os.path.join(copy, folder))
        print(f"stage ready: applying {arguments.patch}")
        result = subprocess.run(["patch", "--batch", "-p1", "-d", copy, "-i", os.path.abspath(arguments.patch)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stdout + result.stderr)
            fail(f"{arguments.patch} does not apply")
        source = copy

    # Collect the design's RTL, with the PDK's clock gate model behind smb_clock_gate
    with open(os.path.join(ROOT, "design.json")) as design:
        files = [os.path.join(source, path) for path in json.load(design)["files"]]
    files.append(os.path.join(cell_models.model_folder(), "asap7sc7p5t_SEQ_RVT_TT_220101.v"))
    files += [os.path.join(source, path) for path in MEMORY_MODELS]
    for path in files:
        if not os.path.exists(path):
            fail(f"missing {path}")

    # Compile the bench around the staging queue alone
    simulation = os.path.join(work, "stage_ready.vvp")
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-o", simulation, "-s", "stage_ready_tb",
               os.path.join(HERE, "stage_ready_tb.sv")] + files
    print(f"stage ready: compiling stage_ready_tb with iverilog from {source}")
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        lines = [line for line in (result.stdout + result.stderr).splitlines() if "sorry: ifnone" not in line]
        print("\n".join(lines[-20:]))
        fail(f"iverilog exited with {result.returncode}")

    # Simulate every pattern, and fail on an assertion message as well as on the bench's verdict
    print("stage ready: simulating")
    log = os.path.join(work, "stage_ready.log")
    try:
        result = subprocess.run(["vvp", "-n", simulation], cwd=work, capture_output=True, text=True, timeout=60)
    except subprocess.TimeoutExpired:
        fail("vvp ran for more than 60 s")
    with open(log, "w") as output:
        output.write(result.stdout + result.stderr)
    verdict = ""
    errors = 0
    assertions = 0
    for line in (result.stdout + result.stderr).splitlines():
        if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL"):
            verdict = line
        elif line.startswith("BENCH ERROR"):
            errors += 1
            print(line)
        elif line.startswith("ERROR") or "Assertion" in line:
            assertions += 1
            if assertions <= ASSERTION_LINES:
                print(line)
        elif line.startswith("stage ready:"):
            print(line)
    if result.returncode != 0:
        fail(f"vvp exited with {result.returncode}, see {log}")
    if not verdict:
        fail(f"the bench gave no verdict, see {log}")
    print(f"stage ready: {verdict}")
    if errors or assertions or verdict != "BENCH PASS":
        fail(f"{verdict}, {assertions} assertion messages, see {log}")
    print(f"stage ready: every pattern passed ({time.time() - start:.0f} s)")
    print("STAGE READY PASS")


if __name__ == "__main__":
    main()
