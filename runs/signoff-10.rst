signoff-10: make signoff on route-15's slice and route-21's top
================================================================

``make signoff NUM_THREADS=12 SIGNOFF_RECORD=1`` ran in one invocation in a
checkout of commit e334b44. The checkout's build held route-15's slice and
route-21's top, and every stage stamp of both levels equalled the committed
flow's, so make rebuilt nothing and went straight to the sign-off runs and
the project's scripts. The run took 9,511 s and peaked at 15.4 GB. The
slice's release run and the top's hand-off views (handoff-4) ran beside it
at three threads and one.

Two earlier starts stopped within seconds and are not counted. The first
passed ``--release`` with ``--record``, which signoff refuses ("CI and
releases compare figures with the record; write it in a run of your own").
That start showed a fault in the make step: the top's step read the PASS
that signoff-9 had left in its folder and passed, although signoff had
written nothing. The step now removes the old report first and reads the
verdict only after a run without an error, and the fault step
``signoff_stale_report`` plants that case.

.. code-block:: text

   PASS signoff_rsu_slice (1517 s)
   PASS signoff_rsu_top (6379 s)
   PASS scan_shift (552 s)
   PASS reset_x (127 s)
   PASS ir_sum (55 s)
   FAIL flat_func_slow (452 s, log build/sta/steps/flat_func_slow.log)
   FAIL flat_func_fast (465 s, log build/sta/steps/flat_func_fast.log)
   FAIL flat_shift_slow (379 s, log build/sta/steps/flat_shift_slow.log)
   FAIL flat_shift_fast (399 s, log build/sta/steps/flat_shift_fast.log)
   FAIL flat_clocks (0 s, log build/sta/steps/flat_clocks.log)
   PASS slvt_rsu_slice (3 s)
   PASS slvt_rsu_top (5 s)
   PASS utilization (4 s)
   PASS sram_power (2 s)
   9 passed, 5 failed

Both levels
-----------

.. code-block:: text

   SIGNOFF PASS rsu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rsu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The slice's figures equal signoff-7's (the record in ``runs/signoff.csv``
did not change). The top's DRC took 6,361 s on 697 of its 3,483 windows;
the slice's ran on 76 of 380. Sign-off draws the windows, and the rest of
each die was not checked by the deck.

.. list-table:: timing as sign-off reads it, smallest slack of each corner in func
   :header-rows: 1

   * - level
     - setup SS (ps)
     - setup TT (ps)
     - setup FF (ps)
     - hold SS (ps)
     - hold TT (ps)
     - hold FF (ps)
   * - slice
     - +10.7
     - +218.8
     - +325.2
     - +20.5
     - +9.6
     - +0.17
   * - top, signoff-9 (route-20)
     - +3.0
     - +125.3
     - +190.6
     - +34.2
     - +19.0
     - +2.7
   * - top, signoff-10 (route-21)
     - +2.7
     - +142.4
     - +196.1
     - +28.4
     - +16.5
     - +2.5

The top's worst setup path is the clock-gating check of the column-1 drain
gate's copy ``u_icg_part17``, whose enable comes from ``u_slice3``'s
``dr_tvalid`` (+2.7 ps). The egress gate's copies, fed from ``out_tready``,
are no longer among the worst at SS (+142.4 ps is the first of them, at
TT). Other top figures against signoff-9:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-9
     - signoff-10
   * - port registers from their mean, core_clk at SS (limit 47.15 ps)
     - 15.5 ps
     - 29.6 ps, mean 572.2 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 43.8 ps
     - 49.2 ps
   * - static drop VDD and VSS (limit 1.8%)
     - 1.42%, 1.55%
     - 1.42%, 1.55%
   * - die power at virus activity (estimate)
     - 571.64 mW
     - 572.75 mW
   * - cell area
     - 6,000.7 um2
     - 5,791.6 um2
   * - wire length
     - 757,046 um
     - 747,725 um

The summed drop is the same as scripts-3's to the hundredth of a
millivolt, since the grids and the slice did not change: 1.45% on VDD and
1.44% on VSS at 1.25 times virus power, and the same worst clock cells.

The project's flat scripts
--------------------------

.. code-block:: text

   late arrivals (ps)                        limit   func SS   func FF  shift SS  shift FF
   insertion from port core_clk                595     707.6     489.7     707.6     489.7
   insertion in a slice from its clock pin     350     345.9     240.3     345.9     240.3
   skew in a slice                              80      84.8      59.4      84.8      59.4
   skew chip-wide                              100     142.3     144.1     142.3     144.1

.. code-block:: text

   level     registers macros   port max   port min    pin max   cell max       skew
   top            7529      0      649.6      565.3          -          -       84.3
   u_slice0       9479     16      687.5      552.7      342.4      338.7       84.8
   u_slice2       9479     16      707.6      572.8      345.9      340.8       84.8
   u_slice3       9479     16      704.6      569.8      342.9      340.1       84.8
   u_slice4       9479     16      692.0      557.2      341.2      338.1       84.8
   chip          83361    128      707.6      551.3          -          -      142.3

Route-21 reads worse than route-20 on every flat figure:

.. list-table::
   :header-rows: 1

   * - flat figure
     - scripts-3 (route-20)
     - signoff-10 (route-21)
   * - insertion from the port at SS (limit 595 ps)
     - 691.0 ps
     - 707.6 ps
   * - chip-wide skew at SS and FF (limit 100 ps)
     - 125.8, 130.5 ps
     - 142.3, 144.1 ps
   * - top's latest register from the port
     - 641.3 ps
     - 649.6 ps
   * - setup at SS
     - -26.2 ps
     - -37.7 ps
   * - hold at FF
     - +1.8 ps
     - -0.7 ps

The insertion and skew misses come from column 1. The pins of ``u_slice2``
and ``u_slice3`` are reached about 362 ps from the port, against about 346
ps in scripts-3 and 345 ps for column 0 in both runs. A probe on the
routed top's own extraction (``signoff-10/trunk.tcl``, output in
``signoff-10/trunk.txt``) finds two causes:

