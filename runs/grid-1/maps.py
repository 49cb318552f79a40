#!/usr/bin/env python3
"""Maps of the slice's own static drop from per-pin voltage files.

usage: maps.py OUT.png TITLE VOLTAGE_CSV [LIMIT_PCT]
VOLTAGE_CSV is a voltage file of OpenROAD's analyze_power_grid (sign-off's
ir/NET.voltage.csv, or probe.tcl's OUT_CSV). A VDD file is read as drop
below 0.7 V, a VSS file as rise above 0 V. The map is drawn with the IR-sum
script's draw_map, in 1 um pixels over the slice's die, with the macros
outlined.
"""
import csv
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from ir_sum import draw_map  # noqa: E402

VOLTS = 0.7
DIE = (0.0, 0.0, 189.324, 194.4)
# the sixteen macros of the routed slice (run route-4), x0 y0 x1 y1 in um
MACRO_X = (2.16, 30.88, 48.68, 77.4, 95.2, 123.92, 141.72, 170.44)
MACRO_Y = (106.08, 150.24)
MACROS = [(x, y, x + 16.72, y + 42.0) for x in MACRO_X for y in MACRO_Y]

out, title, path = sys.argv[1:4]
limit_pct = float(sys.argv[4]) if len(sys.argv) > 4 else 0.6
xs, ys, volts = [], [], []
with open(path) as file:
    for row in csv.DictReader(file):
        xs.append(float(row["X location"]))
        ys.append(float(row["Y location"]))
        volts.append(float(row["Voltage"]))
if not volts:
    sys.exit(f"{path}: no voltages")
volts = np.array(volts)
drop = (VOLTS - volts) if volts.mean() > VOLTS / 2 else volts
drop_mv = drop * 1e3
worst = drop_mv.max()
draw_map(out, DIE, 1.0, np.array(xs), np.array(ys), drop_mv, limit_pct / 100 * VOLTS * 1e3,
         [title, f"worst {worst:.2f} millivolts ({worst / VOLTS / 10:.2f}%), slice limit {limit_pct * VOLTS * 10:.2f}"],
         [DIE] + MACROS)
print(f"{out}: worst {worst:.2f} mV ({worst / VOLTS / 10:.2f}%)")
