#!/usr/bin/env python3
"""Cell counts of one level's synthesis in two revisions, by module."""

import argparse
import re
from pathlib import Path

MODULE = re.compile(r"^=== (\S+)(?: hierarchy)? ===$")
COUNT = re.compile(r"^\s+(\d+)\s+(\S+)\s+(\S+)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")


def module_counts(path, instances=False):
    """{module: (cells, flops, area)} from a Yosys statistics report, local counts only."""
    counts = {}
    module = None
    for line in Path(path).read_text().splitlines():
        match = MODULE.match(line)
        if match and match[1] == "design":
            break
        if match:
            module = match[1] if instances else re.sub(r"\$.*", "", match[1])
            counts.setdefault(module, [0, 0, 0.0])
            continue
        match = COUNT.match(line)
        if module and match and re.search(r"_ASAP7_|^fake", match[3]):
            number = int(match[1])
            counts[module][0] += number
            counts[module][2] += float(match[2]) if match[2] != "-" else 0.0
            if SEQUENTIAL.match(match[3]):
                counts[module][1] += number
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="synth_stat.txt of the base revision")
    parser.add_argument("revision", help="synth_stat.txt of the other revision")
    parser.add_argument("--instances", action="store_true", help="count each module instance apart")
    arguments = parser.parse_args()
    base = module_counts(arguments.base, arguments.instances)
    revision = module_counts(arguments.revision, arguments.instances)
    if not base or not revision:
        raise SystemExit("no module statistics found")

    # Print every module whose local cells changed, then the totals
    print(f"{'module':50} {'base cells':>10} {'cells':>10} {'added':>7} {'flops added':>12}")
    totals = [0, 0, 0, 0]
    for module in sorted(set(base) | set(revision)):
        old = base.get(module, [0, 0, 0.0])
        new = revision.get(module, [0, 0, 0.0])
        totals = [totals[0] + old[0], totals[1] + new[0], totals[2] + old[1], totals[3] + new[1]]
        if old[:2] != new[:2]:
            print(f"{module:50} {old[0]:>10} {new[0]:>10} {new[0] - old[0]:>+7} {new[1] - old[1]:>+12}")
    print(f"{'all':50} {totals[0]:>10} {totals[1]:>10} {totals[1] - totals[0]:>+7} {totals[3] - totals[2]:>+12}")


if __name__ == "__main__":
    main()
