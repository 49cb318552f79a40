route-19: the top's trunk judged at global route on a realistic estimate
========================================================================

Route-19 rebuilds the top from its scan chains to global route on
route-15's views, with the changes that route-18's analysis asked for
(commit a5f2da4):

- the trunk nets keep double spacing on M6 and M7 at the minimum width, so
  that the global-route estimate gives them the resistance that the
  extraction gives;
- the tree's buffers are marked do-not-touch before the global route's
  repair, so the trunk stays LVT as it was balanced;
- slew is repaired at global route with a 40% margin;
- each core chain enters its slice at ``scan_in[0]`` from its scan_in pin,
  as in the RTL, and runs through the top's registers after the slice.

Five variants were built, side by side where the cores allowed, each in a build folder of its own,
and judged on the global route's estimate (``gr_summary.tcl`` of
``runs/route-19``, which reads the database of the global-route stage):

.. code-block:: text

   make top-global-route NUM_THREADS=6      # A, commit a5f2da4
   make top-global-route NUM_THREADS=4      # B, A with clock_segment 110.0
   make top-global-route NUM_THREADS=6      # C, B with the tree stage's arrivals on a global route (adbcd75)

   # each database read by the script beside this record
   IN=<build>/rsu_top/5_1_global_route.odb ... openroad -threads 3 -exit runs/route-19/gr_summary.tcl

.. list-table::
   :header-rows: 1

   * - variant
     - slice pins at SS, tree stage estimate
     - slice pins at SS, global route
     - top registers at SS, global route
     - setup SS / hold FF, global route
   * - route-17 (wide trunk, for comparison)
     - 309.1 to 313.4 ps
     - 251.5 to 261.5 ps
     - n/a
     - +7.3 / -17.3 ps
   * - A, trunk buffers every 220 um
     - 309.1 to 313.4 ps
     - 352.1 to 403.1 ps, mean 374.4 ps
     - 100.6 to 712.0 ps, mean 647.7 ps
     - +4.7 / -38.8 ps
   * - B, trunk buffers every 110 um
     - 320.5 to 325.3 ps
     - 345.5 to 360.9 ps, mean 355.0 ps
     - 100.6 to 693.9 ps, mean 626.9 ps
     - +9.9 / -29.8 ps
   * - C, B measured on a global route at the tree stage
     - 342.7 to 362.9 ps
     - 346.6 to 367.1 ps, mean 357.1 ps
     - 100.6 to 707.4 ps, mean 631.2 ps
     - +12.0 / -33.2 ps
   * - E, C with leaf clusters of at most 12 sinks and 25 um
     - 341.5 to 351.5 ps
     - 351.0 to 377.0 ps, mean 364.3 ps
     - 100.8 to 712.7 ps, mean 637.2 ps
     - +10.8 / -30.9 ps
   * - D, C with each clock gate moved to its registers' centroid
     - 356.9 to 366.9 ps
     - 343.3 to 384.7 ps, mean 360.0 ps
     - 100.8 to 694.9 ps, mean 625.4 ps
     - -4.0 / -28.4 ps

On the realistic estimate the trunk of variant A reads what route-18's
extraction read (327 to 403 ps), with the west half again the later one.
Shorter trunk spans cut the spread across the slice pins from 51 to 15 ps,
since a long span's detour costs quadratically, and leave the mean 25 ps
over the 330 ps budget. In both variants the tree stage's placement
estimate reads the slice pins about 30 ps and the registers about 46 ps
earlier than the global route does, so the registers it balances to the
slices come out late, and hold misses at 1,611 endpoints (TNS -11.25 ns) in
variant A after the global route. A's hold repair on the global route was
stopped after ten minutes with 20 buffers placed; B's was not run.

``signoff run --only rtl,equiv`` on variant A's global-route database
passes both checks (6 of 6 items each), where signoff-8 failed them on the
eight slices' ``scan_in[0]`` pins: the new chain order leaves every macro
input as the RTL drives it.

