signoff-14: sign-off's layout checks on route-26's top
=======================================================

``signoff run signoff/rsu_top.toml -j 12 --only
placement,size,structure,grid,equiv,lvs,macros,crossings,parasitics,electrical,slack,corners,power,ir,exceptions,clocks,constrained,sdc,routing,gatesim,levels,rtl,design``
on route-26's top (commit 3511531's flow), into a folder of its own. Lock,
bench, coverage, mutants, frozen, antenna, drc, rebuilt, goals, faults and
record were not run, so this is no sign-off; the run was made to find the
layout's misses before the full run of about two hours.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 326 s
   FAIL  clocks       14 of 16 items passed, 826 s
           fail slew/func/TT: 98.519 ps (at most 60), u_ingress.u_skid.skid_data[262]$_DFF_P_/CLK; 24 of 7594 pins over
           fail slew/shift/TT: 98.519 ps (at most 60), u_ingress.u_skid.skid_data[262]$_DFF_P_/CLK; 24 of 7594 pins over
   FAIL  lvs          6 of 7 items passed, 1279 s
           fail gds/wires: 10 wires, vias or pins of the database are missing from the GDS: on M2 at 779.196 200.457 um, ...
   PASS  ir           2 of 2 items passed, 1456 s
   FAIL  routing      5 of 19 items passed, 1956 s
           fail rules/Corner_Spacing/M3: 3723 in routing/violations.txt ...
           fail rules/Min_Area/M2: 31846 in routing/violations.txt ...
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   SIGNOFF FAIL rsu_top (not signed off): 20 passed; failed: routing, lvs, clocks

   figures: setup_slack_ns=0.002881 hold_slack_ns=0.002189 power_mw=572.03
            clock_skew_ns=0.05362 port_skew_ns=0.021293 (core_clk, SS)

The other twenty checks passed (size, placement, structure, design,
crossings, equiv, grid, parasitics, electrical, slack, corners, rtl,
exceptions, gatesim, constrained, sdc, macros, power, ir, levels).

Causes, read from the database and the extraction:

- routing and lvs: the top's 6_final.def holds 3 patches (RECT) against
  80,516 in the slice's. The trunk-balance stage wrote its database from
  the session in which it had run extract_parasitics, which drops the
  router's patches. The stage now applies its swaps to a fresh copy of the
  routed database.
- clocks: the 24 pins lie on two leaf nets of the spine's skid gates. On
  ``u_ingress.u_skid.skid_clk_part5`` (32 registers in 20 by 25 um, driven
  by a BUFx16f at 14 ps of output slew) the router took the wire over M2
  and M3 round the crowded spine rows, 4.7 kOhm in all and 2.6 kOhm from
  the buffer to the farthest register, which read 98.5 ps at TT; five
  pins of ``g_column[1].u_dispatch.u_skid.main_clk_part3`` read up to
  68.8 ps. The hold ECO stage now gives the registers of a leaf net that
  read over 55 ps on the routed extraction a leaf buffer of their own
  (run route-27).
