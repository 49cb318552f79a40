route-28: the top of the mended register port on route-25's slice
=================================================================

``make top-final NUM_THREADS=14`` with the flow of commit b760304 and the
RTL of commit c84fb3d (the register port's ``withdrawn`` register), on the
views of route-25's slice, with ``SLICE_INSERTION`` 294 ps. The slice's
stamps matched, so only the top was built, every stage from synthesis. The
stages before detailed route ran at 14 threads, and detailed route and ECO
route at the flow's pin of 14. Bench, mutant and reset simulations at two to
four threads ran beside its first hour.

.. code-block:: text

   synthesis          34 s   27,985 cells, 3,794.08 um2
   global place      342 s
   tree stage      1,028 s   slice pins at SS 342.8 to 350.7 ps; register target 639.1 ps
                             [INFO RSZ-0032] Inserted 2096 hold buffers.
                             after repair: slice pins 342.4 to 359.3 ps, mean 351.4 ps
                             registers 611.0 to 663.5 ps, mean 637.0 ps
                             worst slack setup SS -47.7 ps, hold FF 3.4 ps
   global route      304 s   [INFO RSZ-0038] Inserted 146 buffers in 89 nets.
                             worst slack setup SS +10.3 ps, hold FF +6.0 ps
   hold round         75 s   hold met: 6.0 ps against the round's target of 4.0 ps
   detailed route  6,513 s   26.5 GB peak at 14 threads; violations by iteration:
                             25616 2879 2110 170 47 16 14 13 13 4 3 3 3 3 3 4,
                             then 1 for twenty, 0 after iteration 42
   ECO               120 s   routed: worst slack setup SS -3.5 ps, hold FF 3.1 ps
                             threshold-voltage swaps: 3, 0 for hold, 0 for slew
                             after the ECO: worst slack setup SS +5.0 ps, hold FF +3.1 ps
   hold ECO          101 s   no hold miss and no slow leaf, written without new cells
   ECO route          18 s   nets without wires: 0, written unchanged
   trunk balance      91 s   trunk at SS: columns 342.7, 349.1, 330.4, 333.7 ps (west minus east 13.9 ps)
                             clock_east to RVT: west minus east 0.4 ps, hold -0.6 ps; undone
   final              57 s   GDS written

The slacks above are the flow's, on the ECO stage's own extraction. The
layout needed none of the repairs that route-27 made by the hold ECO stage
(leaf buffers for slow clock leaves, hold buffers) or by the ECO route, so
those stages ran and left the database as they found it. The detailed
route ended clean, with one violation left alone for twenty iterations
before it cleared; it took 300 s longer than route-26's.

The picture is ``pictures/top_final_route-28.png``. Sign-off of this
layout is run signoff-17.
