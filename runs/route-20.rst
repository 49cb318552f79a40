route-20: the top's chains on its tree, split skid gates and hold on a fixed global route
=========================================================================================

Route-20 rebuilds the top from its tree stage on route-15's slice views
(commit 50e97cf), with four changes that route-19's analysis asked for:

- the top's scan chains are stitched again after the tree, grouped by clock
  root and then by leaf, as the slice's are (``flow/top/chain_order.tcl``);
- a clock gate whose registers span more than 60 um along the spine is
  copied by region, each copy at the centre of an equal share of the
  registers in x order, with the gate's clock, enable and test enable
  (``flow/top/clock_gates.tcl``);
- the repairs after the tree and on the global route read the global
  route's parasitics, written to SPEF and read back, for the nets they
  leave alone, and placement estimates for the nets they change
  (``flow/top/route_parasitics.tcl``);
- hold on the global route is repaired in rounds, each in a session of its
  own that reads the last round's global route afresh
  (``flow/top/route_hold.tcl``).

Builds:

.. code-block:: text

   # variant F: chains reordered, gates whole (its tree stage stopped on
   # its last line: the script was edited while it ran; the figures
   # below are read from its log up to there)
   make top-global-route TOP_BUILD=<build_top8>/rsu_top NUM_THREADS=8
   # variant G: F with the gates split, commit 50e97cf
   make top-global-route TOP_BUILD=<build_top9>/rsu_top NUM_THREADS=6

Why the hold repair on the global route was slow
------------------------------------------------

A stack sample of route-19's hold repair on variant E's global route
(``gdb -p``, thread 1) showed every new buffer in
``EstimateParasitics::updateParasitics``, ``GlobalRouter::updateDirtyRoutes``
and ``initFastRoute``, which rebuilt the router's obstruction adjustments
for the whole top (``computeObstructionsAdjustments``,
``adjustTransitionLayers``) before rerouting the buffer's nets. Written to
SPEF and read back over placement estimates, the same global route read
setup +13.1 ps and hold -31.3 ps (+10.8 and -30.9 ps live), and
``repair_timing -hold`` inserted 2,259 buffers in 23 s. A trial that
started the router's incremental mode only after the repair left the new
nets without a route; with the incremental mode started before the
repair, a new session on round 1's database of variant E read setup
+10.8 ps and hold +10.4 ps (round 2 stopped there).

Tree stage and global route
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - C (route-19, the flow before)
     - F, chains reordered
     - G, F with the gates split
   * - slice pins at SS before the repair
     - 343.0 to 352.1 ps
     - 347.1 to 353.6 ps
     - 340.4 to 346.8 ps
   * - core_clk registers at SS before the repair
     - 563.2 to 665.1 ps
     - 571.1 to 673.0 ps
     - 585.3 to 628.2 ps, mean 604.6 ps
   * - hold endpoints at the tree stage, worst
     - 4,298
     - 1,984, -59.7 ps
     - 1,221, -76.1 ps
   * - hold buffers at the tree stage
     - 6,918
     - 3,469
     - 2,485
   * - core_clk registers at SS after the repair
     - 562.9 to 672.8 ps
     - 582.5 to 679.9 ps
     - 581.6 to 634.8 ps, mean 605.6 ps
   * - global route, setup SS / hold FF
     - +12.0 / -33.2 ps
     - not run
     - -12.8 / -3.1 ps

The tree stage's chain report for G (and alike for F): hops between clock
roots 2,891 -> 50, between leaves 4,359 -> 848, chain wire 20,401 ->
26,390 um. G's tree stage log was overwritten when a later ``make`` call,
after ``flow/top/finish.tcl`` had changed, started the stage again and was
stopped; the figures of G's tree stage above were read from that log
before.

G's hold rounds on the global route (``5_1_route_hold_N.log``):

.. code-block:: text

   round 1: setup SS -12.8 ps, hold FF -3.1 ps; 133 hold buffers; setup repair left 1 endpoint   126 s
   round 2: setup SS -12.7 ps, hold FF +12.2 ps                                                   126 s
   round 3: setup SS -12.8 ps, hold FF +12.2 ps                                                   149 s
   round 4: setup SS -12.7 ps, hold FF +12.2 ps                                                   133 s

On G's global route after the rounds (``gr_summary.tcl`` and a probe of
the port registers, both reading the saved routes):

.. code-block:: text

   slice pins at SS: 348.2 to 365.3 ps, mean 356.6 ps
   clock-pin slew at SS: worst 63.8 ps at dispatch_data[717]$_DFF_P_/CLK; 16 pins over 50 ps
   core_clk port registers at SS: 1,412, 611.3 to 630.5 ps, mean 621.1 ps; worst deviation 9.8 ps

