route-21: skid clock gates with one leaf buffer each
=====================================================

Route-20's top passed sign-off with two clock-gating checks at +3.0 and
+4.8 ps (run signoff-9), and the flat script read the same egress gate copy
at -26.2 ps (run scripts-3). Both enables come from outside the spine's
registers, one from ``out_tready`` and one from a slice's ``dr_tvalid``,
and both are timed against a gate's clock pin. A probe of signoff-9's
extraction (each gate's clock pin against the mean of its registers) found
every gate of route-20 90 to 125 ps ahead of its registers: the builder hung
two levels below each copy (``clkbuf_0`` and a leaf level), so those two
levels came off every gating check.

Route-21 changes the top's tree stage only (commit 30e7f78). Each skid gate
is copied until every copy has at most 32 registers within 40 um on either
axis, cut in two along the longer side of the spread rather than by x alone.
Each copy keeps ICGx1 and drives its registers through one BUFx16f beside
it, and these nets are left out of the builder's net list. Every gate gets a
first trim stage before anything is measured, and the trims run three passes.

Trials
------

All trials start from route-20's placed top (``3_3_detail_place.odb``, the
same slice views) and run ``make top-global-route`` at 6 threads, each from
its own clone and build folder. Gating slack is the worst clock-gating check
on the global route in the flow's own SDC, read by a probe of every ICG
(clock-pin arrival, the mean of its registers and the slack at ``ENA``).

.. list-table::
   :header-rows: 1

   * - trial
     - gates
     - registers at the tree stage, SS
     - hold buffers
     - global route, setup / hold
     - worst gating check
     - gate ahead of its registers, mean
     - worst clock-pin slew, SS
   * - R: route-20's flow, rebuilt by make
     - 56
     - 585.3 to 628.2 ps
     - 2,485
     - -17.3 / +12.2 ps
     - -17.4 ps
     - 111.6 ps
     - 63.8 ps (route-20)
   * - H: ICGx8DC drives 32 registers, cut along x
     - 228
     - 564.0 to 654.7 ps
     - 1,832
     - +10.7 / +0.7 ps
     - +10.7 ps
     - 38.4 ps
     - not read
   * - H2: H with a first stage at every gate
     - 228
     - 532.4 to 654.9 ps
     - 1,911
     - +11.7 / +11.7 ps
     - +11.7 ps
     - not read
     - 92.0 ps, 1,492 pins over 50 ps
   * - H3: H2 cut in two dimensions, 40 um
     - 251
     - 568.8 to 665.0 ps
     - 1,829
     - +11.6 / +5.2 ps
     - +11.6 ps
     - not read
     - 70.8 ps, 1,166 pins over 50 ps
   * - H4: H3 with 20 registers and 30 um
     - 385
     - 586.1 to 622.9 ps
     - 2,080
     - -10.4 / +12.2 ps (round 2, stopped)
     - -19.6 ps
     - not read
     - 57.2 ps, 10 pins over 50 ps
   * - H5: ICGx1 and one BUFx16f, 32 registers, 40 um
     - 251
     - 585.0 to 630.0 ps
     - 1,969
     - +10.3 / +12.3 ps
     - +14.1 ps
     - 65.4 ps
     - 57.1 ps, 57 pins over 50 ps

What each trial showed:

- R repeated route-20's tree stage to the picosecond (1,221 hold
  endpoints, 2,485 buffers), but its global route read setup -17.4 ps and
  hold -11.8 ps where route-20's read -12.8 and -3.1 ps, with 169 repair
  buffers against 176. The global route does not repeat exactly at 6
  threads. R's detailed route was stopped in its first optimization pass
  when H5 was chosen.
- In H, a trim stage took its gate's clock pin off the builder's leaf, and
  the other gates on that leaf sped up. 196 gates took a trim in the first
  pass and 194 in the second, and about 200 gates ended 35 to 45 ps early.
  With one stage at every gate before any measurement (H2), the gates'
  means came within 592.8 to 621.2 ps.
- Cut along x alone, some copies held registers across the whole spine, 50
  to 80 ps apart in arrival (H2). Cut in two dimensions (H3), the spread
  left was from far-register buffers.
- ICGx8DC drives 32 registers with 60 to 70 ps of slew at SS, and 20
  registers still asked for 385 gates (H4). Its enable setup is 85.2 ps at
  SS, against 45 ps for ICGx1 (Liberty, ``setup_rising`` on ``ENA``), which
  took back most of the gain: H4's egress copies missed by 19.6 ps.
- H5 puts the gate's clock pin 65.4 ps ahead of its registers on average,
  against 111.6 ps in R, keeps the ICGx1 setup, and keeps the slew under
  the bound except at 57 pins (worst 57.1 ps at SS). The worst path of the
  top on its global route is no longer a gating check but ``scan_in[0]``
  into ``u_slice7`` (+10.3 ps).

H5's global route has one overflowed cell (capacity 23, usage 24 at the
spine centre), as route-20's had. Its port registers lie 597.6 to 636.2 ps
at SS, 23.0 ps from their mean at worst (limit 47.15 ps).

Checks on H5's global route:

