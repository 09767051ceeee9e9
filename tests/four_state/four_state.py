#!/usr/bin/env python3
# Four-state simulation of the top after reset

import argparse
import json
import os
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(ROOT, "tests", "scan_shift"))
import cell_models

MEMORY_MODELS = ["sim/fakeram_256x64.v", "sim/fakeregfile_64x64.v"]


def fail(message):
    print(f"FAIL: {message}")
    print("FOUR STATE FAIL")
    sys.exit(1)


def final_netlist(build, level, stage):
    return os.path.join(build, level, "results", "asap7", level, "base", f"{stage}.v")


def rtl_sources(source):
    """Return the RTL files of the top from design.json, under the source folder."""
    with open(os.path.join(ROOT, "design.json")) as design:
        files = json.load(design)["files"]
    return [os.path.join(source, path) for path in files]


def main():
    parser = argparse.ArgumentParser(description="Check that no control output of smb_top is unknown after reset")
    parser.add_argument("--source", default=ROOT, help="folder holding rtl/ and sim/ (default: the repository)")
    parser.add_argument("--netlist", action="store_true", help="simulate the final netlists instead of the RTL")
    parser.add_argument("--build", default=os.path.join(ROOT, "build"), help="build folder of the flow")
    parser.add_argument("--stage", default="6_final",
                        help="stage of the default netlists (7_close with --build build/eco for the ECO revision)")
    parser.add_argument("--top-netlist", help="top netlist (default: its STAGE.v)")
    parser.add_argument("--slice-netlist", help="slice netlist (default: its STAGE.v)")
    parser.add_argument("--stats-netlist", help="statistics unit netlist (default: its STAGE.v)")
    parser.add_argument("--work", help="simulation folder (default: build/four_state/rtl or netlist)")
    arguments = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    start = time.time()
    source = os.path.abspath(arguments.source)
    build = os.path.abspath(arguments.build)
    kind = "netlist" if arguments.netlist else "rtl"
    work = os.path.abspath(arguments.work or os.path.join(build, "four_state", kind))
    os.makedirs(work, exist_ok=True)

    # Collect the design files
    if arguments.netlist:
        files = [
            arguments.top_netlist or final_netlist(build, "smb_top", arguments.stage),
            arguments.slice_netlist or final_netlist(build, "smb_slice", arguments.stage),
            arguments.stats_netlist or final_netlist(build, "smb_stats", arguments.stage),
        ]
        files = [os.path.abspath(path) for path in files]
        models = os.path.join(work, "cell_models.v")
        known = cell_models.write_models(models)
        known.update(["fakeram_256x64", "fakeregfile_64x64", "smb_slice", "smb_stats"])
        for path in files:
            if not os.path.exists(path):
                fail(f"no netlist at {path}")
            print(f"four state: netlist {path}")
            unknown = sorted(cell_models.cells_used(path) - known)
            if unknown:
                fail(f"no model for {', '.join(unknown)} in {path}")
        files.append(models)
    else:
        files = rtl_sources(source)

        # The clock gate wrapper instantiates the ICG cell, so the PDK's sequential models join the RTL
        files.append(os.path.join(cell_models.model_folder(), "asap7sc7p5t_SEQ_RVT_TT_220101.v"))
    files += [os.path.join(source, path) for path in MEMORY_MODELS]
    for path in files:
        if not os.path.exists(path):
            fail(f"missing {path}")
    print(f"four state: {kind} of smb_top, {len(files)} files")

    # Compile
    # Icarus cannot run concurrent assertions, so it keeps only the immediate ones.
    simulation = os.path.join(work, "four_state.vvp")
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-o", simulation, "-s", "four_state_tb",
               os.path.join(HERE, "four_state_tb.sv")] + files
    print("four state: compiling with iverilog")
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        lines = [line for line in (result.stdout + result.stderr).splitlines() if "sorry:" not in line]
        print("\n".join(lines[-20:]))
        fail(f"iverilog exited with {result.returncode}")

    # Simulate, and fail on an assertion message as well as on the bench's own verdict
    print("four state: simulating")
    process = subprocess.Popen(["vvp", "-n", simulation], cwd=work, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True)
    verdict = ""
    errors = 0
    with open(os.path.join(work, "four_state.log"), "w") as log:
        for line in process.stdout:
            log.write(line)
            line = line.rstrip()
            if line.startswith("FOUR STATE"):
                verdict = line
                continue
            if line.startswith("ERROR") or "$error" in line or "Assertion" in line:
                errors += 1
            print(line)
    code = process.wait()

    elapsed = time.time() - start
    if code != 0:
        fail(f"vvp exited with {code}")
    if not verdict:
        fail("the bench gave no verdict")
    if errors:
        fail(f"{errors} assertion messages")
    print(f"{verdict} ({kind}, {elapsed:.0f} s)")
    if verdict != "FOUR STATE PASS":
        sys.exit(1)


if __name__ == "__main__":
    main()
