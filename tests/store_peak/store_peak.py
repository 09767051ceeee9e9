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

SLICES = 4

# Keep the run going past an assertion, so that every monitor still reports its peak
RUN = ["+test=backpressure", "+verilator+error+limit+1000"]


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
    assertions = [line for line in lines if "Assertion failed" in line]

    # Show the first failure of each assertion message
    messages = set()
    for line in assertions:
        message = re.sub(r"\d+", "N", line.split(": ")[-1])
        if message not in messages:
            messages.add(message)
            print(line)
    last, passed = verilator_bench.verdict(lines)

    # Read every slice's peak and the store depth that its RTL declares
    peaks = {}
    for line in lines:
        match = re.match(r"STORE PEAK \S*u_slice(\d)\S* (\d+) of (\d+)", line)
        if match:
            peaks[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    errors = 0
    if sorted(peaks) != list(range(SLICES)):
        print(f"FAIL: store peaks reported for slices {sorted(peaks)}, expected 0 to {SLICES - 1}")
        errors += 1

    # Hold every store to a peak of exactly its depth
    for index, (peak, depth) in sorted(peaks.items()):
        print(f"slice {index}: store peak {peak} of {depth} words")
        if peak > depth:
            print(f"FAIL: slice {index} store overflows, {peak - depth} words over its {depth}")
            errors += 1
        elif peak < depth:
            print(f"FAIL: slice {index} store never fills {depth - peak} of its {depth} words")
            errors += 1
    if code != 0 or not passed:
        print(f"FAIL: the backpressure run failed ({last}, exit {code}, {len(assertions)} assertions failed)")
        errors += 1
    if errors:
        fail(f"{errors} store checks failed")
    print(f"store peak: every store fills exactly ({time.time() - start:.0f} s)")
    print("STORE PEAK PASS")


if __name__ == "__main__":
    main()
