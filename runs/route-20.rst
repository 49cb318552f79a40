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

The one setup miss, -12.7 ps, is the clock-gating check of the egress
skid gate's eastern copy: ``out_tready`` (input delay 420 ps after the
mean register arrival, the drain budget of the specification) runs 135 um
west to the enable logic, which the placer put at x 665 to 672 um, and
110 um back east to the copy at x 775 um, whose clock pin arrives at
444.5 ps at SS against 633 ps at the registers. The repair found no move
for it ("Unable to repair all setup violations"); the whole gate of
signoff-8 missed on the same path by 2.0 ps.