.. code-block:: text

   clock_column1/A          311.8 ps, slew 113.2 ps
   clock_column1/Y          361.7 ps, slew  25.1 ps
   clock_column2/A          311.0 ps, slew  59.6 ps
   clock_column2/Y          350.8 ps, slew  18.4 ps
   Net clock_west_net
    Wire capacitance: 40.51
   Net clock_east_net
    Wire capacitance: 31.11
   clock_column1          at (299.4, 212.8)
   clock_tap1_delay1      at (343.6, 220.3)

- The west side's net, from ``clock_west`` to columns 0 and 1, carries
  40.5 fF of wire against 31.1 fF on the east side, which is laid out the
  same way. It reaches column 1's buffer with a slew of 113 ps (column 2:
  60 ps). The router laid about half of it on M4 and M5, where route-20
  had it on M6 and M7 (``signoff-10/trunk_wires.py``, output in
  ``signoff-10/trunk_wires.txt``):

  .. code-block:: text

     route-21  clock_west_net M3 0.6 um M4 105.2 um M5 33.2 um M6 96.1 um
     route-21  clock_east_net M2 1.9 um M3 0.1 um M4 0.1 um M5 3.8 um M6 199.4 um M7 6.8 um
     route-20  clock_west_net M2 0.1 um M3 0.4 um M4 0.4 um M5 0.1 um M6 201.1 um M7 39.5 um
     route-20  clock_east_net M2 1.4 um M3 1.7 um M4 31.8 um M5 6.2 um M6 168.2 um M7 5.0 um

  The flow's settings give clock nets M6 and M7 (``set_routing_layers
  -clock``), yet the routed west net runs 105 um on M4, and the global
  route's guides already hold 107.7 um of it on M4 (``trunk_guides.py``,
  output in ``signoff-10/trunk_guides.txt``). Why the global router left
  that range for this net was not traced.
- The first delay stage of the register taps in columns 1 and 3 was
  legalized 44 and 51 um from its column buffer (columns 0 and 2: 3 and
  1 um), which adds about 8 fF to those column nets (12.6 against 4.6 to
  4.9 fF of wire). Column 1's buffer then takes 50 ps, against 40 to 45 ps
  in the other columns. Column 3 has the same load, but its input is
  faster, so its slices arrive about 12 ps earlier than column 1's.

Route-21's flow did not change the trunk, so these are differences in how
its placement and route laid the same trunk. Keeping each tap's first
stage beside its column buffer and the trunk on M6 and M7 are the fixes
that follow, and neither has been tried.

The flat setup misses are ``scan_in`` ports in func mode into the slices'
ingress skid registers (-37.7 ps into ``u_slice7``, -36.7 ps into
``u_slice3``), whose input budget counts from the mean arrival of the
chip's registers, and the column-1 drain gate copies (-7.0 ps), which the
top's own sign-off reads at +2.7 ps. The flat hold miss is -0.7 ps from
``ctl_age_limit[7]`` in the top to ``u_slice5/age_limit[7]``, where the top's
sign-off on the slice's views reads +2.5 ps or more. The flow repairs the
top's hold at 12 ps on the global route and at 4 ps on its extraction, both
on the slice's views. Flat, this path reads at least 3.2 ps worse than the top sees it on the
views, which those margins did not cover at this endpoint. The path's
slack on the views was not looked up.

Not run
-------

The slice was not rebuilt from an empty build folder: make took it as built
because its stamps matched. The full rebuild of both levels from a clean
checkout has not run in one invocation.
