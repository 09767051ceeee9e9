#!/usr/bin/env python3
"""RTL file list of one level, read from the design JSON files."""

import argparse
import json


def files_of(path):
    with open(path) as handle:
        return json.load(handle)["files"]


parser = argparse.ArgumentParser()
parser.add_argument("design", help="design JSON of the level")
parser.add_argument("--without", nargs="*", default=[], help="design JSON of hardened partitions")
parser.add_argument("--keep", nargs="*", default=[], help="files that the level shares with them")
arguments = parser.parse_args()

# Leave out the partitions' RTL, since they enter as views
excluded = set()
for partition in arguments.without:
    excluded.update(files_of(partition))
excluded.difference_update(arguments.keep)
print(" ".join(name for name in files_of(arguments.design) if name not in excluded))
