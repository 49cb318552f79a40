route-4: the slice routed, its ECO, fill and GDS
================================================

Detailed route started from the global route of run route-3 (commit
18f5928, macro pairs 2.16 um apart) at eight threads, and ended clean in
eight passes, in 7,164 s at a peak of 25 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 18609.   (pass 0)
   [INFO DRT-0199]   Number of violations = 2482.
   [INFO DRT-0199]   Number of violations = 1616.
   [INFO DRT-0199]   Number of violations = 124.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   Total wire length = 450566 um.
   Total number of vias = 608177.

The M4 spacing faults of run route-1, at the north macros' ``rd_out[0]``
pins, did not return with the 2.16 um gap.

ECO stage, five attempts (the ECO's thread count was ten):

1. Timed straight after ``extract_parasitics``, the routed slice read
   +83.3 ps of setup at SS and -62.7 ps of hold at FF over 1,865 endpoints.
   Hold repair left -29.3 ps, and the incremental global route of the 3,401
   touched nets stopped with GRT-0116 (congestion). A diagnostic session
   showed the worst hold paths running from gated launch registers (88 ps of
   clock at FF) to ungated ones (179 ps).
2. The same with congestion allowed: the detailed router, rerouting the
   touched nets among the old wires, reported 709,393 violations a third of
   the way through its first pass. Stopped.
3. Every signal wire destroyed for a full reroute on the guides: the first
   pass ended at 18,807 violations, as the first detailed route's did.
   Stopped when the timing view below showed that the hold repair answered
   a view that sign-off does not share.
4. The extraction written to SPEF and read back gave -8.9 ps of setup and
   -1.7 ps of hold on the filled database, the setup figure equal to that of
   a sign-off timing run on the same database (below). The ECO then read
   -8.9 ps and -5.0 ps, repaired 685 hold endpoints and five setup
   endpoints, and rerouted the 1,089 touched nets among the old wires: the
   detailed router reported 771,922 violations a third of the way through
   its first pass. Stopped.
5. The committed ECO makes only threshold-voltage swaps, which keep every
   pin in place, and no reroute; its first run crashed in ``addDirtyNet``
   until the router's incremental mode was opened:

.. code-block:: text

   clock cells swapped back to LVT: 8
   routed: worst slack setup SS -8.9 ps, hold FF -5.0 ps
   [INFO RSZ-0051] Resized 5 instances: 0 up, 0 up match, 0 down, 5 VT
   threshold-voltage swaps: 5
   after the ECO: worst slack setup SS 1.8 ps, hold FF -5.0 ps

A first sign-off run on that database failed ``parasitics`` and ``lvs``
(18 nets open, 9 wires missing from the GDS): every net on a swapped cell
had lost its wires, since the router's callbacks in the ECO session drop
the wires of a dirty net. The ECO now applies its swaps to a fresh copy of
the routed database and writes that (13 cells swapped: 8 clock cells back
to LVT and the 5 setup swaps), with the same slack report.

The hold figure is the flow's own view (func clocks with ``scan_en`` free,
so scan paths count in it); the worst endpoints are SRAM data inputs, whose
views are typical only. Repairing hold on the routed database needs new
cells and a reroute that converges; that is open.

Fill placed 99,443 cells once the filler list held all three threshold
flavours (the first final stage, on the L fillers alone, stopped with
DPL-0050 "No fillers found for RVTN"). The GDS streamed with the SRAMs as
empty cells, as their kit LEF allows.

Sign-off on a copy of the database before the ECO (``signoff run --only
gatesim,logic,layout,decks,timing``, a configuration in the build folder
pointing at it) found, beside passes of placement, size, structure, grid,
equivalence, crossings, macros, LVS, parasitics, corners, constrained, sdc
and rtl:

.. code-block:: text

   FAIL  slack        fail setup/func/SS: -0.008929 ns ... 5 of 20221 endpoints miss
   FAIL  electrical   fail slew/func/SS: 23 pins over; worst ...u_launch_gate.u_icg/CLK 0.3442 ns (at most 0.32)
   FAIL  clocks       fail slew/func/TT: 102.92 ps (at most 60), u_bist.mismatch[12]$_DFF_P_/CLK; 63 of 9482 pins over
   FAIL  gatesim      ... ERROR random cycle 65: scan_out is 0001, tied low in the RTL
   ERROR power        the workload test=virus fails on the final netlist ... scan_out is 1111

Hold passed there in both modes. The bench's check that ``scan_out`` stays
low holds only on the RTL; it was taken out of the bench (commit 30ab411),
since the scan netlist drives ``scan_out`` from each chain. The clock slew
faults are on the clock pins of the lane write queues' clock gates and of
the BIST's registers, which the tree builder drives through long nets.

Scan shift on the final netlist (``scripts/scan_shift.sh slice``): four
chains, 0 mismatches, SCAN PASS.
