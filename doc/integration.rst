Moorland-RSU integration notes
==============================

Moorland-RSU is delivered to chip integration as one hard block, ``rsu_top``,
which contains eight placed instances of the hardened slice ``rsu_slice``. It
sits between the receive parser, which drives its west edge, and the decrypt
engine, which takes its east edge. The ports are listed in the interface
specification, and the outline and pin edges in the specification, Floorplan
and clocking. The routed die is 800.2 um by 425.5 um (run signoff-9), and
the slice 189.3 um by 194.4 um (run signoff-7). Signals use layers up to
M7, and M8 and M9 carry the power grid.

Each level is signed off on its own. Run signoff-7, on the slice of run
route-15, ends SIGNOFF PASS with 28 checks passed. The top was routed on
route-15's views as run route-20, and its run signoff-9 ends SIGNOFF PASS
with 29 checks passed, among them slack, clocks, electrical, equiv, rtl,
power, ir, drc, lvs and levels. The design is not signed off as a whole,
because the project's flat scripts on the pair (run scripts-3) miss the
specification's limits on insertion delay from the port, skew and flat
setup, and these misses stand in ``signoff/pending``. The top's hand-off
files were written from route-20 (run handoff-3) and the slice's from
route-15 (run handoff-2). Every figure names the run that made it, and where
a figure was not measured again on route-20's top, the text says so.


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
They were written by ``make top-handoff`` in run handoff-3 from the final
database of route-20, the layout that signoff-9 signed off, beside the
slice's files of run handoff-2.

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

The slice's figures are sign-off's own on the layout of route-15. Its
arrivals are taken over the 9,479 register clock pins, without the macros,
and its skew figure is the latest arrival less the earliest. The slice's
tree meets the specification's limits but not its budgets of 250 ps and
60 ps.

The top's figures below are sign-off's own on the layout of route-20, which
times the slices by their timing views, except the trunk, which the flat
timing script reads.

