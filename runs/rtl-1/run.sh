#!/bin/sh
# Experiment rtl-1: which stitching of route-13's chains the sign-off rtl
# check accepts. Each variant is written from route-13's final database and
# judged by 'signoff run VARIANT.toml --only rtl --out DIR', where
# VARIANT.toml is signoff/rsu_slice.toml with files.odb set to the variant.
# Run from the project's root, with FINAL set to route-13's 6_final.odb and
# OUT to a scratch folder.
set -e
export FLOW_DIR=$PWD/flow SETTINGS=$PWD/flow/slice/settings.tcl NUM_THREADS=2
or="openroad -no_init -no_splash -exit"
# every chain stitched again by location, as the placement stage does
IN=$FINAL OUT=$OUT/loc.odb $or flow/slice/scan_chains.tcl
# one chain at a time in the tree stage's clock root and leaf order
for c in 0 1 2 3; do
  CHAINS=$c IN=$OUT/loc.odb OUT=$OUT/c$c.odb $or runs/rtl-1/leaf_subset.tcl
done
# chain 1's fragment_mode[1..3], _77228_ and _77229_: all five in a row inside the location order,
# and all five spread 200 places apart inside the leaf order
MODE=together IN=$OUT/loc.odb OUT=$OUT/loc_together.odb $or runs/rtl-1/fsm.tcl
MODE=spread IN=$OUT/c1.odb OUT=$OUT/c1_spread.odb $or runs/rtl-1/fsm.tcl
# single groups moved out of the leaf order (MOVE: instance names)
MOVE='_77228_ _77229_' IN=$OUT/c1.odb OUT=$OUT/v1.odb $or runs/rtl-1/var.tcl
MOVE='{u_fragment_pipe.fragment_mode\[1\]$_DFF_P_} {u_fragment_pipe.fragment_mode\[2\]$_DFF_P_} {u_fragment_pipe.fragment_mode\[3\]$_DFF_P_}' IN=$OUT/c1.odb OUT=$OUT/v2.odb $or runs/rtl-1/var.tcl
MOVE='{u_fragment_pipe.s4_kind\[0\]$_DFFE_PP_}' IN=$OUT/c1.odb OUT=$OUT/v3.odb $or runs/rtl-1/var.tcl
MOVE='{u_fragment_pipe.s2_context\[0\]$_DFFE_PP_}' IN=$OUT/c1.odb OUT=$OUT/v4.odb $or runs/rtl-1/var.tcl