The registers' lowest figure, 100.6 ps, is a ``reg_clk`` register; the
``core_clk`` registers are the rest.

Variant C measures every arrival that the tree stage balances on a global
route of the whole top (``global_route`` and ``estimate_parasitics
-global_routing`` in ``update_arrivals``), with the far-register buffers
and the repair still on placement estimates, since the resizer legalizes a
new buffer at once on a global-route estimate and the detailed placer then
stopped on signal 8 in ``Opendp::pointOffMacro``. The tree stage then
takes 1,181 s instead of about 270 s, and its figures agree with the
global route after it:

.. code-block:: text

   slice insertion delay at SS 268.0 ps
   slice pins at SS 343.0 to 352.1 ps; register target 615.6 ps
   delay stage 42.4 ps at SS
   latency before repair to the core_clk registers at SS: 563.2 to 665.1 ps, mean 616.4 ps, target 615.6 ps
   [INFO RSZ-0046] Found 4298 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6918 hold buffers.
   latency after repair to the slice pins at SS: 342.7 to 362.9 ps, mean 351.3 ps
   latency after repair to the core_clk registers at SS: 562.9 to 672.8 ps, mean 624.9 ps, target 615.6 ps
   global route: worst slack setup SS 12.0 ps, hold FF -33.2 ps

What C leaves open:

- The top's own registers spread over 110 ps (563 to 673 ps). The worst
  hold path launches from a column-2 gate tap at 349 ps at FF and captures
  at 473 ps behind column 1's dispatch skid gate, which is clocked from
  column 0's gate tap, with a 55 ps leaf. The gated skid trees and the
  assignment of clock gates to the nearest column's tap are the next
  things to change.
- The trunk's mean, 351 to 357 ps at SS, is 21 to 27 ps over its 330 ps
  budget, and the register target, 616 ps from the port, is over the
  595 ps limit on insertion from the port before the slices' own trees
  count at all.
- The hold repair on C's global route (route_hold.tcl) found the worst
  slack at -33.2 ps and TNS -4,821 ps; it legalizes each new buffer, and
  had placed 283 cells in about 25 minutes when it was stopped.
- Variant D (``runs/route-19/clock_gates_at_centroid.diff`` on commit
  adbcd75) moves each clock gate to the centroid of its registers before
  the taps are assigned, since the placer had left some up to 160 um away
  (``g_column[0].u_drain``'s main gate at x 300 um, its registers at 79 to
  298 um). The tree stage's hold repair then ends at -13.9 ps (TNS
  -26.3 ps) instead of -22.7 ps (TNS -1,819 ps), and the global route's
  hold repair finds 876 endpoints under its 12 ps margin against C's
  1,247, but setup falls to -4.0 ps and the slice pins spread over 41 ps.
  The top's registers keep their spread (576 to 688 ps before the repair),
  most of it inside the gated skid groups, whose 352 to 356 registers
  span 150 to 300 um of the spine (``g_column[1].u_drain``'s main gate:
  626 to 688 ps). D is not in the flow; the skid groups' own trees are
  the next thing to change.
- Variant E asks the tree builder for leaf clusters of at most 12 sinks
  within 25 um (``-sink_clustering_size 12 -sink_clustering_max_diameter
  25``; it had chosen 20 to 30 sinks within 50 um, and C's worst hold path
  ended on a 55 ps leaf). At the tree stage the registers spread over
  86 ps (586 to 672 ps) instead of 110 ps, with hold at -16.4 ps (TNS
  -398 ps), but the global route reads them up to 712.7 ps again and the
  hold repair finds 1,291 endpoints under its margin, as many as C. The
  registers move 40 ps between the tree stage's last global route and the
  global-route stage's, over the tree stage's repair and legalization and
  the global-route stage's slew repair; that step is not understood yet.
  E is not in the flow.
- None of the variants was routed in detail; route-18's detailed route took
  8,008 s at 12 threads.
