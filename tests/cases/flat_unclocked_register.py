#!/usr/bin/env python3
"""Write a top whose first register outside the spares has its clock pin tied low.

A bad input of the flat timing check: its unclocked-register check allows only
the spare flops' tied clock pins, so this register must fail it. The top's
sign-off folder is copied with its netlist changed and its parasitics linked.
"""
import argparse
import os
import re
import shutil
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source", help="the top's sign-off folder (layout/final.v, parasitics/)")
parser.add_argument("out", help="the folder to write")
args = parser.parse_args()

netlist = os.path.join(args.source, "layout", "final.v")
try:
    with open(netlist) as handle:
        text = handle.read()
except OSError as error:
    sys.exit(f"FAIL: cannot read {netlist}: {error}")

# A flop instance: its master, its name (plain or escaped) and its clock pin
pattern = re.compile(r"^\s*((?:SDF|DFF)\w+)\s+(\\\S+|\w+)\s*\(\.CLK\(([^)]+)\)", re.M)
for match in pattern.finditer(text):
    master, name, net = match.groups()
    plain = name.lstrip("\\")
    if re.search(r"(^|/)spare_", plain) or net.strip() in ("1'b0", "1'b1"):
        continue
    start, end = match.span(3)
    text = text[:start] + "1'b0" + text[end:]
    break
else:
    sys.exit(f"FAIL: no clocked register outside the spares in {netlist}")

if os.path.exists(args.out):
    shutil.rmtree(args.out)
os.makedirs(os.path.join(args.out, "layout"))
with open(os.path.join(args.out, "layout", "final.v"), "w") as handle:
    handle.write(text)
os.symlink(os.path.abspath(os.path.join(args.source, "parasitics")), os.path.join(args.out, "parasitics"))
print(f"Unclocked register: {plain} ({master}) had its clock pin on {net.strip()}, now tied low")
