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
