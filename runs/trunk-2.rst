trunk-2: where the top's taps and their delay stages stand
============================================================

signoff-10 found the first delay stage of the register taps in columns 1
and 3 of route-21's top 44 and 51 um from its column buffer, which put
about 8 fF more wire on those column nets. This run looked for the cause
on the tree stage's databases and tried two fixes at the tree stage. Both
trials ran at 3 threads beside route-22's detailed route, on the placement
of route-21 (``3_3_detail_place.odb`` of the H6 trial) with
``SLICE_INSERTION=289``. Neither fix is in the flow.

Chain order is not the cause
----------------------------

The first idea was that the legalizer spreads a chain's stages round the
tap in no order, so that the stage on the column net may land far from the
node. ``trunk-2/delay_chains.tcl`` deals the places of each chain out again
in chain order, nearest first (the stages are one master, so the placement
stays legal), and ``trunk-2/chain_order_probe.tcl`` ran it on route-21's
``4_1_cts.odb`` with a global route before and after
(``trunk-2/chain_order.txt``):

.. code-block:: text

   delay chain clock_tap1: 5 stages, 54.7 um to 52.4 um; first stage 50.8 um to 49.9 um from its driver
   delay chain clock_tap3: 7 stages, 59.2 um to 57.0 um; first stage 54.2 um to 53.9 um from its driver
   delay chain clock_tap_channel: 10 stages, 120.7 um to 116.3 um; first stage 112.1 um to 111.7 um from its driver
   slice pins before: 338.9 to 349.8 ps; after: 338.9 to 349.7 ps

The whole chain stands far from its node, not its first stage alone, so
the order gains nothing, and the idea was dropped.

The tree builder moves the taps
-------------------------------

The placement near column 1's node is not full (38% of a 20 x 15 um window
is covered by cells). The tree stage was run again with each tap's place
printed between its steps (``trunk-2/where_probe.patch``):

.. code-block:: text

   PROBE built      clock_tap_channel (400.1,215.7) clock_tap1 (302.5,212.8) clock_tap3 (705.1,212.8)
   PROBE after_tree clock_tap_channel (399.5,324.4) clock_tap1 (343.9,220.2) clock_tap3 (651.3,210.1)

``clock_tree_synthesis`` moves the driver of each tree it builds towards
the tree's sinks: column 1's register tap 41 um along the spine, column 3's
54 um, and the channel's tap 109 um up the centre channel. The stages
placed on a tap afterwards stand with it. So the column nets, and for the
channel's tap the spine net, carry the way to the tap's input.

Taps put back (trial)
---------------------

``trunk-2/taps_back.patch`` records each tap's place before the builder,
puts it back afterwards and holds it FIRM; the tap then drives the way to
its tree itself. Tree stage, against the H6 trial's tree stage on the same
placement (``trunk-2/taps_back_cts.txt``):

.. list-table::
   :header-rows: 1

   * - tree stage at SS
     - H6 (route-21's flow)
     - taps put back
   * - slice pins after the repair
     - 338.8 to 349.8 ps, mean 343.9 ps
     - 332.2 to 337.1 ps, mean 334.4 ps
   * - top registers after the repair
     - 606.9 to 646.1 ps, mean 624.3 ps (target 635.2)
     - 575.0 to 645.9 ps, mean 623.0 ps (target 629.9)
   * - setup at SS, hold at FF
     - -8.5 ps, +5.3 ps
     - -25.5 ps, +5.4 ps

The slice pins come 9.5 ps earlier and their spread falls from 11.0 to
4.9 ps. But the register tap of column 2 ends 35 ps early (575.0 to
612.0 ps, mean 594.5 ps): the balancing passes left it at about 611 ps,
within half a stage (37.9 ps) of the target, and the arrivals then fell
about 17 ps by the repair and the last legalization, which this tree
moves more than H6's because each tap now drives a long wire that the
repair may buffer. An earliest top register at 575 ps would set the
chip-wide skew, so the trial is not taken as it stands.

Taps balanced again after the repair (trial)
--------------------------------------------

A second trial (``trunk-2/post_pass_probe.patch`` on top of the first)
runs the taps' balancing passes once more on the repaired and legalized
tree, and legalizes again (``trunk-2/post_pass_cts.txt``):

.. code-block:: text

   post pass 1: clock_tap2 at 610.9 ps, 1 delay stages
   latency after repair to the slice pins at SS: 331.4 to 336.4 ps, mean 333.6 ps
   latency after repair to the core_clk registers at SS: 595.5 to 648.9 ps, mean 622.3 ps, target 629.9 ps
   worst slack setup SS -19.2 ps
   worst slack hold FF 0.6 ps

The earliest top registers are now the groups of single clock-gate copies
(595.5 to 602.5 ps), which the trim stages of 37.9 ps leave up to half a
stage from the target, as design review F3 describes. With the slices'
pins 9.5 ps earlier than H6's, the slices' own window moves down by as
much, so these groups would lie about inside it on the figures of run
scripts-3; that rests on the tree stage's estimate.

The same tree through the top's global-route stage and its hold rounds
(``make``'s stages run by hand on the trial's database, 3 threads,
``trunk-2/post_pass_global_route.txt``), against route-22, which is H6 with
the trunk held FIRM (12 threads):

.. list-table::
   :header-rows: 1

   * - global route, after the hold rounds
     - route-22
     - taps put back and balanced again
   * - setup at SS
     - +12.4 ps
     - +6.0 ps, ``scan_in[3]`` to ``u_slice3`` in func mode
   * - hold at FF
     - +11.2 ps
     - +12.1 ps

With the slice pins earlier, the input budgets into the slices, which count
from the port, lose about what the pins gained. The trial is kept as these
patches and is not in the flow: what it would do to the flat figures rests
on estimates, and its earliest gate groups need the finer trim of design
review F3 first.
