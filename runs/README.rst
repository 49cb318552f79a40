Runs
====

One row for each run that decided something. Stage is the last stage the run
reached; timing is at SS for setup and FF for hold, in func mode with
placement parasitics and ideal clocks before the clock tree, and in the
flow's own mode (``scan_en`` free) with propagated clocks and the stage's own
parasitic estimate after it. A record of each run with its
reports stands beside this table. ``signoff.csv`` holds the main figures
of the sign-off runs, written by ``signoff run --record``.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area
     - record
   * - ranges
     - 35c484e
     - slice
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 46,666 to 52,157 cells
     - `ranges <ranges.rst>`__
   * - function-1
     - fd65cfb
     - slice
     - bench and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `function-1 <function-1.rst>`__
   * - function-2
     - 8ad5fb5
     - top
     - bench and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `function-1 <function-1.rst>`__
   * - place-1
     - adabc65
     - slice
     - detailed placement
     - +25.3
     - 0
     - -12.6 (1,320 hold cells)
     - n/a
     - n/a
     - 6,958 um2 cells, 35,166 um2 core
     - `place-1 <place-1.rst>`__
   * - place-2 (first)
     - 24f1ddc
     - top
     - detailed placement
     - -133.0
     - -221.9
     - +7.0
     - n/a
     - n/a
     - 4,642 um2 cells
     - `place-2 <place-2.rst>`__
   * - place-2
     - adabc65
     - top
     - detailed placement
     - +45.1
     - 0
     - +7.1 (0 hold cells)
     - n/a
     - n/a
     - 4,659 um2 cells, die 800 x 426 um
     - `place-2 <place-2.rst>`__
   * - function-3
     - 255f373
     - slice
     - mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `function-1 <function-1.rst>`__
   * - function-4
     - 75738c7
     - top
     - mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `function-1 <function-1.rst>`__
   * - function-5
     - 75738c7
     - top
     - bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `function-1 <function-1.rst>`__
   * - function-6
     - 48c5066
     - slice
     - bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `function-1 <function-1.rst>`__
   * - function-7
     - e72c6e3
     - both
     - bench, coverage and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `function-1 <function-1.rst>`__
   * - function-8
     - 9c702e2
     - slice
     - bench and sweep proof
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `function-8 <function-8.rst>`__
   * - function-9
     - see record
     - top
     - bench runs and proofs for the mutant survivors
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `function-9 <function-9.rst>`__
   * - scan-1
     - 2c5cff8
     - both
     - scan shift and reset simulations
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `scan-1 <scan-1.rst>`__
   * - cts-1
     - 7d792b9
     - slice
     - clock tree
     - -22.4
     - n/a
     - -12.8 (9,661 hold buffers)
     - n/a
     - n/a
     - 56,726 cells
     - `cts-1 <cts-1.rst>`__
   * - route-1 (global)
     - 7d792b9
     - slice
     - global route
     - +9.6
     - 0
     - +11.1 (1,968 hold buffers)
     - no congestion report
     - n/a
     - about 58,700 cells
     - `route-1 <route-1.rst>`__
   * - route-1 (detailed)
     - 7d792b9
     - slice
     - detailed route, stopped in pass 19
     - n/a
     - n/a
     - n/a
     - n/a
     - 8 (M4 spacing at macro pins)
     - n/a
     - `route-1 <route-1.rst>`__
   * - cts-2
     - c99d955
     - top
     - clock tree and global route
     - -59.9 (flow mode, scan inputs)
     - -92.6
     - +11.5 (8,353 + 1,435 hold buffers)
     - no congestion report
     - n/a
     - die 800 x 426 um
     - `cts-2 <cts-2.rst>`__
   * - route-2
     - c99d955
     - top
     - detailed route, stopped in pass 0
     - n/a
     - n/a
     - n/a
     - n/a
     - 18,424 at half of pass 0
     - n/a
     - `route-2 <route-2.rst>`__
   * - route-3
     - 18f5928
     - slice
     - global route
     - +6.2
     - 0
     - +5.7 (10,907 + 2,901 hold buffers)
     - no congestion report
     - n/a
     - 52.1% placed
     - `route-3 <route-3.rst>`__
   * - route-4
     - bcf8064
     - slice
     - detailed route, ECO (5 threshold swaps), fill, GDS
     - +1.8 (extracted, read back)
     - 0
     - -5.0 (extracted, flow view; sign-off below)
     - none
     - 0 after 8 passes, 0 antenna
     - 56.4% routed (60,886 cells)
     - `route-4 <route-4.rst>`__
   * - route-5 (first)
     - 91c0993
     - top
     - global route, stopped in hold repair
     - -47.5 (clock tree)
     - -123.8
     - +9.3 (7,950 hold buffers)
     - 1 cell at the spine centre
     - n/a
     - die 800 x 426 um
     - `route-5 <route-5.rst>`__
   * - route-5 (second)
     - 30ab411
     - top
     - global route
     - -68.0 (scan port nets)
     - -129.5
     - +10.1 (7,950 + 76 hold buffers, 717 long-wire buffers)
     - none reported
     - n/a
     - die 800 x 426 um
     - `route-5 <route-5.rst>`__
   * - signoff-1
     - bcf8064
     - slice
     - full sign-off run: SIGNOFF FAIL (ir, clocks, electrical)
     - pass (36 of 36 slack items)
     - 0
     - pass
     - n/a
     - drc and routing pass
     - 56.4% routed
     - `signoff-1 <signoff-1.rst>`__
   * - route-6
     - 73ae974
     - top
     - detailed route, stopped after its 11th pass
     - -11.3 (global route; scan port nets)
     - -18.4
     - +11.4 (7,225 + 2,168 hold buffers, 5,776 long-wire buffers)
     - none reported
     - 67 (Rect Only on M5, clock trunk)
     - die 800 x 426 um
     - `route-6 <route-6.rst>`__
   * - grid-1
     - 73ae974
     - slice
     - grid experiment on the routed slice: static drop for seven strap pitches
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1.48%/1.21% as built; 0.48%/0.51% with M5 at 1.8 um, M6 at 2.7 um
     - `grid-1 <grid-1.rst>`__
   * - cts-3
     - bcf8064 (tree stage varied)
     - slice
     - tree stage twice on route-4's placement, sink clusters bounded or not
     - +9.1 / +10.1 (placement estimate)
     - n/a
     - -0.7 / -5.4
     - n/a
     - n/a
     - worst clock pin 241 / 105 ps at SS
     - `cts-3 <cts-3.rst>`__
   * - cts-4
     - ed551c8
     - slice
     - tree stage on route-7's placement, as committed and with far registers on their own buffers
     - +10.1 / +10.1 (placement estimate)
     - n/a
     - -5.4 / -4.6 (10,476 / 10,459 hold buffers)
     - n/a
     - n/a
     - worst register clock pin 101.5 / 46.5 ps at TT
     - `cts-4 <cts-4.rst>`__
   * - route-7
     - 328eb2e
     - slice
     - detailed route, stopped in its second pass
     - +10.0 (global route)
     - 0
     - +11.4 (10,476 + 1,468 hold buffers)
     - none reported
     - 21,392 after pass 0
     - n/a
     - `route-7 <route-7.rst>`__
   * - sram-1
     - bcf8064
     - slice
     - reading of signoff-1's SRAM power and virus activity
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2.853 mW clock, 0.129 mW leakage per SRAM
     - `sram-1 <sram-1.rst>`__
   * - route-8
     - acaf431
     - slice
     - GDS, from route-7's global route
     - +1.5 (extracted, flow's view, 21 threshold swaps)
     - 0
     - -5.4 (extracted, flow's view)
     - none reported
     - 0 after 7 passes
     - 450,309 um of wire
     - `route-8 <route-8.rst>`__
   * - route-9
     - 7ad63b3
     - top
     - GDS, on route-6's placement with the trunk rule on M6 and M7
     - +26.5 (extracted, flow's view; -30.9 on the global route)
     - 0
     - -30.3 at 7 endpoints (extracted, flow's view; 7,225 + 3,259 hold buffers)
     - one edge before repair, none after
     - 0 after 10 passes
     - 746,597 um of wire
     - `route-9 <route-9.rst>`__
   * - signoff-2
     - acaf431
     - slice
     - full sign-off run on route-8: SIGNOFF FAIL (ir on its stale pending row; clocks and electrical open)
     - +1.5 (SS, both modes)
     - 0
     - +1.4 (FF)
     - n/a
     - drc and routing pass
     - 55.7%
     - `signoff-2 <signoff-2.rst>`__
   * - signoff-3
     - 10291ce
     - top
     - full sign-off run on route-9 and the project's scripts: no verdict (drc unfinished when stopped); slack, clocks and ir fail
     - pass (slices by their views); flat -38.5
     - 0 (flat -77.7)
     - -26.9 (427 endpoints); flat -39.5
     - n/a
     - routing passes; drc unfinished (about 355 of 697 windows)
     - die 800 x 426 um
     - `signoff-3 <signoff-3.rst>`__
   * - grid-2
     - 9829370
     - top
     - grid experiment on route-9's top: static drop for M8 and M9 at 8 and 6 um a rail
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2.43%/2.05% as built; 1.54%/1.68% with M8 and M9 every 6 um
     - `grid-2 <grid-2.rst>`__
   * - hold-1
     - e00811c
     - top
     - route-9's own timing and a hold repair with new routing, stopped in the detailed router's first pass
     - n/a
     - n/a
     - -30.8 (3,446.7 in all) once renamed; -30.3 (52.1 in all) as the ECO stage read it
     - n/a
     - 342,494 at 10% of the first pass, stopped
     - 35 hold buffers
     - `hold-1 <hold-1.rst>`__
   * - route-10
     - 031d3cb
     - top
     - global route and its hold repair on route-8's slice views (trial, not routed further)
     - +1.5
     - 0
     - +11.3 (8,293 + 1,616 hold buffers)
     - n/a
     - n/a
     - trunk on M6 and M7; worst register clock-pin slew 67.0 ps at SS (estimate)
     - `route-10 <route-10.rst>`__
   * - signoff-4
     - a9316df
     - top
     - full sign-off run on route-9 with DRC: SIGNOFF OPEN, 24 pass; drc fails M6.W.3 and M7.W.3 on the trunk's double-width wires; slack, clocks, ir and levels as signoff-3
     - +9.8
     - 0
     - -26.9 (427 endpoints)
     - n/a
     - 14 markers in 2 rules (697 sampled windows)
     - die 800 x 426 um
     - `signoff-4 <signoff-4.rst>`__
   * - route-11
     - 105059d
     - slice
     - GDS with far-register buffers and a 25% slew margin at global route
     - +3.2 (ECO, 6 swaps)
     - 0
     - -3.5 (flow's mode)
     - n/a
     - 0 after 8 passes
     - 55.72%, 58,709 cells
     - `route-11 <route-11.rst>`__
   * - signoff-5
     - 105059d
     - slice
     - full sign-off run on route-11: SIGNOFF FAIL, 25 pass; clocks 61.5 ps (7 pins), electrical 0.3232 ns (4 pins), hold -0.08 ps (1 endpoint); with the ECO's swaps (8a9d8cd) slack passes and slew reads 0.3212 ns
     - +3.3
     - 0
     - -0.08; +1.39 with the ECO's swaps
     - n/a
     - drc passes
     - 55.72%
     - `signoff-5 <signoff-5.rst>`__
   * - scan-enable-1
     - e00ab1e
     - slice
     - scan enable tree on route-11's tree-stage database, legalized, not routed; the flow's 24 ps lower FF slew traced to the ECO's single SPEF read
     - +4.7 (placement)
     - n/a
     - -31.8 (placement)
     - n/a
     - n/a
     - 306 tree buffers for 339; worst scan enable pin 92.7 and 55.4 ps at SS and FF (placement), 129.2 and 100.7 ps (global route)
     - `scan-enable-1 <scan-enable-1.rst>`__
   * - chain-order-1
     - 39a10fc
     - slice
     - chains stitched again by clock root and leaf on route-11's tree database (placement estimate, hold at FF only)
     - n/a
     - n/a
     - SI pins under hold 1,635 to 44; hold repair 7,072 to 544 buffers
     - n/a
     - n/a
     - chain wire 21,290 to 31,435 um
     - `chain-order-1 <chain-order-1.rst>`__
   * - scripts-1
     - b2e6b32
     - both
     - the project's scripts on signoff-5's slice in signoff-4's top (mixed layouts)
     - -41.1 (flat, func, SS)
     - -66.0
     - -58.8 (flat, FF)
     - n/a
     - n/a
     - IR sum 1.89% and 1.72% (2.37% and 2.15% at 1.25 times)
     - `scripts-1 <scripts-1.rst>`__
   * - handoff-1
     - b0e2563
     - both
     - hand-off views and virus activity on route-11's slice with its ECO and route-9's top
     - +3.25 (slice SDC read back); +9.82 (top, route-4 views)
     - n/a
     - +1.38; -26.88
     - n/a
     - n/a
     - 9 files a level; die 599.96 mW at virus power
     - `handoff-1 <handoff-1.rst>`__
   * - ci-1
     - 553958c
     - both
     - continuous-integration trial on a clean clone (function checks, counter proof, slice placement, early checks), five cores
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,104 s wall time; top mutants 29 of 30
     - `ci-1 <ci-1.rst>`__
   * - cts-5
     - 432e328
     - slice
     - designed tree, scan enable tree and chains stitched by leaf, tree stage on route-11's placement
     - +13.3 (tree stage)
     - 0
     - +9.1 (1,621 hold buffers)
     - n/a
     - n/a
     - registers 278 to 329 ps, macros 224 to 256 ps at SS (placement estimate)
     - `cts-5 <cts-5.rst>`__
   * - route-12
     - cd45622
     - slice
     - GDS on the designed tree, H-tree arms routed on M2 and M3
     - +0.2 (ECO)
     - 0
     - -8.5 (flow's mode); sign-off -7.1 at 7 endpoints
     - 0
     - 0 after 7 passes, 1,901 s at 14 threads
     - latest register 365.6 ps, skew 78.8 ps at SS (extracted)
     - `route-12 <route-12.rst>`__
   * - route-13
     - 07c3bfa
     - slice
     - GDS with the tree's inner nets on M4 to M6
     - +2.7 (ECO)
     - 0
     - -5.0 (flow's mode, one port)
     - 0
     - 0 after 12 passes, 3,543 s at 14 threads
     - registers 258.7 to 314.0 ps, skew 55.3 ps at SS (extracted); 1,687 hold cells
     - `route-13 <route-13.rst>`__
   * - signoff-6
     - 07c3bfa
     - slice
     - full sign-off run on route-13: SIGNOFF FAIL, 26 pass; electrical 0.3226 ns at 8 pins of one net, rtl without partners for 119 registers
     - +2.7
     - 0
     - +3.4
     - n/a
     - drc passes
     - drop 0.359% and 0.372%; 70.58 mW
     - `signoff-6 <signoff-6.rst>`__
   * - route-14
     - 432e328
     - top
     - the top from synthesis on route-12's early views, stopped in detailed route
     - -20.0 (route_hold)
     - -23.1
     - +11.4 (1,007 hold buffers at route_hold)
     - n/a
     - 30,413 after the first pass, stopped
     - trunk 309 to 311 ps at SS (estimate)
     - `route-14 <route-14.rst>`__
   * - ir-maps-1
     - 8f03991
     - both
     - IR maps and sums at 1.25 times on signoff-6's slice with signoff-4's top and grid-2's 6 um top (mixed layouts)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - sum 2.24% and 2.12% (8 um), 1.56% and 1.57% (6 um) at 1.25 times
     - `ir-maps-1 <ir-maps-1.rst>`__
   * - ci-2
     - beb3859
     - both
     - continuous-integration trial on a clean clone of the landing, 15 cores
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 952 s, 9 of 9 steps pass
     - `ci-2 <ci-2.rst>`__
   * - rtl-1
     - 9be7369
     - slice
     - ``--only rtl`` on variants of route-13's final database with chains stitched in other orders
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - the verdict turns on the chain order through the recoded ``fragment_mode``'s five registers
     - `rtl-1 <rtl-1.rst>`__
   * - route-15
     - 5534f78
     - slice
     - GDS, synthesized without state machine recoding, slew margin 40% at global route, ECO hold swaps on launching registers
     - +10.7 (ECO)
     - 0
     - +2.0 (ECO)
     - 0
     - 0 after 49 passes, 4,597 s at 14 threads
     - 1,595 hold cells; ``--only rtl`` passes on its tree stage
     - `route-15 <route-15.rst>`__
   * - ci-3
     - 935b722
     - both
     - continuous-integration trial on a clean clone, two cores beside the top's route and the slice's sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,378 s, 9 of 9 steps pass
     - `ci-3 <ci-3.rst>`__
   * - signoff-7
     - ea18b08
     - slice
     - full sign-off run on route-15: SIGNOFF PASS, 28 checks pass
     - +10.7
     - 0
     - +0.17
     - n/a
     - drc passes
     - drop 0.361% and 0.370%; 70.66 mW; rtl fully proved
     - `signoff-7 <signoff-7.rst>`__
   * - route-16
     - 6a7acaf
     - top
     - the top from synthesis on route-13's routed views, stopped in detailed route
     - +11.0 (route_hold)
     - 0
     - +11.4 (913 hold buffers at route_hold)
     - n/a
     - 28,016 after the first pass, stopped in the second
     - trunk 308 to 313 ps, registers 571 to 616 ps at SS (estimate)
     - `route-16 <route-16.rst>`__
   * - route-17
     - 5ca7978
     - top
     - the top from synthesis on route-15's routed views (the signed-off slice), to global route
     - +8.1 (route_hold)
     - 0
     - +11.4 (731 hold buffers at route_hold)
     - n/a
     - not routed
     - trunk 309 to 313 ps, registers 546 to 601 ps at SS (estimate)
     - `route-17 <route-17.rst>`__
   * - ci-4
     - 5eafef9
     - both
     - continuous-integration trial on a clean clone, two cores beside the top's detailed route
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,504 s, 9 of 9 steps pass
     - `ci-4 <ci-4.rst>`__
   * - route-18
     - 78142e2
     - top
     - route-17's global route to GDS: detailed route, ECO, final stage
     - -38.7 (ECO)
     - n/a
     - -66.3 (ECO, 219 hold swaps)
     - n/a
     - 0 after 12 passes, 8,008 s at 12 threads
     - slice pins 327 to 403 ps at SS extracted, against 252 to 262 ps on the global-route estimate
     - `route-18 <route-18.rst>`__
   * - signoff-8
     - 5eafef9
     - top
     - full sign-off run on route-18 with the slice of signoff-7: SIGNOFF FAIL, 24 checks pass
     - -12.2 (output), -2.0 (register)
     - n/a
     - -66.3, 267 endpoints
     - n/a
     - drc passes
     - drop 1.42% and 1.55%; 571.33 mW; fails slack, clocks, electrical, equiv, rtl
     - `signoff-8 <signoff-8.rst>`__
   * - scripts-2
     - adbcd75
     - both
     - flat timing, flat clocks, SLVT, utilization, SRAM power and the IR sum on signoff-7 and signoff-8
     - -20.9 (flat)
     - -51.8
     - -66.3 (flat)
     - n/a
     - n/a
     - insertion 747.1 ps from the port, skew 206.1 ps chip-wide; IR sum 1.45% and 1.44% at 1.25 times
     - `scripts-2 <scripts-2.rst>`__
   * - route-19
     - adbcd75
     - top
     - the top from its scan chains to global route with a minimum-width trunk, in five variants (A to E)
     - +12.0 (C, global route)
     - n/a
     - -33.2 (C, global route)
     - n/a
     - not routed
     - slice pins 347 to 367 ps at SS (C); ``--only rtl,equiv`` passes on the new chain order
     - `route-19 <route-19.rst>`__
   * - ci-5
     - a5f2da4
     - both
     - continuous-integration trial on a clean clone, two cores beside the route-19 variants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,628 s, 9 of 9 steps pass
     - `ci-5 <ci-5.rst>`__
   * - handoff-2
     - 5eafef9
     - both
     - hand-off views of route-15's slice and route-18's top
     - -50.06 (top, read back)
     - n/a
     - -66.34 (top, read back)
     - n/a
     - n/a
     - slice read back +10.74 ps and +2.01 ps
     - `handoff-2 <handoff-2.rst>`__
   * - route-20
     - 117f6e6
     - top
     - the top rebuilt from its tree with chains on the tree, clock gates split by region and hold repaired on a fixed global route, routed and finished
     - -6.7 (ECO extraction)
     - -6.7
     - +2.7 (ECO extraction)
     - none
     - 0 after 14 passes, 9,753 s at 12 threads
     - port registers within 9.8 ps of their mean on the global route; scan shift passes
     - `route-20 <route-20.rst>`__
   * - ci-6
     - 117f6e6
     - both
     - continuous-integration trial on a clean clone, two cores beside route-20's detailed route
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,355 s, 9 of 9 steps pass
     - `ci-6 <ci-6.rst>`__
   * - signoff-9
     - 1be9d5b
     - top
     - full sign-off of route-20's top on route-15's slice views
     - +3.0 (SS)
     - 0
     - +2.7 (FF)
     - n/a
     - no judged marker
     - SIGNOFF PASS, 29 checks
     - `signoff-9 <signoff-9.rst>`__
   * - scripts-3
     - 1be9d5b
     - both
     - the project's flat scripts on signoff-7's slice and signoff-9's top
     - -26.2 (flat, func SS)
     - -108.4
     - +1.8 (flat, FF)
     - n/a
     - n/a
     - insertion from the port 691.0 ps, chip-wide skew 125.8 ps at SS
     - `scripts-3 <scripts-3.rst>`__
   * - handoff-3
     - d6e7aa4
     - top
     - hand-off views of route-20's top
     - +3.04 (read back)
     - n/a
     - +2.71 (read back)
     - n/a
     - n/a
     - equal to signoff-9's timing
     - `handoff-3 <handoff-3.rst>`__
   * - route-21
     - 30e7f78
     - top
     - trials of the top's tree from route-20's placement (gates with one leaf buffer each chosen), routed and finished by make
     - +2.7 (ECO extraction)
     - 0
     - +2.5 (ECO extraction)
     - one cell, as route-20
     - 0 after 12 passes, 11,536 s at 12 threads (48 minutes shared)
     - worst gating check +14.1 ps on the global route (route-20's flow -17.4 ps); scan shift, equiv and rtl pass on the global route
     - `route-21 <route-21.rst>`__
   * - handoff-4
     - e334b44
     - top
     - hand-off views of route-21's top
     - +2.66 (read back)
     - n/a
     - +2.47 (read back)
     - n/a
     - n/a
     - within 0.05 ps of the flow's ECO extraction
     - `handoff-4 <handoff-4.rst>`__
   * - signoff-10
     - e334b44
     - both
     - ``make signoff`` in one invocation on route-15's slice and route-21's top, nothing rebuilt
     - +2.7 (top, SS); flat -37.7
     - 0; flat -130.5
     - +2.5 (top, FF); flat -0.7
     - n/a
     - no judged marker
     - SIGNOFF PASS at both levels; scan shift, reset-x, IR sum, SLVT, utilization and SRAM power pass; the four flat timing steps and the flat clock step fail (insertion from the port 707.6 ps, chip-wide skew 142.3 ps)
     - `signoff-10 <signoff-10.rst>`__
   * - release-1
     - e334b44
     - both
     - ``signoff run --release`` at each level on signoff-10's layouts
     - +2.7 (top, SS)
     - 0
     - +2.5 (top, FF)
     - n/a
     - no judged marker
     - SIGNOFF PASS with the release bars: slice 29 checks, top 30, each level's record compared (18 of 18)
     - `release-1 <release-1.rst>`__
   * - trunk-1
     - 347f86c
     - top
     - global-route stage again on route-21's tree, trunk guides printed; trunk cells held FIRM
     - +14.0 (was +10.3)
     - n/a
     - +0.6 before the hold rounds (was -3.1)
     - as route-21
     - n/a
     - west trunk net 143.0 um on M4 and M5 after the incremental route, 3.4 um with the fix
     - `trunk-1 <trunk-1.rst>`__
   * - trunk-2
     - 21b6ed0
     - top
     - tree stage and global route, trials: delay chains in chain order; taps put back after the tree builder moved them, and balanced again after the repair
     - +6.0 at global route (route-22: +12.4)
     - 0
     - +12.1 after the hold rounds
     - no congestion report written (route-22's first pass: one g-cell, 24 of 23 tracks, at column 2's tap stages)
     - n/a
     - the builder moves taps 41 to 109 um towards their sinks; put back, the slice pins read 331.4 to 336.4 ps at the tree stage (H6: 338.8 to 349.8); not taken into the flow
     - `trunk-2 <trunk-2.rst>`__
   * - route-22
     - 7c6b167
     - top
     - final: trunk held FIRM at global route (trunk-1) and registers aimed at the slice pins plus 289 ps (H6), on route-15's slice
     - +4.6 (ECO extraction; routed -24.9)
     - 0
     - +4.0 (ECO extraction)
     - one g-cell in the first global-route pass
     - 0 after 33 iterations, 7,951 s at 12 threads
     - spine and west trunk nets on M6 and M7 (M4: 2.3 and 0.8 um, route-21: 96.9 and 105.2 um)
     - `route-22 <route-22.rst>`__
   * - signoff-11
     - c64580d
     - both
     - ``make signoff`` on route-15's slice and route-22's top, nothing rebuilt; stopped by the session's end in its scan-shift step
     - +4.6 (top, SS); flat -6.8 (func SS, by hand)
     - 0
     - +4.0 (top, FF)
     - n/a
     - no judged marker
     - SIGNOFF PASS at both levels (slice 28 checks, top 29); the project's own steps did not run in this invocation
     - `signoff-11 <signoff-11.rst>`__
   * - route-23
     - ce60699
     - slice
     - final: BIST's two-cycle idle check and sweep freeze, from an empty build folder
     - +10.1 at global route; +3.6 after the ECO (final database, SPEF read afresh)
     - 0
     - +0.8 (ECO extraction)
     - none reported
     - 0 after 36 passes, 2,779 s at 8 threads
     - 9,480 registers, 44,665 cells after synthesis; tree 269.8 to 347.3 ps
     - `route-23 <route-23.rst>`__
   * - signoff-12
     - ce60699
     - slice
     - ``signoff run --record`` on route-23, and the slice's project scripts
     - +3.6 (SS)
     - 0
     - +0.4 (FF, input port)
     - n/a
     - 0
     - SIGNOFF PASS, 28 checks; utilization 53.14%, SLVT 5.6%, scan shift and reset pass
     - `signoff-12 <signoff-12.rst>`__
   * - route-24
     - f1c16f4
     - top
     - detailed route, fourth iteration, when its machine stopped: the register port's reset mends on route-23's slice, ``SLICE_INSERTION`` 289 ps
     - +10.5 at global route
     - n/a
     - -5.6 before the hold rounds, +12.2 after two
     - n/a
     - 1,675 violations in the fourth iteration, 40% through
     - slice clock pins 342.4 to 356.5 ps, registers 612.6 to 656.6 ps (target 639.0 ps)
     - `route-24 <route-24.rst>`__
   * - ci-7
     - cff6353
     - both
     - ``.ci/run`` on a fresh clone, three cores, beside route-24's detailed route
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12 of 12 steps pass in 3,586 s; top mutants 28 of 30 and 19 of 20
     - `ci-7 <ci-7.rst>`__
   * - ci-8
     - 22c5bbe
     - both
     - ``.ci/run`` on a fresh clone, four cores, empty ``HOME``, beside route-25's slice
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12 of 12 steps pass in 3,626 s; top mutants 29 of 30 and 19 of 20
     - `ci-8 <ci-8.rst>`__
   * - route-25
     - 22c5bbe
     - slice
     - final: main's slice rebuilt on a new machine from an empty build folder
     - +11.3 at global route; +4.8 after the ECO
     - 0
     - +2.8 after the ECO
     - none reported
     - 0 after 41 passes, 4,474 s at 8 threads
     - tree as route-23 (269.8 to 347.3 ps, 1,274 hold buffers); 41 hold buffers at global route
     - `route-25 <route-25.rst>`__
   * - signoff-13
     - 22c5bbe
     - slice
     - ``signoff run --record`` on route-25, and the slice's project scripts
     - +4.8 (SS)
     - 0
     - +2.8 (FF)
     - n/a
     - 0
     - SIGNOFF PASS, 28 checks; mean clock arrival 265.9 ps, skew 69.0 ps; utilization 53.14%, SLVT 5.6%
     - `signoff-13 <signoff-13.rst>`__
   * - route-26
     - 3511531
     - top
     - final: main's top on route-25's slice, from an empty top build folder
     - +10.3 at global route; +2.9 after the ECO
     - 0
     - +2.2 after the ECO
     - none reported
     - 0 after 19 passes, 6,214 s at 14 threads
     - 1,945 hold buffers at the tree stage, 63 in the hold rounds; registers at a mean of 630.9 ps against 637.9
     - `route-26 <route-26.rst>`__
   * - signoff-14
     - 3511531
     - top
     - sign-off's layout checks alone (``--only``) on route-26
     - +2.9 (SS)
     - 0
     - +2.2 (FF)
     - n/a
     - n/a
     - 20 checks pass; routing and lvs fail (patches dropped by the trunk balance), clocks fail (24 pins over 60 ps at TT, 98.5 ps)
     - `signoff-14 <signoff-14.rst>`__
   * - signoff-15
     - 5ebf41e
     - top
     - full ``signoff run`` on route-27's first attempt, stopped after seven minutes
     - n/a
     - n/a
     - -5.7 (FF)
     - n/a
     - n/a
     - parasitics fail: 13 new nets without wires; hold misses at 2 endpoints
     - `signoff-15 <signoff-15.rst>`__
   * - route-27
     - 6b5f326
     - top
     - final: route-26's detailed route through the mended ECO stages (9 leaf buffers, 3 hold buffers)
     - +2.8 after the ECO stages
     - 0
     - +3.9 after the ECO stages
     - n/a
     - ECO route: 0 after 6 passes, 3,187 s at 14 threads
     - every net routed; 68,959 patches in the DEF
     - `route-27 <route-27.rst>`__
   * - signoff-16
     - 6b5f326
     - top
     - ``signoff run --record`` on route-27
     - +2.8 (SS)
     - 0
     - +3.9 (FF)
     - n/a
     - 0
     - SIGNOFF PASS, 29 checks; clock-pin slew 48.7 ps at TT; port registers 23.6 ps from their mean; drop 1.42% and 1.55%
     - `signoff-16 <signoff-16.rst>`__
   * - route-28
     - c84fb3d
     - top
     - final: the top of the mended register port on route-25's slice, from synthesis
     - +10.3 at global route; +5.0 after the ECO
     - 0
     - +3.1 after the ECO
     - none reported
     - 0 after 42 passes, 6,513 s at 14 threads
     - 2,096 hold buffers at the tree stage, 0 in the hold round; registers at a mean of 637.0 ps against 639.1; the ECO stages after the ECO changed nothing
     - `route-28 <route-28.rst>`__
   * - signoff-17
     - c84fb3d
     - both
     - ``make signoff`` on route-25's slice and route-28's top
     - +4.1 (SS, top); flat -13.9
     - 0; flat -19.9
     - +3.1 (FF, top); flat +2.8
     - n/a
     - 0
     - SIGNOFF PASS at both levels (28 and 29 checks); scan shift, reset, summed drop (1.46% and 1.43% at 1.25 times), SLVT, utilization and SRAM power pass; the flat scripts miss insertion (683.2 ps), chip-wide skew at FF (117.0 ps) and flat setup
     - `signoff-17 <signoff-17.rst>`__
   * - ci-9
     - 6971f45
     - both
     - ``.ci/run`` on a fresh clone, 15 cores, empty ``HOME``, alone on the machine
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12 of 12 steps pass in 927 s; the mended register port's bench passes
     - `ci-9 <ci-9.rst>`__
