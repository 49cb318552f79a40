route-22: the top with its trunk held in place and its registers aimed 21 ps later
===================================================================================

Route-22 is the top built by commit 7c6b167's flow on route-15's slice. It
carries two changes over route-21's top (release 1.0):

- trunk-1 (commit 347f86c): the global-route stage holds the trunk's
  buffers, and every cell on a trunk net, FIRM before its repair, so the
  incremental route no longer moves the spine and west trunk nets onto M4
  and M5.
- H6 (commit 7c6b167): the tree stage aims the top's registers at the
  slice pins plus 289 ps rather than 268 ps, since in the chip's flat timing
  the slices' registers arrive about 21 ps later behind the routed pins than
  the slice's own mean (run scripts-3); see route-21's trial H6.

How it was built
----------------

``make top-final NUM_THREADS=12`` in the build folder of route-21's trial
H6, whose stamps up to the tree stage equal those of commit 7c6b167's flow
(H6's tree stage ran with ``SLICE_INSERTION=289`` on make's command line,
which is now the default); make rebuilt the global route and every stage
after it. Detailed route ran alone at its pinned 12 threads, beside the
tree-stage trials of run trunk-2 at 3 threads.

.. code-block:: text

   tree stage (H6): slice pins after the repair 338.8 to 349.8 ps, mean 343.9 ps
                    core_clk registers 606.9 to 646.1 ps, mean 624.3 ps, target 635.2 ps; 1,837 hold buffers
   global_route.tcl            267 s   setup +12.4 ps, hold -4.9 ps
   route_hold.tcl round 1      119 s   hold repaired
   route_hold.tcl round 2       64 s   hold met: 11.2 ps against the round's target of 4.0 ps, setup 12.4 ps
   detail_route.tcl          7,951 s   21.1 GB peak, route violations 0 (iterations 0 to 32)
   eco.tcl                     149 s   routed: setup -24.9 ps, hold +1.0 ps; after the ECO: setup +4.6 ps, hold +4.0 ps
   eco_hold.tcl                116 s   no hold miss, written without new cells
   eco_route.tcl                23 s   nothing to route, written unchanged

The global route's first pass reported one congested g-cell (24 of 23
tracks) at column 2's register tap and its delay stages. Detailed route's
violations by iteration: 26,151, 3,270, 2,329, 258, 73, 58, 58, 5, then 4
to 1; one stood from iteration 16 to 31 (a short to VSS on M3 at
(11.16, 223.00) near the west edge, in the report of iteration 24) and
iteration 32 cleared it.

