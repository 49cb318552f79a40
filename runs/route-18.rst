route-18: the top routed on the signed-off slice, and why its clock tree moved
==============================================================================

Route-18 takes route-17's global route (the top on route-15's views,
balanced to the slice's 268 ps mean clock arrival) through detailed route,
ECO, final stage and GDS, with the flow of commit 5ca7978:

.. code-block:: text

   make top-route SLICE_INSERTION=268      # 12 threads, pinned
   make top-final NUM_THREADS=14

Detailed route ends clean after 12 passes in 8,008 s, with a peak of
34.5 GB in the stubborn-tile passes:

.. code-block:: text

   pass   0      1      2     3    4    5    6    7    8    9   10   11
   viol   26562  3031   2296  190  25   24   15   15   2    2    2    0

Pass 0 was led by metal spacing on M6 (3,293), eolKeepOut on M2 (3,669)
and shorts on M2 to M4; 48 Rect Only markers on M6 all cleared. The last
15 were on M3 (8 spacing, 7 shorts) and took the stubborn-tile passes.

The extracted top misses timing by far more than the global-route estimate
said:

.. code-block:: text

   global route (route_hold): worst slack setup SS   8.1 ps, hold FF  11.4 ps
   routed, ECO extraction:    worst slack setup SS -38.7 ps, hold FF -76.4 ps
   ECO: clock cells swapped back to LVT: 7, hold swaps 219, slew swaps 2
   after the ECO:             worst slack setup SS -38.7 ps, hold FF -66.3 ps

The worst hold path runs between two neighbours of a chain in the register
block, ``events[20]`` to ``events[18]``. Its launch clock reaches the
register at 301 ps at FF through the channel tap, which leaves the trunk at
``clock_spine`` and gets its delay from nine ``BUFx4`` cells; its capture
clock reaches 457 ps through ``clock_west``, ``clock_column1`` and the
column's tap, whose delay is mostly trunk wire. The trunk wire came out
much slower than any estimate of it:

.. list-table::
   :header-rows: 1

   * - state of the top
     - trunk cells
     - slice clock pins at SS
   * - tree stage, placement estimate
     - LVT
     - 309.1 to 313.4 ps
   * - global route, estimate (route_hold's database)
     - SLVT
     - 251.5 to 261.5 ps
   * - the same, trunk nets without their wide-wire rule
     - SLVT
     - 326.5 to 337.5 ps
   * - routed, extracted, trunk swapped to SLVT in a probe
     - SLVT
     - 287.5 to 356.3 ps
   * - routed, extracted (the ECO's database)
     - LVT
     - 327.1 to 403.1 ps

Two causes stand out:

- The trunk is three times the minimum width on M6 and M7. The global
  route's estimate takes a third of the minimum-width resistance for it,
  while the extraction gives it the minimum-width resistance: 9.5 kOhm on
  ``clock_spine_net``, whose 570 um lie on M6 (347 um), M7 (151 um) and
  M4 and M5 (67 um), which is what minimum-width wire and its vias give.
  With the rule taken off the trunk nets, the estimate reads the slice pins
  at 326.5 to 337.5 ps, against 287.5 to 356.3 ps extracted with the same
  cells: the mean agrees, the spread does not.
- The global route's setup repair swapped the eight trunk buffers to SLVT.
  Hold was repaired on that trunk, and the ECO, which keeps the tree LVT
  by plan, swapped them back, 40 to 47 ps later at the slice pins.

The west half of the trunk also reads 50 to 65 ps later than the east half
when extracted (slices 0 to 3 at 385 to 403 ps, slices 4 to 7 at 327 to
338 ps), on a trunk drawn symmetric about the spine buffer. The extracted
trunk nets are not symmetric: ``clock_west_net`` reads 5.73 kOhm and
37.3 fF against 4.33 kOhm and 30.4 fF for ``clock_east_net``, and the
column nets down to the slice pins 3.09, 5.02, 1.66 and 3.31 kOhm for
columns 0 to 3. Where the router laid the extra resistance (detours or
thin pieces on M4 and M5 at the slice pins) was not traced in this run.

The registers of the top read 96 to 708 ps at SS, and the slice pins 327
to 403 ps, against the trunk budget of 330 ps and the 595 ps limit from
the port.

Sign-off
--------

Run signoff-8 (``signoff run signoff/rsu_top.toml -j 14 --record`` on
this layout, slice of signoff-7) is recorded in its own file.

Pictures
--------

``runs/pictures/top_final_route-18.png`` draws the routed top without its
M8 and M9 straps, which cover the rest at this scale.
