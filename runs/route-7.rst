route-7: the slice with denser straps and bounded sink clusters, to detailed route
================================================================================

The slice was built again from its grid stage with the two changes that
runs grid-1 and cts-3 measured: core M5 straps at 1.8 um and M6 straps at
2.7 um and 0.16 um wide (``flow/slice/grid.tcl``), and the tree builder's
sink clusters bounded to 16 sinks and 30 um (``flow/common/cts.tcl``).
Synthesis, floorplan, macros, pins and taps stood (same stamps). Six
threads, beside the top's detailed route (run route-6) at eight.

.. code-block:: text

   grid             117.6 s
   global place     395.4 s
   tree stage       430.4 s   [INFO RSZ-0032] Inserted 10476 hold buffers.
                              worst slack setup 10.1 ps, hold -5.4 ps (placement estimate)
   global route    1571.6 s   [INFO RSZ-0032] Inserted 1468 hold buffers.
                              worst slack setup SS 10.0 ps, hold FF 11.4 ps
                              no overflow reported

Against run route-3 (the routed slice's global route): setup +10.0 ps
against +6.2 ps, hold +11.4 ps against +5.7 ps, and 11,944 hold buffers
against 13,808, in 1,572 s against 1,990 s. The placement is the same as
in the tree stage of experiment cts-3, whose figures it repeats.

Detailed route, first pass, 51 minutes at six threads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 21392.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0      0    219      0     73      0     18      0
   EOL                  0      0    876      0    298      0    157      0      5      0      0
   Metal Spacing        5      0    895      0   3231      0    110      0     34      0      3
   Recheck             10      0   2731      0   1760      0    460      0     92      0      7
   Short                0      1   1967     92    960     45    136     18    114      1     11
   eolKeepOut           0      0   5256      0   1032      0    732      0     42      0      0

Route-4's first pass ended at 18,609 in 36 minutes at eight threads; the
rise is mostly M3 spacing (3,231 against 1,481) and V3 cut spacing (219
against 145), next to the twice as many M2-to-M5 via stacks. The second
pass stood at 16,335 halfway when the run was stopped, to leave the
machine to the top's detailed route; so no routed slice, drop or sign-off
figure comes from this flow yet.
