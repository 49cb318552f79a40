route-15: the slice synthesized without state machine recoding
================================================================

The slice was built again from synthesis (commit b346d3b) with two changes
against route-13:

- Synthesis runs with ``-nofsm``, so that ``u_fragment_pipe.fragment_mode``
  keeps its two RTL registers and names (experiment rtl-1: the recoded
  machine's registers made the rtl check's verdict turn on the chain order).
  The netlist holds 9,479 flip-flops (route-13: 9,482) and 44,630 cells
  (44,667).
- The repair on global-route parasitics has a slew margin of 40% (was 25%):
  in signoff-6 one net of 48 loads in a 47 um column read 0.252 ns at SS on
  the estimate and 0.3226 ns at FF once extracted (limit 0.32 ns).

The tree stage, the chain reorder and the stages after it are unchanged.
Pre-route stages ran at four to eight threads, detailed route at the 14
pinned in the flow, beside the top's detailed route (run route-16) for its
last 20 minutes.

.. code-block:: text

   tree stage     172 s   built tree register: 9479 pins, insertion 274.2 to 352.5 ps, spread 78.3 ps
                          built tree macro: 16 pins, insertion 224.3 to 257.5 ps (placement estimate)
                          all chains: hops between roots 4774 -> 280, between leaves 6155 -> 954
                          hold endpoints at FF, scan_data: 44, worst -26.3 ps
                          hold endpoints at FF, data: 489, worst -19.9 ps
                          hold endpoints at FF, macro: 51, worst -7.5 ps
                          hold endpoints at FF, port: 0
                          [INFO RSZ-0032] Inserted 1509 hold buffers.
   global route   680 s   [INFO RSZ-0034] Found 169 slew violations.
                          [INFO RSZ-0038] Inserted 301 buffers in 162 nets.
                          [INFO RSZ-0032] Inserted 86 hold buffers.
                          worst slack setup SS 11.3 ps, hold FF 12.1 ps
   detailed route 4597 s  12.2 GB peak; violations by pass:
                          18569 2704 1827 82 18 18 4 4, then 3 (Rect Only on M4,
                          clock_quarter_net_15798) for 40 passes, 0 after pass 49
   ECO, first     154 s   routed: worst slack setup SS -5.3 ps, hold FF -0.9 ps
                          threshold-voltage swaps: 1 for setup, 1 for hold, 1 for slew
                          after the ECO: worst slack setup SS 10.7 ps, hold FF -0.9 ps
   ECO, kept      164 s   threshold-voltage swaps: 1 for setup, 3 for hold, 1 for slew
                          after the ECO: worst slack setup SS 10.7 ps, hold FF 2.0 ps

The first ECO's hold miss was a shift hop across the tree's quarters,
``dr_tdata[228]`` straight to ``bist_rdata[454]/SI``, -0.9 ps at FF, which
a first sign-off run (stopped after its timing checks) read alike. The ECO
slowed only data cells, and this path has none. It now slows the
launching register where no data cell can be slowed, if the register's
outputs and data input keep the 20 ps setup guard (commits 73c3f2a and
5534f78; in the first of them the path's pins were taken in reverse order,
so that the walk met the clock tree first, slowed two tree buffers and left
the miss, which the second undid). The same first sign-off run passed
electrical.

Hold cells in the slice: 1,595 (route-13: 1,687). ``--only rtl`` on the
tree stage's database, whose chains are already in leaf order, passed all
six items with a full proof (68 s), where route-13's final netlist failed.
The ECO's hold figure is in the flow's own mode, which counts port
budgets from the mean clock arrival; sign-off's figures are in signoff-7.

The three Rect Only markers sat on a north quarter net of the tree, whose
rule is three times the minimum width on M2 to M6, where a wide wire meets
a via; route-13 had cleared the same class in its twelfth pass. Here the
router's stubborn-tile passes held them at three for 40 passes and cleared
them in pass 49, under the flow's bound of 64 passes.

Pictures: ``pictures/slice_final_route-15.png`` (routed) and
``pictures/slice_clock_tree_route-15.png`` (the tree over its placement).
