Moorland-RSU integration notes
==============================

Moorland-RSU is delivered to chip integration as one hard block, ``rsu_top``,
which contains eight placed instances of the hardened slice ``rsu_slice``. It
sits between the receive parser, which drives its west edge, and the decrypt
engine, which takes its east edge. The ports are listed in the interface
specification, and the outline and pin edges in the specification, Floorplan
and clocking. The routed die is 800.2 um by 425.5 um (run signoff-8), and
the slice 189.3 um by 194.4 um (run signoff-7). Signals use layers up to
M7, and M8 and M9 carry the power grid.

The slice is signed off. Run signoff-7, on the slice of run route-15, ends
SIGNOFF PASS with 28 checks passed, and the slice has no open row in
``signoff/pending``. The top is not signed off. It was routed on route-15's
views as run route-18, and its sign-off run signoff-8 ends SIGNOFF FAIL
with 24 checks passed, among them power, ir, drc, lvs and levels, and five
failed: slack, clocks, electrical, equiv and rtl. The flow changes that
followed from it are in run route-19, whose top has reached global route
but has not been routed. The top's figures below come from signoff-8 where
it measured them and describe a top that is not signed off. The top's
hand-off files were written from route-18 (run handoff-2), its scan chain
trace is still that of route-9, and every figure names the run that made
it.


Hand-off files
--------------

``make handoff`` writes the files of each level under
``build/handoff/LEVEL/`` from its final database. The slice's files are
written by ``make slice-handoff`` from the final database of route-15, the
layout that signoff-7 signed off. Its LEF and Liberty are the views that
the top is built on, written by ``make top-views`` from the same database.
Each Liberty corner is written in an OpenROAD session of its own, because
with several corners loaded the fast view takes the slow delays and hides
hold misses at the level above.

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - file
     - contents
     - corner
     - mode
   * - ``rsu_slice.gds``
     - routed layout
     - all
     - all
   * - ``rsu_slice.lef``
     - abstract with pins, obstructions over each occupied routing layer
     - all
     - all
   * - ``rsu_slice_slow.lib``
     - timing model
     - SS
     - flow view
   * - ``rsu_slice_typical.lib``
     - timing model
     - TT
     - flow view
   * - ``rsu_slice_fast.lib``
     - timing model
     - FF
     - flow view
   * - ``rsu_slice.v``
     - final netlist, without supply pins
     - all
     - all
   * - ``rsu_slice.spef``
     - extracted parasitics
     - SS, TT and FF
     - all
   * - ``rsu_slice_func.sdc``
     - constraints, ``scan_en`` held at 0
     - SS for ``-max``, FF for ``-min``
     - ``func``
   * - ``rsu_slice_shift.sdc``
     - constraints, ``scan_en`` held at 1, ``core_clk`` at 10 ns
     - SS for ``-max``, FF for ``-min``
     - ``shift``

The top's files have the same names with ``rsu_top``, its GDS holds the
slices' layout merged into its own, and its SPEF holds the top's own nets.
They were written in run handoff-2 from the top of route-18, which is not
signed off.

The kit as installed has one set of extraction rules, so one SPEF serves
every corner, as it does at sign-off. The timing models are written with
propagated clocks on the extracted parasitics, in the flow's view of the
constraints (functional clocks with ``scan_en`` free), and without the port
drivers, since the model writer would count the driving cell into every
arc. The SDC of each mode is written by the timer from the committed
constraints and reads without the sign-off install or any environment
variable. Its port delays are numbers against the ideal clock edge (see
Port budgets).


Clocks
------

``core_clk`` and ``reg_clk`` are asynchronous. The register port is the only
crossing between them, through two-flop synchronizers inside the block.
Setup is timed with 30 ps of uncertainty and hold with 8 ps, at SS with 5%
OCV, and hold also at FF. The insertion delay and skew limits are the
specification's. The measured figures are at SS unless stated.

