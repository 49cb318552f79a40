scripts-2: the project's scripts on the first pair built for each other
=======================================================================

``make signoff-scripts NUM_THREADS=3`` and ``make ir-sum`` ran on the
outputs of signoff-7 (the slice of route-15) and signoff-8 (the top of
route-18, built on route-15's views), so the flat figures join a top to
the slice whose views it was built on, for the first time. The four flat
sessions ran two at a time in 365 to 420 s each.

.. code-block:: text

   FAIL flat_clocks
   FAIL flat_func_fast      hold WNS -66.3 ps (events[20] to events[18])
   FAIL flat_func_slow      setup WNS -20.9 ps, TNS -51.8 ps (out_tready to the egress skid's clock gate)
   FAIL flat_shift_fast     hold WNS -66.3 ps
   FAIL flat_shift_slow     insertion and skew only; setup +278.4 ps, hold +7.8 ps
   PASS slvt_rsu_slice
   PASS slvt_rsu_top
   PASS sram_power
   PASS utilization

.. code-block:: text

   late arrivals (ps)                        limit   func SS   func FF  shift SS  shift FF
   insertion from port core_clk                595     747.1     536.1     747.1     536.1
   insertion in a slice from its clock pin     350     351.2     244.0     351.2     244.0
   skew in a slice                              80      84.8      59.4      84.8      59.4
   skew chip-wide                              100     206.1     200.5     206.1     200.5

.. code-block:: text

   level     registers macros   port max   port min    pin max   cell max       skew
   top            7529      0      708.0      541.0          -          -      167.0
   u_slice0       9479     16      727.4      592.6      344.3      340.4       84.8
   u_slice2       9479     16      747.1      612.3      351.2      343.8       84.8
   u_slice5       9479     16      666.1      531.3      341.1      338.8       84.8
   chip          83361    128      747.1      531.3          -          -      206.1

The slices' trees read 84.8 ps of skew and up to 351.2 ps from their pin
in the flat run, against 76.8 ps and a latest register at 314.5 ps in the
slice's own sign-off: the pin now sees the slew of the top's column net
instead of the SDC's driving cell. The insertion from the port misses by
71 to 152 ps, and the chip-wide skew follows the trunk's west-to-east
spread and the top registers' spread (route-18's record). The setup and
hold misses are those of signoff-8.

The summed IR of the same pair passes (run signoff-8's record): 1.45% on
VDD and 1.44% on VSS at 1.25 times virus power, clock cells 1.45% and
1.44%.
