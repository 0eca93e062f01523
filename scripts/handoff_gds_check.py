#!/usr/bin/env python3
# Hand-off GDS read-back

import re
import sys

import klayout.db as db


def fail(message):
    print(f"handoff_gds_check: FAIL: {message}")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: handoff_gds_check.py GDS LEF")
gds_path, lef_path = sys.argv[1:]

# Read the macro's name and size from the abstract
try:
    with open(lef_path) as lef:
        text = lef.read()
except OSError as error:
    fail(f"cannot read {lef_path}: {error}")
macro = re.search(r"^MACRO (\S+)", text, re.M)
size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.M)
if not macro or not size:
    fail(f"no MACRO or SIZE in {lef_path}")
width, height = float(size.group(1)), float(size.group(2))
print(f"handoff_gds_check: {lef_path} has macro {macro.group(1)}, {width} by {height} um")

# Read the layout and find its single top cell
layout = db.Layout()
try:
    layout.read(gds_path)
except RuntimeError as error:
    fail(f"cannot read {gds_path}: {error}")
tops = [cell.name for cell in layout.top_cells()]
if tops != [macro.group(1)]:
    fail(f"top cells {tops} in {gds_path}, not {macro.group(1)} alone")

# Compare the layout's extent with the abstract's outline
box = layout.top_cell().dbbox()
print(f"handoff_gds_check: {gds_path} top cell {tops[0]}, box {box.left} {box.bottom} {box.right} {box.top}")
tolerance = 0.001
if abs(box.left) > tolerance or abs(box.bottom) > tolerance:
    fail(f"the layout starts at ({box.left}, {box.bottom}), not at the origin")
if abs(box.right - width) > tolerance or abs(box.top - height) > tolerance:
    fail(f"the layout is {box.width()} by {box.height()} um, the abstract {width} by {height} um")
print("handoff_gds_check: PASS")
