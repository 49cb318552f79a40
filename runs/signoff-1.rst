signoff-1: the first full sign-off run on the routed slice
==========================================================

``signoff run signoff/rsu_slice.toml -j 8 --record`` on the routed slice of
run route-4 (commit bcf8064), both modes (``func``, ``shift``), the
``virus`` run as the power workload. The lines below are the command's own,
in the order they reported:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 23 pins over; worst u_buffer.g_lane[3].u_lane.u_write_queue.g_launch[2].u_launch_gate.u_icg/CLK 0.3442 ns (at most 0.32)
         fail slew/func/FF: 49 pins over; worst u_buffer.g_lane[3].u_lane.u_write_queue.g_launch[2].u_launch_gate.u_icg/CLK 0.3589 ns (at most 0.32), _59948_/B 0.3551 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  macros       7 of 7 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   FAIL  clocks       8 of 10 items passed
         fail slew/func/TT: 102.92 ps (at most 60), u_bist.mismatch[12]$_DFF_P_/CLK; 63 of 9482 pins over
   PASS  sdc          20 of 20 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        3 of 3 items passed

The slew misses are on clock pins: the clock gates of the lane write
queues hang on the macro tree's leaf buffers over long nets, and the BIST's
registers on long leaf nets of the register tree. Both point at the
slice's tree, which is also over its insertion and skew targets (run
cts-1); the next slice tree needs a slew bound on its leaves and the gated
branches built to the register tree's depth.

In the power check's instance table each of the sixteen SRAMs draws 2.992
to 2.994 mW (2.862 mW internal, 0.129 mW leakage, about 2 uW switching),
against the 3.0 mW that the virus run must reach. The internal figure is the
same in every macro to 0.01%, which suggests every macro is accessed in every
cycle already; what is left is the data and address pins' toggling, whose
share was not examined.

The run ended with these lines:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 3659 s
         fail drop/VDD: 1.478 % (at most 0.6), 10.3 mV at delaybuf_4_core_clk (160.272, 147.15)
         fail drop/VSS: 1.2087 % (at most 0.6), 8.46 mV at delaybuf_4_core_clk (160.272, 147.42)
         note: static, with ideal supplies: VDD over its 17 pin shapes on M7; VSS over its 17 pin shapes on M7
   PASS  gatesim      24 of 24 items passed, 3797 s
   PASS  drc          3 of 3 items passed, 3841 s
   PASS  mutants      2 of 2 items passed, 3913 s
         note: survivor 22 (all): rtl/slice/rsu_write_queue.sv:202: bit 0 of a constant inverted in 'row_count[r] == 2'd3'
         note: survivor 94 (control): rtl/slice/rsu_aging.sv:39: '!job_busy[sweep_context]' stuck at 1
   PASS  rtl          7 of 7 items passed, 3933 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL rsu_slice (not signed off): 25 passed; failed: ir, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slice's static drop at virus power is 1.48% on VDD and 1.21% on VSS,
against the slice's 0.6% share, with the supplies ideal at the slice's M7
pin shapes; the worst point is in the logic below the macros, at a delay
buffer of the register tree's root. The slice grid (M1 and M2 rails, M5
and M6 straps, M7 pins) is therefore about 2.5 times too resistive for this
power, or too sparse where the logic is densest; its straps and the rails'
vias are the next work, judged on this check. No IR map was drawn from this
run.

The project's SRAM power script, run on this run's output afterwards:

.. code-block:: text

   SRAM power: 16 macros, 2.992 to 2.994 mW (limit 3.0 mW)
   SRAM power: FAIL (16 below 3.0 mW)

The mutants' two survivors were not answered this session.