.. list-table::
   :header-rows: 1
   :widths: 44 16 24 16

   * - figure
     - target
     - measured
     - run
   * - slice, mean register clock arrival from the slice's clock pin
       (sign-off's ``clock_latency``)
     - 350 ps (budget 250 ps)
     - 268.2 ps (TT 213.7, FF 183.2)
     - signoff-7
   * - slice, earliest and latest register clock arrival from the slice's
       clock pin
     - 350 ps (budget 250 ps)
     - 237.7 to 314.5 ps
     - signoff-7
   * - slice, skew over its registers (sign-off's ``clock_skew``)
     - 80 ps (budget 60 ps)
     - 76.8 ps (TT 60.8, FF 53.4)
     - signoff-7
   * - slice, port registers against the mean arrival
     - 47.15 ps (5% of the period)
     - 31.5 ps (TT 25.1, FF 22.3)
     - signoff-7
   * - slice, clock pin slew at TT
     - 60 ps
     - 46.4 ps
     - signoff-7
   * - slice, latest register from the slice's clock pin (flat, slice of
       route-4)
     - 350 ps
     - 440 to 450 ps
     - signoff-3
   * - ``core_clk`` port to the latest register (flat, slice of route-4)
     - 595 ps
     - top registers 813 ps, slice registers 825 to 873 ps
     - signoff-3
   * - skew within a slice (flat, slice of route-4)
     - 80 ps
     - 120.1 ps
     - signoff-3
   * - skew over the die (flat, slice of route-4)
     - 100 ps
     - 211.1 ps (FF 230.7)
     - signoff-3

The slice's figures are sign-off's own on the layout of route-15. Its
arrivals are taken over the 9,479 register clock pins, without the macros,
and its skew figure is the latest arrival less the earliest. The slice's
tree meets the specification's limits but not its budgets of 250 ps and
60 ps. The flat figures of run signoff-3 come from the project's flat timing
script on the top of run route-9 with the slice of run route-4, the slice
that the top was built on. The flat script has not run on the slice of
signoff-7.

The top's figures below are those of route-18, a top that is not signed
off. Its sign-off run signoff-8 fails on clocks among other checks, and the
tree of run route-19 will change them once it is routed.

.. list-table:: clocks of the top of route-18, not signed off
   :header-rows: 1
   :widths: 44 16 24 16

   * - figure
     - target
     - measured
     - run
   * - top trunk, port to the slice clock pins
     - 330 ps (budget)
     - 327.1 to 403.1 ps
     - route-18
   * - top, mean register clock arrival from the ``core_clk`` port
       (sign-off's ``clock_latency``)
     - none
     - 597.2 ps (TT 476.0, FF 406.1)
     - signoff-8
   * - top, earliest and latest register clock arrival from the ports
     - 595 ps
     - 96 to 708 ps
     - route-18
   * - top, skew over its registers (sign-off's ``clock_skew``)
     - none
     - 153.9 ps
     - signoff-8
   * - top, ``core_clk`` port registers against the mean arrival
     - 47.15 ps (5% of the period)
     - 55.9 ps (TT 51.3, FF 48.3)
     - signoff-8
   * - top, mean register clock arrival from the ``reg_clk`` port
     - none
     - 92.1 ps (TT 66.9, FF 53.8)
     - signoff-8
   * - top, clock pin slew at TT
     - 60 ps
     - 95.2 ps, 9 of 7,592 pins over
     - signoff-8

The top's registers are balanced to the slice pins plus the slice's
268 ps mean arrival (run route-18). The extracted trunk came out slower
and less even than the estimate that the balance used, so the trunk is over
its budget, the latest top register is over the 595 ps limit, and the
worst port register (``drain_data[1284]``, at 653 ps) is over the port skew
limit. The slew miss is at ``g_column[0].u_control.rst_n``. How sign-off
forms the top's skew figure was not traced. The chip's tree must balance
the block at its measured insertion delay, not at the target, until these
rows close.


Port budgets
------------

The budgets are the parts of the period outside the block, and each counts
from the mean clock arrival at the block's registers of its clock. Both
directions count for the streams, because ``in_tready`` is an output and
``out_tready`` an input. Every input is driven by a ``BUFx4_ASAP7_75t_R``,
and outputs are loaded with 5 fF, the ``out_`` outputs with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 14 22

   * - ports
     - clock
     - ``func``, max
     - min
     - ``shift``, max
   * - ``in_`` inputs, ``in_tready``
     - ``core_clk``
     - 380 ps
     - 0
     - 5 ns
   * - ``out_`` outputs, ``out_tready``
     - ``core_clk``
     - 420 ps
     - 0
     - 5 ns
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``
     - ``reg_clk``
     - 5 ns
     - 0
     - 5 ns
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``core_clk``
     - 471.5 ps
     - 0
     - 5 ns
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``reg_clk``
     - 5 ns
     - 0
     - 5 ns
   * - ``core_rst_n``, ``reg_rst_n``
     - none
     - 943 ps to the synchronizers
     - no hold check
     - 943 ps

In the hand-off SDC each budget is a number against the ideal clock edge:
the budget plus the mean register arrival for inputs, and the budget minus
it for outputs, with the SS mean for ``-max`` and the FF mean for ``-min``.
The arrivals used head each SDC as a comment. Each number is exact only at
the corner that it was taken from, so port paths must be read at SS for
setup and at FF for hold. Setup at FF or hold at SS on a port path is off
by the difference of the two means (85.0 ps in the slice of route-15). The
means are measured with ``scan_en`` low in both modes, since the tree is the
same.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - mean register arrival in the hand-off SDC
     - SS
     - FF
     - layout
   * - slice, ``core_clk``
     - 268.2 ps
     - 183.2 ps
     - route-15
   * - top, ``core_clk``
     - 597.2 ps
     - 406.1 ps
     - route-18
   * - top, ``reg_clk``
     - 92.1 ps
     - 53.8 ps
     - route-18

The slice's means are the ones that sign-off measured on the same layout
(run signoff-7). Read back in a bare OpenSTA session with the netlist, the
SS and FF Liberty and the SPEF, the slice's ``func`` SDC gives +10.74 ps
of setup at SS and +2.01 ps of hold at FF (``make slice-handoff`` on
route-15), where sign-off read +10.7 ps and +0.17 ps (run signoff-7). The
setup figures agree. The hold figures differ by 1.8 ps, and the difference
has not been traced, so hold on the slice's ports is judged by sign-off's
figure. The top's ``func`` SDC, with route-15's slice views, gives
-50.06 ps of setup at SS and -66.34 ps of hold at FF (run handoff-2). The
hold figure is sign-off's (run signoff-8); sign-off read -12.2 ps of
setup, and the difference has not been traced.

The slice's own budgets, which its views and SDC carry, are 250 ps for
``-max`` and 20 ps for ``-min`` on every port, with a ``BUFx4_ASAP7_75t_L``
driver and 1 fF loads, as derived in the specification, Slice port budgets.


Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low and may be asserted
asynchronously. Each is released through a two-stage synchronizer in its
own domain, so the chip need not time its release. Both clocks must run
during either reset. Each reset must be held low for at least 64 cycles of
``core_clk`` and 6 cycles of ``reg_clk``, whichever is longer: about 60 ns
at the functional clocks and 640 ns in ``shift``. The specification, Reset,
derives the figure. After a core reset the parser must restart at a
fragment boundary, and the decrypt engine must discard a packet that the
reset cut.


Scan
----

The block has nine scan chains with full scan. Chains 0 to 7 are on
``core_clk``, each through a share of the top's ``core_clk`` registers and
the four chains of one slice, and chain 8 holds the ``reg_clk`` registers.
The flow now enters each core chain's slice first and then runs the chain
through the top's registers, which is the order of the RTL (run route-19).
The top of run route-18 has the top's registers first, which sign-off's
equiv and rtl checks reject (run signoff-8), and the top of run route-9 has
them last. No chain ends on the first stage of a synchronizer. The scan
flops have only an inverting output, so a chain inverts when it holds an
odd number of flops.

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - chain
     - registers (top's own)
     - inverts
     - clock
   * - 0
     - 10,853 (1,371)
     - yes
     - ``core_clk``
   * - 1
     - 10,610 (1,128)
     - no
     - ``core_clk``
   * - 2
     - 10,564 (1,082)
     - no
     - ``core_clk``
   * - 3
     - 10,182 (700)
     - no
     - ``core_clk``
   * - 4
     - 10,495 (1,013)
     - yes
     - ``core_clk``
   * - 5
     - 9,978 (496)
     - no
     - ``core_clk``
   * - 6
     - 10,008 (526)
     - no
     - ``core_clk``
   * - 7
     - 10,693 (1,211)
     - yes
     - ``core_clk``
   * - 8
     - 61 (61)
     - yes
     - ``reg_clk``

The figures are the trace of the top of run route-9. To shift, hold
``scan_en`` high, which also opens every clock gate, and run both clocks at
10 ns. A bit entered on ``scan_in[n]`` leaves on ``scan_out[n]`` after as
many cycles as the chain has registers. ``make scan-shift`` shifts two
patterns through every chain of the final netlists with only the clocks
and scan pins driven, and passed on the top of route-9 with 0 mismatches.
Capture cycles and the ``scan_en`` transition were not simulated.


Power and IR drop
-----------------

The supply pins are ``VDD`` and ``VSS``. They are fed from alternating VDD
and VSS bumps on a 50 um checkerboard over the whole block, each a 16 um
square landing on M9. Sign-off feeds each rail at points on the M9 straps
under its pads, 776 on VDD and 756 on VSS on the top of run route-18, whose
M8 and M9 carry 2 um straps every 6 um a rail (run signoff-8). The power
virus, its activity and its power are given in Moorland-RSU power virus,
and the hot spots in Hot spots of the static IR drop.

The limit is 3% per rail at 1.25 times virus power, which is 2.4% of 0.7 V
at virus power. Because the drops of the two levels add, it is shared as
0.6% for the slice and 1.8% for the top, and the project's IR script judges
the sum, with each slice's current placed at its own cells and macros. The
top's figures are those of route-18, which is not signed off, and the sum
is taken on that top with the signed-off slice.

.. list-table::
   :header-rows: 1
   :widths: 42 12 12 12 22

   * - drop at virus power
     - limit
     - VDD
     - VSS
     - run
   * - slice alone
     - 0.6%
     - 0.361%
     - 0.370%
     - signoff-7
   * - top alone, each slice as one current
     - 1.8%
     - 1.417%
     - 1.549%
     - signoff-8
   * - both levels summed
     - 2.4%
     - 1.16%
     - 1.15%
     - signoff-7 and signoff-8
   * - worst clock buffer or inverter in that sum
     - 2.0%
     - 1.16%
     - 1.15%
     - signoff-7 and signoff-8

The slice's drop is taken with ideal supplies on the 17 M7 pin shapes of
each rail. Its worst point on VDD is a hold buffer (2.53 mV) and on VSS a
clock tap buffer (2.59 mV), both in lane 2's channel between the macros
(run signoff-7). In run signoff-8 the top's own worst points are the
current points of ``u_slice5`` on VDD (9.92 mV) and ``u_slice0`` on VSS
(10.84 mV). The sum peaks elsewhere, and its worst cells split between the
levels as follows.

.. list-table:: share of each level at the worst cell of the sum, at virus power
   :header-rows: 1
   :widths: 12 40 16 16 16

   * - rail
     - cell
     - top
     - slice
     - sum
   * - VDD
     - ``u_slice4/hold17136``
     - 5.60 mV (0.80%)
     - 2.53 mV (0.36%)
     - 8.12 mV (1.16%)
   * - VSS
     - ``u_slice7/clock_macro_quarter_15764``
     - 5.96 mV (0.85%)
     - 2.13 mV (0.30%)
     - 8.08 mV (1.15%)

The VSS cell is also the sum's worst clock cell. On VDD the worst clock cell
is ``u_slice4/clock_macro_15759``, beside the hold buffer, at 8.11 mV
(1.16%), of which the top gives 5.59 mV. The top of run signoff-4, with M8
and M9 every 8 um a rail, read 2.424% and 2.051% alone, over its share.


SRAM model
----------

The macros are the ASAP7 platform's ``fakeram_256x64``, an abstract model
with a typical view alone and no layout. Timing through a macro is derated
by 10% either way at every corner, the bench uses the project's own model
of the macro, and macro power is what its Liberty states plus 0.01 mW a
macro that the slice's sign-off configuration adds. Every figure that rests
on the macros (their timing paths, the virus power and both levels' IR
drop) is therefore an estimate.


Not checked
-----------

- The slice's hand-off files are those of route-15 and the top's those of
  route-18, built on route-15's views, but the top is not signed off
  (run signoff-8) and its flow has changed since (run route-19).
- The timing models were not compared with sign-off's timing of the same
  layout, and the hand-off SDCs were read back at SS and FF alone.
- In ``shift`` a bare OpenSTA session passes no clock edge through a clock
  gate whose test enable is held at 1, so it leaves the registers behind
  the gates untimed (8,062 endpoints in the slice of route-15, 11,986 at
  the top of route-18 in run handoff-2). Sign-off times them.
- Only one extraction corner exists, so no SPEF carries minimum or maximum
  RC.
- The power check integrates the whole ``virus`` run, not the looping BIST
  alone.
- The open rows of ``signoff/pending``: the top's slack, clocks,
  electrical, equiv and rtl from run signoff-8, and the flat insertion
  delay, skew and timing, which have not run on the slice of signoff-7.
  The slice has none.
- The top of route-19 has not been routed. Of its flow changes, sign-off
  has judged only the chain order, whose rtl and equiv checks pass on its
  global route (run route-19).