The routed extraction read setup at -24.9 ps at the clock-gating check of
``g_column[2].u_dispatch.u_skid.u_main_gate.u_icg_part15`` (the global
route read the same gates' checks from ``stage_valid`` at +13.5 ps); the
ECO stage's threshold-voltage swap of one cell on that path took it to
+4.6 ps.

The trunk on M6 and M7
----------------------

``runs/signoff-10/trunk_wires.py`` on the routed database
(``route-22/trunk_wires.txt``), against route-21:

.. code-block:: text

   route-22  clock_spine_net M3 0.6 um M4 2.3 um M5 5.7 um M6 197.9 um M7 111.0 um
   route-22  clock_west_net M3 0.3 um M4 0.8 um M5 3.9 um M6 199.4 um M7 24.4 um
   route-22  clock_east_net M2 0.0 um M3 1.2 um M4 6.4 um M5 2.5 um M6 193.3 um M7 3.0 um
   route-21  clock_spine_net M2 1.2 um M3 3.4 um M4 96.9 um M5 0.3 um M6 106.1 um M7 111.4 um
   route-21  clock_west_net M3 0.6 um M4 105.2 um M5 33.2 um M6 96.1 um

The spine and west nets now lie on M6 and M7 as the settings ask.

Flat timing: the trunk's halves
-------------------------------

The project's flat script (``scripts/flat_timing.tcl``, func at SS) was run
by hand on sign-off's extraction of route-22 as soon as run signoff-11 had
written it (``route-22/flat_func_slow.txt``):

.. code-block:: text

   setup WNS -6.8 ps (scan_in[7] to u_slice7's ingress skid register; scan_in[5] to u_slice5 -2.5 ps)
   top      port max 639.7  port min 590.9
   u_slice2 port max 686.1  (column 1, the latest)
   u_slice5 port max 667.2  (column 2, the earliest)
   chip     port max 686.1  skew 103.8 ps (limit 100)

Against route-21 (signoff-10: setup -37.7 ps, insertion 707.6 ps,
chip-wide skew 142.3 ps) every flat figure moved the right way, but the
chip-wide skew still misses by 3.8 ps, and it is set by the slices alone:
u_slice2's latest register against u_slice5's earliest. Sign-off's SS
extraction of the trunk (``route-22/trunk_arrivals.tcl``, output in
``route-22/trunk_arrivals.txt``) shows why:

.. code-block:: text

   clock_west/A     232.7 ps, slew 67.5 ps     clock_east/A     230.1 ps, slew 52.2 ps
   clock_west/Y     277.0 ps                   clock_east/Y     271.6 ps
   clock_column0/A  297.2 ps, slew 70.6 ps     clock_column2/A  287.8 ps, slew 59.7 ps
   clock_column1/A  297.4 ps, slew 71.0 ps     clock_column3/A  289.6 ps, slew 63.7 ps

The west half-spine and side nets, laid out like the east ones on M6 and
M7 (``route-22/trunk_wires.txt``), reach their buffers with 10 to 15 ps
more slew, and the west columns arrive about 9.5 ps after the east ones.
Why the west nets are slower was not traced. The flat setup misses are
into the east slices, whose capture clock comes early.

A copy of sign-off's netlist with ``clock_east`` made RVT, on the same
parasitics, reads (``route-22/flat_func_slow_east_rvt.txt`` and
``flat_func_fast_east_rvt.txt``):

.. list-table::
   :header-rows: 1

   * - flat, func
     - route-22
     - ``clock_east`` RVT
   * - setup at SS
     - -6.8 ps
     - -0.5 ps (``scan_in[7]`` to ``u_slice7``; the port budget counts from
       the chip-wide mean, which moves by half the shift)
   * - insertion from the port at SS
     - 686.1 ps
     - 687.1 ps
   * - chip-wide skew at SS
     - 103.8 ps
     - 96.2 ps
   * - east slices' latest at SS
     - 667.2 to 673.6 ps
     - 680.8 to 687.1 ps (+13.6 ps)
   * - hold at FF
     - not run
     - +2.0 ps
   * - chip-wide skew at FF
     - not run
     - 110.9 ps: the top's registers 360.9 to 421.3 ps, the slices' 403.9
       to 471.9 ps

At FF the top's registers lie about 43 ps below the slices' earliest: the
top balances them at SS with chains of buffer stages and a long trunk,
which speed up more from SS to FF than the slices' trees do. Aiming the
top's registers later at SS, inside the slices' window (the top's latest
is 653.3 ps against the slices' 687.1 ps), would lift them at FF too; that
needs the tree stage and a new route, and was not tried.

The balance is now the top's last ECO stage (``flow/top/eco_trunk.tcl``,
commit 6bc418f). Run by hand on route-22's ``5_5_eco_route.odb`` it keeps
the swap of ``clock_east`` and undoes a second one
(``route-22/eco_trunk.txt``):

.. code-block:: text

   trunk at SS: column 0 339.3 column 1 341.0 column 2 327.7 column 3 331.5; west minus east 10.6 ps
   clock_east to RVT: west minus east -3.0 ps, setup 4.6 ps, hold 4.0 ps; kept
   clock_west_1 to RVT: west minus east 11.4 ps, setup 2.3 ps, hold 4.0 ps; undone
   after the balance: worst slack setup SS 4.6 ps, hold FF 4.0 ps

On the flow's own extraction the column buffers' outputs read the same, to
0.1 ps, as on sign-off's SS extraction in ``trunk_arrivals.txt``. Run signoff-11 signed off route-22 as routed, before this
stage existed.