The port registers, which signoff-8 read 55.9 ps from their mean (limit
47.15 ps), lie within 9.8 ps of it on the estimate.

``signoff run --only rtl,equiv`` on G's global route, with the split gates
and the reordered chains, passes both (6 of 6 items each, 52 s and 72 s).

The scan shift simulation (``scripts/scan_shift.sh``, slice of route-15,
top of G's global route after the rounds, ``TOP_DB`` set to it) shifts
every chain end to end with the new order, the top's chains through their
slices:

.. code-block:: text

   rsu_top: build 1130 s
   chain 0: 10811 registers, inverted 1, 11006 bits checked, 0 mismatches
   ...
   chain 8: 61 registers, inverted 1, 43256 bits checked, 0 mismatches
   scan_en: 5 changes, closest clock edge 10.000 ns after a change, 0 edges within 9.430 ns
   SCAN PASS

The one setup miss, -12.7 ps, is the clock-gating check of the egress
skid gate's eastern copy: ``out_tready`` (input delay 420 ps after the
mean register arrival, the drain budget of the specification) runs 135 um
west to the enable logic, which the placer put at x 665 to 672 um, and
110 um back east to the copy at x 775 um, whose clock pin arrives at
444.5 ps at SS against 633 ps at the registers. The repair found no move
for it ("Unable to repair all setup violations"); the whole gate of
signoff-8 missed on the same path by 2.0 ps.

The ECO stages, tried on route-18's routed top
----------------------------------------------

The two new ECO stages were first run on route-18's ECO database
(``5_3_eco.odb``, hold -66.3 ps at FF on its extraction), at 3 threads
beside the detailed route below.

Run with the global router open in its session, the hold repair sampled
in ``GlobalRouter::updateDirtyRoutes`` and the router's maze routing for
every new buffer, about one buffer a minute, whether the router had been
opened by an incremental start, by clearing its guides or by a new global
route, and also with ``est::set_parasitics_src placement``. With the
router never opened and the wires removed from the session's copy, the
stage ran in 203 s:

.. code-block:: text

   routed: worst slack setup SS -38.7 ps, hold FF -66.3 ps
   [INFO RSZ-0046] Found 920 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1501 hold buffers.
   after the repair, on the extraction and placement estimates: worst slack setup SS -38.7 ps, hold FF 4.0 ps
   cells added: 1797; cells resized: 0; nets changed: 3542; nets to route again: 3542

A new global route of the whole routed top for the changed nets ran its
congestion iterations for over 13 minutes and was stopped; the
incremental mode, with each changed net marked by taking one pin off and
back on, routed them globally within three minutes. The detailed router
then ran a full first pass over the die: 1,571 violations at 10% after
about 9 minutes at 3 threads, against 3,224 at 10% in the full route
below. That trial was stopped there, to free its cores, so whether the
changed nets route clean and how long the stage takes at 12 threads is
not known yet.

Detailed route, ECO and final
-----------------------------

G was routed, given its ECO and finished stage by stage with the flow's
scripts and settings, run by hand on G's build folder, because a ``make``
call after the change of ``flow/top/finish.tcl`` would have built G's tree
stage again (the stages hash their inputs):

.. code-block:: text

   detail_route.tcl  5_1_route_hold.odb -> 5_2_detail_route.odb   12 threads   9,753 s, 20.9 GB peak
   eco.tcl           5_2 -> 5_3_eco.odb                              126 s
   eco_hold.tcl      5_3 -> 5_4_eco_hold.odb                          99 s
   eco_route.tcl     5_4 -> 5_5_eco_route.odb                         19 s
   final.tcl         5_5 -> 6_final.odb                               82 s
   def2stream        6_final.def -> 6_final.gds                       30 s

Violations after each pass of the detailed route: 25,980, 2,936, 2,282,
168, 33, 8, 8, then 1 for six passes and 0 after the fourteenth
(route-18: 26,562, 3,031, 2,296, 190, and 0 after twelve).

The ECO stage's extraction:

.. code-block:: text

   routed: worst slack setup SS -6.7 ps, hold FF 0.4 ps
   threshold-voltage swaps for hold: 1
   after the ECO: worst slack setup SS -6.7 ps, hold FF 2.7 ps

No hold miss was left, so the new hold stage wrote the top unchanged and
the route stage found no net without wires. The setup miss is the
clock-gating check of the egress skid gate's eastern copy, -6.7 ps against
-12.7 ps on the global route, with the next endpoints at +3.0 ps (a drain
gate copy of column 1) and +11.3 ps.

The routed top without its M8 and M9 straps is
``runs/pictures/top_final_route-20.png``.
