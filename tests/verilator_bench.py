#!/usr/bin/env python3
# Verilator builds of the benches outside sign-off

import json
import os
import subprocess

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
MEMORY_MODELS = ["sim/fakeram_256x64.v", "sim/fakeregfile_64x64.v"]
CLOCK_GATE_MODEL = os.path.join(ROOT, "tests", "clock_gate_model.sv")
THREADS = int(os.environ.get("BENCH_THREADS", "3"))


def design_files(source, design, with_bench):
    """Return the RTL files of a design description, and its bench files if asked, under source."""
    with open(os.path.join(source, design)) as description:
        data = json.load(description)
    files = data["files"] + (data["bench"]["files"] if with_bench else [])
    return [os.path.join(source, path) for path in files]


def build(source, top, files, work):
    """Compile a bench with Verilator into work/obj and return the executable, or None with the log."""
    objects = os.path.join(work, "obj")
    os.makedirs(objects, exist_ok=True)
    models = [os.path.join(source, path) for path in MEMORY_MODELS] + [CLOCK_GATE_MODEL]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique",
               "--x-assign", "unique", "-j", str(THREADS), "--Mdir", objects, "--top-module", top, "-o", "bench",
               "-I" + os.path.join(source, "rtl")] + models + files
    log = os.path.join(work, "build.log")
    with open(log, "w") as output:
        result = subprocess.run(command, cwd=source, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        return None, log
    return os.path.join(objects, "bench"), log


def run(source, bench, plusargs, log):
    """Run a bench from the source folder, which holds its vectors, and return its exit code and lines."""
    command = [bench, "+verilator+seed+1"] + plusargs + ["+period_ns=1.25"]
    with open(log, "w") as output:
        result = subprocess.run(command, cwd=source, stdout=output, stderr=subprocess.STDOUT, timeout=600)
    with open(log) as output:
        lines = output.read().splitlines()
    return result.returncode, lines


def verdict(lines):
    """Return the bench's verdict: its last BENCH line, and whether no error or assertion came before."""
    bench_lines = [line for line in lines if line.startswith("BENCH ")]
    last = bench_lines[-1] if bench_lines else "no verdict"
    clean = not any(line.startswith("BENCH ERROR") or "%Error" in line or "Assertion failed" in line
                    for line in lines)
    return last, clean and last == "BENCH PASS"
