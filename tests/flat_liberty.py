#!/usr/bin/env python3
# Clock gate arcs for the flat timing sessions

import argparse
import gzip
import os
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


def holds_when_open(condition, pins):
    # Evaluate the condition with every pin but the clock asserted
    expression = condition.replace("+", " or ").replace("*", " and ").replace("!", " not ")
    values = {pin: pin != "CLK" for pin in pins}
    for name in re.findall(r"[A-Za-z_]\w*", condition):
        values.setdefault(name, name != "CLK")
    return eval(expression, {"__builtins__": {}}, values)


def group_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0 and "{" in "".join(lines[start:index + 1]):
            return index
    raise ValueError(f"unclosed group at line {start + 1}")


# Drop the condition of the open-gate arc of every clock gate
# OpenSTA disables the unconditional CLK to GCLK arc once the condition of a
# conditional arc between the same pins holds. The ASAP7 ICG cells give that
# arc (ENA + !ENA * SE) a falling edge only, so with SE held at 1 no rising
# edge reaches the gated registers. Without its condition the arc no longer
# disables the unconditional one, which keeps the rising edge.
def correct(text):
    lines = text.split("\n")
    gates = 0
    corrected = 0
    cell = None
    is_gate = False
    found_in_cell = 0
    output_pin = False
    drop = set()
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            if is_gate and found_in_cell != 1:
                raise ValueError(f"{cell}: {found_in_cell} open-gate arcs on its output, expected 1")
            cell = match.group(1)
            is_gate = False
            found_in_cell = 0
            output_pin = False
        elif re.match(r"\s*clock_gating_integrated_cell\s*:", line):
            is_gate = True
            gates += 1
        elif re.match(r"\s*pin\s*\(", line):
            output_pin = False
        elif re.match(r"\s*clock_gate_out_pin\s*:\s*true", line):
            output_pin = True
        elif is_gate and output_pin and re.match(r"\s*timing\s*\(\s*\)", line):
            # Inspect one timing group of the gate's output
            end = group_end(lines, index)
            body = lines[index:end + 1]
            text_body = "\n".join(body)
            condition = re.search(r"^\s*when\s*:\s*\"([^\"]*)\"", text_body, re.M)
            fall_only = "cell_fall" in text_body and "cell_rise" not in text_body
            related_clock = re.search(r"related_pin\s*:\s*\"CLK\"", text_body)
            if condition and fall_only and related_clock:
                pins = re.findall(r"[A-Za-z_]\w*", condition.group(1))
                if holds_when_open(condition.group(1), pins):
                    for offset, body_line in enumerate(body):
                        if re.match(r"\s*(when|sdf_cond)\s*:", body_line):
                            drop.add(index + offset)
                    found_in_cell += 1
                    corrected += 1
            index = end
        index += 1
    if is_gate and found_in_cell != 1:
        raise ValueError(f"{cell}: {found_in_cell} open-gate arcs on its output, expected 1")
    kept = [line for number, line in enumerate(lines) if number not in drop]
    return "\n".join(kept), gates, corrected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder for the corrected copies")
    parser.add_argument("libraries", nargs="+")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    paths = []
    total = 0
    for path in arguments.libraries:
        text = read_text(path)
        if "clock_gating_integrated_cell" not in text:
            paths.append(path)
            continue

        # Write the copy and report what changed
        try:
            fixed, gates, corrected = correct(text)
        except ValueError as error:
            print(f"FAIL: {path}: {error}", file=sys.stderr)
            return 1
        name = os.path.basename(path)
        if name.endswith(".gz"):
            name = name[:-3]
        copy = os.path.join(arguments.out, name)
        with open(copy, "w") as stream:
            stream.write(fixed)
        print(f"Flat Liberty: {name}, {corrected} open-gate arcs of {gates} clock gates made unconditional",
              file=sys.stderr)
        total += corrected
        paths.append(copy)

    if total == 0:
        print("FAIL: no clock gate arc to correct in " + " ".join(arguments.libraries), file=sys.stderr)
        return 1
    print(" ".join(paths))
    return 0


if __name__ == "__main__":
    sys.exit(main())
