scripts-3: the project's scripts on the slice of route-15 and the top of route-20
================================================================================

``make signoff-scripts NUM_THREADS=2 FLAT_SESSIONS=1`` ran on the outputs of
signoff-7 (the slice of route-15) and of signoff-9 (the top of route-20,
built on route-15's views), while signoff-9 was still in its DRC, once its
parasitics had been written. The four flat sessions ran one after the
other in 459 to 548 s each.

.. code-block:: text

   FAIL flat_clocks
   FAIL flat_func_fast      hold WNS +1.8 ps; chip-wide skew only
   FAIL flat_func_slow      setup WNS -26.2 ps, TNS -108.4 ps (out_tready to the egress skid gate's eastern copy)
   FAIL flat_shift_fast     hold WNS +1.8 ps; chip-wide skew only
   FAIL flat_shift_slow     insertion and skew only; setup +290.1 ps, hold +29.8 ps
   PASS slvt_rsu_slice      7.1%
   PASS slvt_rsu_top        5.0%
   PASS sram_power
   PASS utilization         53.12%

.. code-block:: text

   late arrivals (ps)                        limit   func SS   func FF  shift SS  shift FF
   insertion from port core_clk                595     691.0     476.5     691.0     476.5
   insertion in a slice from its clock pin     350     345.8     240.7     345.8     240.7
   skew in a slice                              80      84.8      59.4      84.8      59.4
   skew chip-wide                              100     125.8     130.5     125.8     130.5

.. code-block:: text

   level     registers macros   port max   port min    pin max   cell max       skew
   top            7529      0      641.3      565.3          -          -       76.0
   u_slice0       9479     16      690.2      555.3      343.0      338.8       84.8
   u_slice2       9479     16      691.0      556.2      344.7      340.1       84.8
   u_slice6       9479     16      679.0      544.1      341.3      338.9       84.8

Against scripts-2 (the top of route-18), the chip-wide skew fell from
206.1 to 125.8 ps at SS, insertion from the port from 747.1 to 691.0 ps,
and flat hold from -66.3 to +1.8 ps. Each slice's latest arrival from the
port less its latest from its own pin puts the routed trunk at about 338
to 347 ps, against 327 to 403 ps on route-18.

The flat setup miss is the clock-gating check that signoff-9 reads at
+4.8 ps: flat, the ``out_tready`` budget counts from the mean arrival of
every register of the chip, which the slices' later registers raise. The
next misses, -17.3 to -13.1 ps, run from the ``scan_in`` ports to
registers of the slices' ingress skid buffers in func mode. The summed IR
check ran after signoff-9 had ended (below).

Once signoff-9 had ended, ``make ir-sum IR_SUM_ARGS="--slice-run signoff-7
--top-run signoff-9"`` summed the two levels' drops (42 s):

.. code-block:: text

   VDD top 6.95 mV  slice 2.53 mV  sum 8.12 mV (1.16%), 10.15 mV (1.45%) at 1.25 times  limit 2.4% (3.0% at 1.25 times)  PASS
   VDD   worst clock cell u_slice4/clock_macro_15759 8.11 mV (1.16%), 10.14 mV (1.45%) at 1.25 times  limit 2.0% (2.5% at 1.25 times)  PASS
   VSS top 6.62 mV  slice 2.59 mV  sum 8.08 mV (1.15%), 10.10 mV (1.44%) at 1.25 times  limit 2.4% (3.0% at 1.25 times)  PASS
   VSS   worst clock cell u_slice7/clock_macro_quarter_15764 8.08 mV (1.15%), 10.10 mV (1.44%) at 1.25 times  limit 2.0% (2.5% at 1.25 times)  PASS
   IR-SUM PASS

The maps are ``runs/pictures/top_ir_sum_VDD_signoff-7_signoff-9_125.png``
and ``..._VSS_...``.
