#!/usr/bin/env python3
"""Hand-off views of one revision."""

import argparse
import hashlib
import json
import os
import shutil
import sys

CORNERS = {"slow": "SS", "fast": "FF", "typical": "TT"}
MODES = ["func", "shift"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signed_off_database(report_path, build, level, stage):
    """Hash of the level's database that the sign-off run read, and its verdict.

    An ECO revision's run also reads the base's database as its frozen start,
    so the database is looked up under the revision's own build folder.
    """
    with open(report_path) as handle:
        report = json.load(handle)
    wanted = os.path.normpath(os.path.join(build, level, "results", "asap7", level, "base", f"{stage}.odb"))
    hashes = [value for key, value in report.get("inputs", {}).items()
              if os.path.normpath(os.path.join(arguments.root, key)) == wanted]
    if len(hashes) != 1:
        return None, report.get("verdict", "none")
    return hashes[0], report.get("verdict", "none")


parser = argparse.ArgumentParser()
parser.add_argument("--root", required=True, help="the repository's root")
parser.add_argument("--build", required=True, help="build folder of the revision")
parser.add_argument("--signoff", required=True, help="folder of the sign-off runs")
parser.add_argument("--suffix", default="", help="name suffix of the revision's sign-off runs")
parser.add_argument("--stage", required=True, help="final database stage, 6_final or 7_close")
parser.add_argument("--out", required=True, help="hand-off folder")
parser.add_argument("levels", nargs="+")
arguments = parser.parse_args()

failures = []


def need(path):
    if not os.path.isfile(path):
        failures.append(f"missing {path}")
        return False
    return True


for level in arguments.levels:
    results = os.path.join(arguments.build, level, "results", "asap7", level, "base")
    views = os.path.join(arguments.build, level, "views")
    run = os.path.join(arguments.signoff, level + arguments.suffix)
    database = os.path.join(results, f"{arguments.stage}.odb")
    print(f"handoff: {level} from {arguments.stage} in {results}")

    # List every source before copying any
    sources = {
        f"{level}.gds": os.path.join(results, f"{arguments.stage}.gds"),
        f"{level}.v": os.path.join(results, f"{arguments.stage}.v"),
        f"{level}.lef": os.path.join(views, f"{level}.lef"),
    }
    for corner, signoff_corner in CORNERS.items():
        sources[f"{level}_{corner}.lib"] = os.path.join(views, f"{level}_{corner}.lib")
        sources[f"{level}_{corner}.spef"] = os.path.join(run, "parasitics", f"{signoff_corner}.spef")
    for mode in MODES:
        sources[f"{level}_{mode}.sdc"] = os.path.join(arguments.root, "constraints", f"{level}_{mode}.sdc")
    if level == "smb_top":
        sources["smb_top_flow.sdc"] = os.path.join(arguments.root, "flow", "smb_top", "flow.sdc")
    present = [need(path) for path in list(sources.values()) + [database, os.path.join(run, "report.json")]]
    if not all(present):
        continue

    # Refuse views written before the database
    stale = [name for name in (f"{level}.lef", f"{level}_slow.lib", f"{level}_fast.lib", f"{level}_typical.lib")
             if os.path.getmtime(sources[name]) < os.path.getmtime(database)]
    if stale:
        failures.append(f"{level}: {' '.join(stale)} older than {database}")
        continue

    # Take the SPEF only from a sign-off run on this database
    signed_hash, verdict = signed_off_database(os.path.join(run, "report.json"), os.path.abspath(arguments.build), level,
                                                 arguments.stage)
    if signed_hash is None:
        failures.append(f"{run}/report.json names no {arguments.stage}.odb of {level}")
        continue
    if signed_hash != sha256(database):
        failures.append(f"{run} timed another {arguments.stage}.odb of {level} than {database}")
        continue
    print(f"handoff: {level} sign-off run {run} read this database, verdict {verdict}")

    # Copy the views
    target = os.path.join(arguments.out, level)
    shutil.rmtree(target, ignore_errors=True)
    os.makedirs(target)
    lines = []
    for name, source in sources.items():
        shutil.copyfile(source, os.path.join(target, name))
        lines.append(f"{name} {os.path.realpath(source)}")
        print(f"handoff: {level}/{name}")
    lines.append(f"sign-off verdict {verdict}")
    with open(os.path.join(target, "sources.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

for failure in failures:
    print(f"FAIL: {failure}")
if failures:
    sys.exit(1)
print(f"handoff: {len(arguments.levels)} levels in {arguments.out}")
