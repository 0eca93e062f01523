#!/usr/bin/env python3
# Antenna test layout

import sys

import klayout.db as db

if len(sys.argv) != 3:
    print("antenna_bad_layout: usage: antenna_bad_layout.py GDS TOP_CELL")
    sys.exit(1)
gds_path, top_name = sys.argv[1:]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(top_name)
ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)


def draw(layer, left, bottom, right, top_edge):
    top.shapes(layout.layer(*layer)).insert(db.DBox(left, bottom, right, top_edge))


# Draw a 0.13 by 0.5 um gate with its poly contacted above the active area
def draw_gate(x, plate_length):
    draw(ACTIV, x, 0, x + 1, 0.5)
    draw(GATPOLY, x + 0.4, -0.3, x + 0.53, 1.6)
    draw(CONT, x + 0.385, 1.3, x + 0.545, 1.46)
    draw(METAL1, x + 0.3, 1.2, x + 0.3 + plate_length, 2.2)


# Give the first gate 20 um2 of Metal1 (ratio 307.7), driven by a diffusion that only Metal2 joins
# The kit's deck takes the net as protected and reports nothing, the strict deck must fail it.
draw_gate(0, 20)
draw(ACTIV, 30, 0, 32, 2)
draw(CONT, 30.5, 0.5, 30.66, 0.66)
draw(METAL1, 30.3, 0.3, 31, 1)
draw(VIA1, 30.5, 0.7, 30.69, 0.89)
draw(METAL2, 20, 0.5, 31, 1.5)
draw(VIA1, 20, 1.3, 20.19, 1.49)

# Give the second gate 13.65 um2 of Metal1 and no driver (ratio 210), which may stand
draw_gate(40, 13.65)

layout.write(gds_path)
print(f"antenna_bad_layout: wrote {gds_path}, top cell {top_name}")