.. code-block:: text

   signoff run (a copy of rsu_top.toml naming H5's global route) --only rtl,equiv
   PASS  equiv        6 of 6 items passed, 54 s
   PASS  rtl          6 of 6 items passed, 76 s

   scripts/scan_shift.sh slice, then top with TOP_DB set to H5's global route
   rsu_top: build 910 s
   chain 0: 10811 registers, inverted 1, 11006 bits checked, 0 mismatches
   ...
   chain 8: 61 registers, inverted 1, 43256 bits checked, 0 mismatches
   scan_en: 5 changes, closest clock edge 10.000 ns after a change, 0 edges within 9.430 ns
   SCAN PASS

Aiming the top's registers at the slices' flat mean
----------------------------------------------------

Scripts-3's flat clock table (``clock_latency.tsv``, func at SS) puts the
slices' registers at 594.1 to 691.0 ps from the port, mean 635.4 ps, and
the top's at 565.3 to 641.3 ps, mean 601.8 ps. The top's target, the slice
pins plus the slice's own mean of 268 ps, stands about 21 ps below where
the slices' registers arrive flat (pins about 344 ps plus 291 ps), and the
top's earliest registers set the chip-wide skew of 125.8 ps. The slices
alone span 96.9 ps. A sixth trial, H6, is H5 with ``SLICE_INSERTION=289``
on make's command line (at 2 threads, beside the detailed route below):

.. code-block:: text

   H6 tree stage: core_clk registers 610.1 to 650.5 ps, mean 625.6 ps, target 635.2 ps; 1,837 hold buffers
   H6 global route after its rounds: setup +10.0 ps, hold +7.1 ps; worst gating check +10.0 ps
   clock-pin slew at SS: worst 57.0 ps, 21 pins over 50 ps
   core_clk port registers at SS: 615.1 to 647.4 ps, mean 636.4 ps; worst deviation 21.3 ps
   top registers (both clocks) on the global route: mean 629.0 ps, against 615.4 ps for H5

On these figures the top's registers would lie inside the slices' flat
window, which would leave the chip-wide skew at about the slices' own
96.9 ps (limit 100 ps). H6 is not routed, and the flat script has not read
it, so this rests on the global-route estimate.

Detailed route, ECO and final
-----------------------------

H5 was routed and finished by ``make top-final`` on its own build folder,
from the clone of commit 30e7f78's flow. Its stamps equal those of the
committed flow, so ``make`` in the checkout takes this top as built.

.. code-block:: text

   detail_route.tcl  5_1_route_hold.odb -> 5_2_detail_route.odb   12 threads   11,536 s, 26.1 GB peak
   route violations 0
   eco.tcl        routed: worst slack setup SS 2.7 ps, hold FF -0.9 ps
                  threshold-voltage swaps for hold: 2
                  after the ECO: worst slack setup SS 2.7 ps, hold FF 2.5 ps
   eco_hold.tcl   no hold miss, written without new cells
   eco_route.tcl  nothing to route, written unchanged
   final.tcl      71.88 s

Violations after each pass: 24,312, 2,788, 2,006, 153, 29, 13, 12, 12, 2,
1, 1 and 0 after the twelfth (route-20: 25,980 and 0 after fourteen). For
its first 48 minutes the detailed route shared the machine with trial R's
detailed route, which the make call's stop had left running, so its time
is not comparable with route-20's 9,753 s.

The flow's ECO reads port paths against a reference taken before its
extraction, about 11 ps worse than sign-off does (run signoff-9), so its
+2.7 ps is not sign-off's figure.

Sign-off checks on the routed top
---------------------------------

``signoff run signoff/rsu_top.toml --only parasitics,slack,clocks,electrical
-j 12`` on this top (its own output folder, with ``build/rsu_top`` linked
to H5's build folder):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 180 s
   PASS  electrical   13 of 13 items passed, 180 s
   PASS  slack        36 of 36 items passed, 181 s
   setup, func SS:  +2.7 ps  u_slice3 to g_column[1].u_drain.u_skid.u_main_gate.u_icg_part17 (gating check)
                    +3.0, +3.2 ps  the same gate's parts 15 and 16; +10.8, +15.1 ps  g_column[2]'s drain gate
   hold, func FF:   +2.5 ps
   setup, shift SS: +283.3 ps; hold, shift FF: +2.5 ps

   PASS  clocks       16 of 16 items passed, 523 s
   port_skew/func/SS/core_clk: 0.029629 ns (at most 0.04715), dispatch_data[1655]$_DFF_P_/CLK at 0.5425, mean 0.5722
   slew/func/TT: 49.209 ps (at most 60), g_column[1].u_drain.u_skid.skid_data[12]$_DFF_P_/CLK; 0 of 7592 pins over

Against signoff-9, the port registers lie 29.6 ps from their mean (15.5 ps
there), the worst clock-pin slew at TT is 49.2 ps (43.8 ps) and the mean
``core_clk`` arrival is 572.2 ps (561.6 ps).

The egress gate copies, +4.8 ps in signoff-9, are no longer among the five
worst paths of ``core_clk``, all of which end at drain gates. The drain
gates' enables gained nothing: their clock pin now sits about 45 ps later,
but ``g_column[1]``'s drain gate has registers over 297 um of the spine, and
its enable, which comes from one slice's ``dr_tvalid``, now runs to copies
up to the far end of that span through five wire buffers. It arrives at
part 17 at 1,366 ps, against 1,317 ps at the drain gate copy that
signoff-9 read (``g_column[2]``'s part 3). The drain enables need their logic copied
toward each group of copies, or the copies' registers kept within one
column, which is the next fix for finding F1.

A second call, ``--only equiv,rtl,levels,routing,antenna,placement``:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 73 s
   PASS  equiv        6 of 6 items passed, 97 s
   PASS  rtl          6 of 6 items passed, 126 s
   PASS  routing      6 of 6 items passed, 1059 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   figures: die_area_um2=3.4049e+05 cell_area_um2=5791.6 wire_length_um=7.4773e+05

These are not a full sign-off run: DRC, LVS, ir, power, the bench checks
and the rest have not run on this top, and the flat scripts have not read
it.
