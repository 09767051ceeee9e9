#!/usr/bin/env python3
"""Compare the signal wires of two databases net by net."""

import argparse
import os
import subprocess
import sys
import tempfile

WRITE_DEF = """\
read_db {odb}
write_def {deffile}
exit
"""


def write_def(odb, deffile, workdir):
    script = os.path.join(workdir, "write_def.tcl")
    with open(script, "w") as handle:
        handle.write(WRITE_DEF.format(odb=odb, deffile=deffile))
    subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                   check=True, stdout=subprocess.DEVNULL)


def read_nets(deffile):
    nets = {}
    inside = False
    name = None
    lines = []
    with open(deffile) as handle:
        for line in handle:
            text = line.strip()
            if not inside:
                inside = text.startswith("NETS ")
                continue
            if text.startswith("END NETS"):
                break
            if text.startswith("- "):
                name = text.split()[1]
                lines = [text]
            elif name is not None:
                lines.append(text)
            if name is not None and text.endswith(";"):
                body = "\n".join(lines)
                # Supply nets are left to sign-off's grid, IR and LVS checks.
                # The top's ECO 2 connects the rebuilt slices' supply pins as
                # plain pins, which lists VDD and VSS here with no wire.
                if "+ USE POWER" not in body and "+ USE GROUND" not in body:
                    nets[name] = body
                name = None
    return nets


def canonical(text):
    """Give a net's DEF text with its connections in sorted order.

    Rebuilding a partition instance on a new view (the top's ECO 2) connects
    its pins again, and the DEF then lists the same connections in another
    order while the wires are unchanged.
    """
    tokens = text.split()
    index = 2
    connections = []
    while index < len(tokens) and tokens[index] == "(":
        end = tokens.index(")", index)
        connections.append(" ".join(tokens[index:end + 1]))
        index = end + 1
    return " ".join(tokens[:2] + sorted(connections) + tokens[index:])


def read_list(path):
    named = set()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "net":
                named.add(fields[1])
    return named


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="input database (.odb or .def)")
    parser.add_argument("after", help="output database (.odb or .def)")
    parser.add_argument("--list", help="the stage's list of nets routed again")
    parser.add_argument("--out", help="file for the nets that differ")
    args = parser.parse_args()

    # Write both databases as DEF
    with tempfile.TemporaryDirectory() as workdir:
        defs = []
        for label, path in (("before", args.before), ("after", args.after)):
            if path.endswith(".def"):
                defs.append(path)
                continue
            deffile = os.path.join(workdir, label + ".def")
            print(f"compare: writing {label} from {path}", flush=True)
            write_def(path, deffile, workdir)
            defs.append(deffile)
        before = read_nets(defs[0])
        after = read_nets(defs[1])
    print(f"compare: {len(before)} nets before, {len(after)} after")

    # Sort the nets that differ
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    changed = sorted(name for name in set(before) & set(after)
                     if canonical(before[name]) != canonical(after[name]))
    differing = added + removed + changed
    print(f"compare: {len(added)} added, {len(removed)} removed, {len(changed)} changed")
    if args.out:
        with open(args.out, "w") as handle:
            for kind, names in (("added", added), ("removed", removed), ("changed", changed)):
                for name in names:
                    handle.write(f"{kind} {name}\n")

    # Hold the differences to the stage's list
    if args.list:
        named = read_list(args.list)
        unnamed = [name for name in differing if name not in named]
        untouched = sorted(named - set(differing))
        print(f"compare: {len(named)} nets named, {len(differing) - len(unnamed)} of them differ, "
              f"{len(untouched)} named nets are unchanged")
        for name in unnamed:
            print(f"compare: not named: {name}")
        if unnamed:
            print(f"FAIL: {len(unnamed)} nets differ that the list does not name")
            return 1
        if not named:
            print("FAIL: the list names no net")
            return 1
        print(f"PASS: every one of the {len(differing)} differing nets is named")
    return 0


if __name__ == "__main__":
    sys.exit(main())
