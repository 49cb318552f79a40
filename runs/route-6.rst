route-6: the top on the routed slice's views, to detailed route
===============================================================

The top was placed again from its floorplan on the views of the routed
slice (commit bcf8064's slice; ``TOP_EARLY`` now defaults to 0): the
early views of run route-5 carried the slice's tree on placement
estimates, and their clock-tree paths read 299.9 to 462.9 ps at SS
(mean 381.4 ps) against 270.2 to 405.7 ps (mean 337.9 ps) in the routed
slice's views, so a top balanced on them was 43 ps late. The abstracts
differ only in the top edge of the obstructions (192.263 against 192.371
um). Eight threads.

Changes, each from a figure of run route-5:

- ``max_wire_length`` 120 to 60 um after the tree: at 120 um the scan-port
  nets kept a last span of over 100 um to the slice pins (662 ps of slew,
  219 ps of wire, -68.0 ps).
- Hold on the global route is repaired in a session of its own
  (``flow/top/route_hold.tcl``, stage ``5_1_route_hold``). In the routing
  session each hold buffer sent the router back into its congestion
  iterations; a stack sample showed ``FastRouteCore::run`` under
  ``updateDirtyRoutes`` under ``RepairHold::makeHoldDelay``. With the
  route read from the database in a new session, the same repair took
  41 s for 262 buffers (hold -41.0 to +0.1 ps; a trial at a tree-stage
  margin of 20 ps).
- A tree-stage hold margin of 40 ps, tried to do without hold repair on
  the route, asked for 9,782 buffers at 12,929 endpoints and stopped at
  the buffer bound (RSZ-0060); 20 ps took 13,394 buffers and still left
  -41.0 ps at global route, on scan paths between register groups 110 ps
  apart at FF. The margin is back at 12 ps, with the bound at 40% of the
  instances.

.. code-block:: text

   slice insertion delay at SS 337.9 ps
   latency after repair to the slice pins at SS: 321.1 to 325.0 ps, mean 323.0 ps
   latency after repair to the core_clk registers at SS: 626.0 to 685.2 ps, mean 655.5 ps, target 664.0 ps
   [INFO RSZ-0038] Inserted 5776 buffers in 4596 nets.
   [INFO RSZ-0032] Inserted 7225 hold buffers.
   worst slack setup SS -0.5 ps, hold FF +10.2 ps        (tree stage, 8.5 min)
   worst slack setup SS -11.3 ps, hold FF -16.9 ps       (global route, 240 s)
   [INFO RSZ-0032] Inserted 2168 hold buffers.
   worst slack setup SS -11.3 ps, tns -18.4 ps, hold FF +11.4 ps   (route_hold, 306 s)

The three setup misses left are again scan-port nets, now buffered every
60 um: ``scan_in[5]`` to ``u_slice5`` (-11.3 ps, 190.7 ps from one
repeater to the next), ``scan_in[3]`` (-5.0 ps, 331.7 ps of slew and
110.0 ps of wire on the last span) and ``scan_in[7]`` (-2.1 ps). The
slices' ``scan_in[0]`` pin stands at x = 109.25 um of the slice's south
edge, so each net runs about 190 um down a 12 um channel and then about
90 um along the spine; the routed spans stay longer than placed.

Detailed route, eight threads (beside run route-7 at six until its stop),
violations after each pass and the pass's time:

.. code-block:: text

   pass   0      1      2      3     4     5     6     7     8     9     10
   viol   32263  4023   3095   627   313   220   145   126   102   73    67
   min    41.2   60.1   34.8   27.1  9.8   7.2   6.1   4.3   4.5   3.7   11.8

From pass 4 on, nearly all that is left is ``Rect Only`` on M5 (96 of
102 after pass 8, ``route_drc.rpt-8.rpt``), and every one of those lies
on a net of the clock trunk: ``clock_spine`` 39, ``clock_west`` 21,
``clock_column0`` and ``clock_column2`` 9 each, ``clock_column1`` 6,
``clock_east`` and ``clock_column3`` 4 each, ``core_clk`` and
``clock_root`` 3 each. The trunk carries a non-default rule of double
width and spacing on M2 to M7 (``clock_trunk_rule``), and its double-width
M5 pieces meet vias in shapes that are not rectangles. The fix the
figures point to is a trunk rule on M6 and M7 only, where the plan puts
the trunk, not tried.

After pass 10 the 67 left were Rect Only (M5 48, M4 9, M2 and M3 3
each), two M3 shorts and two spacing faults. The run was stopped there,
about 3 h 40 min in, to land the session's work; the router writes its
database only at the end, so no routed top database, ECO, GDS or sign-off
run comes from it.