.. list-table:: clocks of the top of route-20
   :header-rows: 1
   :widths: 44 16 24 16

   * - figure
     - target
     - measured
     - run
   * - top trunk, port to the slice clock pins (each slice's latest
       arrival from the port less its latest from its own pin, flat)
     - 330 ps (budget)
     - about 338 to 347 ps
     - scripts-3
   * - top, mean register clock arrival from the ``core_clk`` port
       (sign-off's ``clock_latency``)
     - none
     - 561.6 ps (TT 436.5, FF 364.4)
     - signoff-9
   * - top, skew over its registers (sign-off's ``clock_skew``)
     - none
     - 74.7 ps
     - signoff-9
   * - top, ``core_clk`` port registers against the mean arrival
     - 47.15 ps (5% of the period)
     - 15.5 ps (TT 11.8, FF 10.0), 0 of 1,068 over
     - signoff-9
   * - top, mean register clock arrival from the ``reg_clk`` port
     - none
     - 93.5 ps (TT 68.2, FF 55.0)
     - signoff-9
   * - top, clock pin slew at TT
     - 60 ps
     - 43.8 ps, 0 of 7,592 pins over
     - signoff-9

The top's registers are balanced to the slice pins plus the slice's mean
arrival of 268 ps. In route-20 each clock gate whose registers span more
than 60 um along the spine is copied by region, which brought the worst
port register from 55.9 ps off the mean on route-18 (run signoff-8) to
15.5 ps. How sign-off forms the top's skew figure was not traced.

The project's flat timing script reads both levels' netlists and parasitics
at once, and it judges the specification's insertion and skew limits, which
sign-off, timing one level at a time, cannot judge.

.. list-table:: clocks across both levels, slice of signoff-7 in the top of signoff-9
   :header-rows: 1
   :widths: 44 16 24 16

   * - figure (flat)
     - target
     - measured
     - run
   * - ``core_clk`` port to the latest register of each slice
     - 595 ps
     - 679.0 to 691.0 ps (FF 466.8 to 476.5)
     - scripts-3
   * - ``core_clk`` port to the top's registers, earliest and latest
     - 595 ps
     - 565.3 to 641.3 ps
     - scripts-3
   * - latest register in a slice from the slice's clock pin
     - 350 ps
     - 345.8 ps (FF 240.7)
     - scripts-3
   * - skew within a slice
     - 80 ps
     - 84.8 ps (FF 59.4)
     - scripts-3
   * - skew over the die
     - 100 ps
     - 125.8 ps (FF 130.5)
     - scripts-3

Across both levels the block misses three of these limits. The routed
trunk is over its 330 ps budget, and with the slice's own tree behind it
the slices' latest registers arrive up to 691.0 ps after the port. Flat,
the slice's skew is 84.8 ps, where its own sign-off reads 76.8 ps, and the
spread of the slice pins with the top's trim steps raises the chip-wide
figure to 125.8 ps. The design review, Top tree, gives the causes
(findings F2 and F3). The chip's tree must balance the block at its
measured insertion delay, not at the target, until these rows close.
Sign-off's mean ``core_clk`` arrival of 561.6 ps lies below the earliest
top register of the flat run (565.3 ps), and the difference was not
traced.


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
setup and at FF for hold. Setup at FF or hold at SS on a port path is off by
the difference of the two means (85.0 ps in the slice of route-15 and 197.2
ps in the top of route-20). The means are measured with ``scan_en`` low in
both modes, since the tree is the same.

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
     - 561.6 ps
     - 364.4 ps
     - route-20
   * - top, ``reg_clk``
     - 93.5 ps
     - 55.0 ps
     - route-20

The means are the ones that sign-off measured on the same layouts (runs
signoff-7 and signoff-9). Read back in a bare OpenSTA session with the
netlist, the SS and FF Liberty and the SPEF, the slice's ``func`` SDC gives
+10.74 ps of setup at SS and +2.01 ps of hold at FF (``make slice-handoff``
on route-15), where sign-off read +10.7 ps and +0.17 ps (run signoff-7). The
setup figures agree. The hold figures differ by 1.8 ps, and the difference
has not been traced, so hold on the slice's ports is judged by sign-off's
figure. The top's ``func`` SDC, with route-15's slice views, gives +3.04 ps
of setup at SS and +2.71 ps of hold at FF (``make top-handoff`` on route-20,
run handoff-3), the same as sign-off's +3.0 ps and +2.7 ps (run signoff-9).
Sign-off's worst setup path ends at the clock-gating check of a drain gate
copy in column 1, from the slice output ``u_slice2/dr_tvalid``, and the
egress skid gate's eastern copy follows at +4.8 ps from ``out_tready``.
These margins are thin for the reason that the design review, Top tree,
gives (finding F1).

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
Each core chain enters its slice first and then runs through the top's
registers, which is the order of the RTL (run route-19). The top of run
route-18 had the top's registers first, which sign-off's equiv and rtl
checks rejected (run signoff-8). In route-20 the top's part of each chain is
stitched again after the clock tree, grouped by clock root and then by leaf,
as the slice's chains are, and both checks pass (run signoff-9). No chain
ends on the first stage of a synchronizer. The scan flops have only an
inverting output, so a chain inverts when it holds an odd number of flops.

.. list-table:: scan chains of the top of route-9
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

The chain lengths were not traced again on route-20, so the table is the
trace of the top of run route-9, whose chains are ordered differently.
Route-20's scan shift on its global route counts 10,811 registers in chain
0 and 61 in chain 8, both inverting (run route-20), and the integrator
should take every chain's length from the hand-off netlist.

To shift, hold ``scan_en`` high, which also opens every clock gate, and run
both clocks at 10 ns. A bit entered on ``scan_in[n]`` leaves on
``scan_out[n]`` after as many cycles as the chain has registers. ``make
scan-shift`` shifts patterns through every chain with only the clocks and
scan pins driven. With the slice of route-15 and route-20's top after its
hold repair on the global route, it checked every chain end to end with 0
mismatches (run route-20). It has not been recorded on route-20's final
netlist, whose ECO swapped the threshold voltage of one cell and added no
buffer. Capture cycles were not simulated, and the simulation changes
``scan_en`` only when no clock edge falls within 9.43 ns of the change.


Power and IR drop
-----------------

The supply pins are ``VDD`` and ``VSS``. They are fed from alternating VDD
and VSS bumps on a 50 um checkerboard over the whole block, each a 16 um
square landing on M9. Sign-off feeds each rail at points on the M9 straps
under its pads, 776 on VDD and 756 on VSS on the top of run route-20, whose
M8 and M9 carry 2 um straps every 6 um a rail (run signoff-9). The power
virus, its activity and its power are given in Moorland-RSU power virus,
and the hot spots in Hot spots of the static IR drop.

The limit is 3% per rail at 1.25 times virus power, which is 2.4% of 0.7 V
at virus power. Because the drops of the two levels add, it is shared as
0.6% for the slice and 1.8% for the top, and the project's IR script judges
the sum, with each slice's current placed at its own cells and macros. The
sum is taken on the two signed-off layouts (run scripts-3, on the outputs of
signoff-7 and signoff-9). Every figure rests on the abstract SRAM model and
is an estimate.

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
     - signoff-9
   * - both levels summed
     - 2.4%
     - 1.16%
     - 1.15%
     - scripts-3
   * - worst clock buffer or inverter in that sum
     - 2.0%
     - 1.16%
     - 1.15%
     - scripts-3

The slice's drop is taken with ideal supplies on the 17 M7 pin shapes of
each rail. Its worst point on VDD is a hold buffer (2.53 mV) and on VSS a
clock tap buffer (2.59 mV), both in lane 2's channel between the macros
(run signoff-7). In run signoff-9 the top's own worst points are the
current points of ``u_slice5`` on VDD (9.92 mV) and ``u_slice0`` on VSS
(10.84 mV). The sum peaks elsewhere, and its worst cells split between the
levels as follows (run scripts-3).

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
(1.16%), of which the top gives 5.59 mV. These figures equal those of the
sum on route-18's top (run signoff-8), which has the same grid and counts
the slices at the same power. The top of run signoff-4, with M8 and M9
every 8 um a rail, read 2.424% and 2.051% alone, over its share.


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

- The timing models were not compared with sign-off's timing of the same
  layout, and the hand-off SDCs were read back at SS and FF alone.
- In ``shift`` a bare OpenSTA session passes no clock edge through a clock
  gate whose test enable is held at 1, so it leaves the registers behind
  the gates untimed (8,062 endpoints in the slice of route-15 in run
  handoff-2, 11,986 at the top of route-20 in run handoff-3). Sign-off
  times them.
- Only one extraction corner exists, so no SPEF carries minimum or maximum
  RC.
- The power check integrates the whole ``virus`` run, not the looping BIST
  alone.
- The open rows of ``signoff/pending``, all from the project's flat
  scripts on the slice of signoff-7 in the top of signoff-9 (run
  scripts-3): insertion delay from the port, skew within a slice and
  chip-wide, and flat setup (-26.2 ps at SS, from ``out_tready`` to the
  clock-gating check of the egress skid gate's eastern copy, then -17.3 to
  -13.1 ps from the ``scan_in`` ports to the slices' ingress skid registers
  in ``func``). Flat hold passes at +1.8 ps. Neither level's own sign-off
  has an open row.
- Sign-off's DRC ran on 697 of the top's 3,483 windows, and 820,535
  markers in 18 rules that stock blocks also break were not judged (run
  signoff-9).
- ``make signoff`` has not run end to end in one invocation. The slice's
  sign-off, the top's sign-off and the project's scripts ran as separate
  runs (signoff-7, signoff-9 and scripts-3).
