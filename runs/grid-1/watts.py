#!/usr/bin/env python3
"""Instance power of a sign-off run's ir script, as a Tcl list for probe.tcl.

usage: watts.py SIGNOFF_IR_TCL OUT
The script's ::so::watts list names each instance and its power in watts.
"""
import re
import sys

text = open(sys.argv[1]).read()
match = re.search(r"^set ::so::watts \[list (.*?)\]$", text, re.M)
if not match:
    sys.exit(f"{sys.argv[1]}: no ::so::watts list")
items = re.findall(r'"([^"]*)"', match.group(1))
if len(items) % 2 or not items:
    sys.exit(f"{sys.argv[1]}: unreadable ::so::watts list")
with open(sys.argv[2], "w") as out:
    for name, watts in zip(items[0::2], items[1::2]):
        out.write("{%s} %s\n" % (name.replace("\\", ""), float(watts)))
print(f"{len(items) // 2} instances, {sum(float(w) for w in items[1::2]):.6f} W")
