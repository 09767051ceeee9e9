#!/usr/bin/env python3
"""One run of the top-level bench on the ECO revision, with a planted fault if asked."""

import argparse
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "tests"))

import verilator_bench  # noqa: E402

DESIGN = os.path.join(ROOT, "designs", "eco", "smb_top.json")
SOURCE_PREFIX = "build/eco/source/"


def fail(message):
    print(f"FAIL: {message}")
    print("ECO BENCH FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", help="patch applied after the revision's own patches")
    parser.add_argument("--instead", help="revision patch that --patch replaces")
    parser.add_argument("--plusargs", required=True, help="the run's plusargs, as in the design file")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    work = os.path.abspath(arguments.work)
    source = os.path.join(work, "source")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(source)

    # Patch a copy of the RTL and bench
    for folder in ("rtl", "tb", "sim"):
        shutil.copytree(os.path.join(ROOT, folder), os.path.join(source, folder))
    os.symlink(os.path.join(ROOT, "tests"), os.path.join(source, "tests"))
    patches = sorted(os.path.join("eco", name) for name in os.listdir(os.path.join(ROOT, "eco"))
                     if name.endswith(".patch"))
    if arguments.instead:
        if arguments.instead not in patches:
            fail(f"{arguments.instead} is not a revision patch")
        patches.remove(arguments.instead)
    if arguments.patch:
        patches.append(os.path.relpath(os.path.abspath(arguments.patch), ROOT))
    for patch in patches:
        print(f"eco bench: applying {patch}")
        result = subprocess.run(["patch", "--batch", "-p1", "-d", source, "-i", os.path.join(ROOT, patch)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stdout + result.stderr)
            fail(f"{patch} does not apply")

    # Build the bench from the revision's file list
    with open(DESIGN) as handle:
        design = json.load(handle)
    files = []
    for path in design["files"] + design["bench"]["files"]:
        if not path.startswith(SOURCE_PREFIX):
            fail(f"{path} is not under {SOURCE_PREFIX}")
        files.append(os.path.join(source, path[len(SOURCE_PREFIX):]))
    print(f"eco bench: building {len(files)} files")
    bench, log = verilator_bench.build(source, design["bench"]["top"], files, work)
    if bench is None:
        fail(f"the bench does not build, see {log}")

    # Run it
    print(f"eco bench: running {arguments.plusargs}")
    code, lines = verilator_bench.run(source, bench, arguments.plusargs.split(), os.path.join(work, "run.log"))
    for line in lines:
        if line.startswith("BENCH") or ": " in line[:20]:
            print(line)
    last, passed = verilator_bench.verdict(lines)
    if code != 0 or not passed:
        fail(f"{last} (exit {code})")
    print("ECO BENCH PASS")


if __name__ == "__main__":
    main()
