#!/usr/bin/env python3
# Output store peak under held dout_ready

import argparse
import os
import re
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(ROOT, "tests"))
import verilator_bench

# Output credits, and the words that the gather holds (output register and ring of 4)
OUTPUT_CREDITS = 24
GATHER_WORDS = 5

# A slice's store fills only with the words that neither the gather nor the head register holds
STORE_WORDS = OUTPUT_CREDITS - 1
STORE_BOUND = OUTPUT_CREDITS - GATHER_WORDS - 1

SLICES = 4
RUN = ["+test=backpressure"]


def fail(message):
    print(f"FAIL: {message}")
    print("STORE PEAK FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Measure the output store peak of every slice in the backpressure run")
    parser.add_argument("--source", default=ROOT, help="folder holding the project's sources (default: the repository)")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "store_peak"), help="build folder")
    arguments = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    start = time.time()
    source = os.path.abspath(arguments.source)
    work = os.path.abspath(arguments.work)

    # Build the top's bench with a monitor on every output store
    files = verilator_bench.design_files(source, "design.json", True)
    files.append(os.path.join(HERE, "store_peak_monitor.sv"))
    print(f"store peak: building the bench of smb_top from {source}")
    bench, log = verilator_bench.build(source, "smb_tb", files, work)
    if bench is None:
        fail(f"the bench did not build, see {log}")

    # Run the backpressure run, which holds dout_ready low until the output credits run out
    print(f"store peak: running {' '.join(RUN)}")
    code, lines = verilator_bench.run(source, bench, RUN, os.path.join(work, "backpressure.log"))
    for line in lines:
        if "input stopped" in line:
            print(line)
    last, passed = verilator_bench.verdict(lines)
    if code != 0 or not passed:
        fail(f"the backpressure run failed ({last}, exit {code})")

    # Hold every slice's store peak to the bound that the credits give
    peaks = {}
    for line in lines:
        match = re.match(r"STORE PEAK \S*u_slice(\d)\S* (\d+) of (\d+)", line)
        if match:
            peaks[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    if sorted(peaks) != list(range(SLICES)):
        fail(f"store peaks reported for slices {sorted(peaks)}, expected {SLICES}")
    errors = 0
    for index, (peak, depth) in sorted(peaks.items()):
        print(f"slice {index}: store peak {peak} of {depth} words, bound {STORE_BOUND}")
        if depth != STORE_WORDS:
            print(f"FAIL: slice {index} store holds {depth} words, not {STORE_WORDS}")
            errors += 1
        if peak != STORE_BOUND:
            print(f"FAIL: slice {index} store peak {peak}, not the {STORE_BOUND} words that the credits leave")
            errors += 1
    if errors:
        fail(f"{errors} store checks failed")
    print(f"store peak: {STORE_WORDS - STORE_BOUND} words of every store are never filled ({time.time() - start:.0f} s)")
    print("STORE PEAK PASS")


if __name__ == "__main__":
    main()
