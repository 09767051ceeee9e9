#!/usr/bin/env python3
"""Max select and scale unit of a revision against the model."""

import argparse
import os
import random
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "scan_shift"))

import cell_models  # noqa: E402
from smb_model import StatEntry, entry_figures  # noqa: E402

NEGATIVE_INFINITY = 0xFF80_0000
INFINITY = 0x7F80_0000
ONE = 0x3F80_0000
UNIT_FILES = ["smb_pkg.sv", "smb_clock_gate.sv", "smb_fp_add.sv", "smb_fp_csa_tree.sv",
              "smb_fp_leading_zeros.sv", "smb_fp_prefix_adder.sv", "smb_fp_exp.sv",
              "smb_fp_exp_table.sv", "smb_stats_scale.sv"]


def fail(message):
    print(f"FAIL: {message}")
    print("SCALE FAIL")
    sys.exit(1)


def maxima_pairs():
    """Running and incoming maxima, special pairs first."""
    specials = [NEGATIVE_INFINITY, INFINITY, ONE, 0x4000_0000, 0xBF80_0000, 0, 0x8000_0000,
                0xFF7F_FFFF, 0x7FC0_0000, 0xFFC0_0001, 0x0000_0001]
    pairs = [(running, incoming) for running in specials for incoming in specials]
    generator = random.Random(5)
    for _ in range(40):
        running = generator.getrandbits(32)
        pairs.append((running, running ^ generator.getrandbits(24)))
    return pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="RTL folder (default: rtl/)")
    parser.add_argument("--patch", help="patch to apply to a copy of the RTL first")
    parser.add_argument("--revision", choices=["base", "eco"], default="eco",
                        help="model revision to compare with")
    parser.add_argument("--work", default=str(ROOT / "build" / "eco" / "scale"))
    arguments = parser.parse_args()
    work = Path(arguments.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    masked_zero = arguments.revision == "eco"
    rtl = arguments.rtl

    # Patch a copy of the RTL
    if arguments.patch:
        rtl = str(work / "rtl")
        shutil.copytree(arguments.rtl, rtl)
        print(f"scale: applying {arguments.patch}")
        result = subprocess.run(["patch", "-p2", "-d", rtl, "-i", os.path.abspath(arguments.patch)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stdout + result.stderr)
            fail(f"{arguments.patch} does not apply")

    # Write the cases and the expected scales
    pairs = maxima_pairs()
    expected = []
    with open(work / "cases.hex", "w") as handle:
        for running, incoming in pairs:
            handle.write(f"{running:08x}\n{incoming:08x}\n")
            entry = StatEntry(incoming, ONE, 0, 0, 0)
            expected.append(entry_figures(running, ONE, entry, masked_zero).s)
    print(f"scale: {len(pairs)} cases, {arguments.revision} model, RTL from {rtl}")

    # Compile
    sources = [os.path.join(rtl, name) for name in UNIT_FILES]
    sources.append(os.path.join(cell_models.model_folder(), "asap7sc7p5t_SEQ_RVT_TT_220101.v"))
    for path in sources:
        if not os.path.exists(path):
            fail(f"missing {path}")
    simulation = work / "scale_tb.vvp"
    command = (["iverilog", "-g2012", "-gsupported-assertions", "-o", str(simulation), "-s", "scale_tb"]
               + sources + [str(ROOT / "tests" / "eco" / "scale_tb.sv")])
    print("scale: compiling with iverilog")
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        fail(f"iverilog exited with {result.returncode}")

    # Simulate and compare every scale
    print("scale: simulating")
    result = subprocess.run(["vvp", "-n", str(simulation), f"+cases={work / 'cases.hex'}",
                             f"+count={len(pairs)}"], capture_output=True, text=True, cwd=work)
    (work / "scale.log").write_text(result.stdout + result.stderr)
    scales = [line.split()[1] for line in result.stdout.splitlines() if line.startswith("S ")]
    if len(scales) != len(pairs):
        fail(f"{len(scales)} scales for {len(pairs)} cases")
    mismatches = 0
    for (running, incoming), want, got in zip(pairs, expected, scales):
        if got != f"{want:08x}":
            mismatches += 1
            if mismatches <= 10:
                print(f"MISMATCH running {running:08x} incoming {incoming:08x}: s {got}, model {want:08x}")
    if mismatches:
        fail(f"{mismatches} of {len(pairs)} scales differ from the model")
    print(f"scale: {len(pairs)} scales match the model")
    print("SCALE PASS")


if __name__ == "__main__":
    main()
