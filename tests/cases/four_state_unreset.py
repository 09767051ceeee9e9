#!/usr/bin/env python3
# RTL copy with an unreset control register

import argparse
import os
import shutil
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
TARGET = "rtl/smb_stage.sv"
RESET_LINE = "      count <= 3'd0;\n"


def main():
    parser = argparse.ArgumentParser(description="Copy rtl/ and sim/ with the staging count left without reset")
    parser.add_argument("output")
    arguments = parser.parse_args()

    # Copy the sources
    for folder in ("rtl", "sim"):
        destination = os.path.join(arguments.output, folder)
        shutil.rmtree(destination, ignore_errors=True)
        shutil.copytree(os.path.join(ROOT, folder), destination)

    # Drop the reset of the staging queue count, which stat_ready depends on
    path = os.path.join(arguments.output, TARGET)
    with open(path) as source:
        text = source.read()
    if text.count(RESET_LINE) != 1:
        sys.exit(f"{TARGET} no longer holds exactly one line '{RESET_LINE.strip()}'")
    with open(path, "w") as copy:
        copy.write(text.replace(RESET_LINE, ""))
    print(f"unreset copy: {path} without '{RESET_LINE.strip()}'")


if __name__ == "__main__":
    main()
