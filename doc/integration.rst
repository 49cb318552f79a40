Moorland-RSU integration notes
==============================

Moorland-RSU is delivered to chip integration as one hard block, ``rsu_top``,
which contains eight placed instances of the hardened slice ``rsu_slice``. It
sits between the receive parser, which drives its west edge, and the decrypt
engine, which takes its east edge. The ports are listed in the interface
specification, and the outline and pin edges in the specification, Floorplan
and clocking. The routed die is 800.2 um by 425.5 um and the slice 189.3 um
by 194.4 um (run signoff-10). Signals use layers up to M7, and M8 and M9
carry the power grid.

The block is the top of route-21, built on the views of the slice of
route-15. Run signoff-10, one ``make signoff`` over both levels, ends
SIGNOFF PASS at each level, with 28 checks passed at the slice and 29 at the
top. It read the same slice as run signoff-7, and the slice's figures are
equal in both runs. The design is not signed off as a whole, because the
project's flat scripts in the same run miss the specification's limits on
insertion delay from the port, skew within a slice and over the die, and
flat setup and hold. These misses stand in ``signoff/pending``. The top's
hand-off files were written from route-21 (run handoff-4) and the slice's
from route-15 (run handoff-2). Every figure names the run that made it.


Hand-off files
--------------

``make handoff`` writes the files of each level under
``build/handoff/LEVEL/`` from its final database. ``make slice-handoff``
takes the final database of route-15, and the slice's LEF and Liberty are the
views that the top is built on, written by ``make top-views`` from the same
database. ``make top-handoff`` takes the final database of route-21 and
writes the top's own LEF and Liberty. Each Liberty corner is written in an
OpenROAD session of its own, because with several corners loaded the fast
view takes the slow delays and hides hold misses at the level above.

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
     - extracted parasitics, one file for every corner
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
   * - ``logs/check_func.log``, ``logs/check_shift.log``
     - each SDC read back with the netlist, the SS and FF Liberty and the
       SPEF in a bare OpenSTA session
     - SS and FF
     - each

The top's files have the same names with ``rsu_top``. Its GDS holds the
slices' layout merged into its own, and its SPEF holds the top's own nets.
Both levels have every file of the table, and ``make handoff`` stops on one
that is missing or empty.

The kit as installed has one set of extraction rules, so one SPEF serves
every corner, as it does at sign-off. No SPEF is written per corner or with
minimum or maximum RC, and no netlist with supply pins is written. The
timing models are written with propagated clocks on the extracted
parasitics, in the flow's view of the constraints (functional clocks with
``scan_en`` free), and without the port drivers, since the model writer
would count the driving cell into every arc. The SDC of each mode is written
by the timer from the committed constraints and reads without the sign-off
install or any environment variable. Its port delays are numbers against the
ideal clock edge (see Port budgets).


Clocks
------

``core_clk`` and ``reg_clk`` are asynchronous. The register port is the only
crossing between them, through two-flop synchronizers inside the block.
Setup is timed with 30 ps of uncertainty and hold with 8 ps, at SS with 5%
OCV, and hold also at FF. The insertion delay and skew limits are the
specification's. The measured figures are at SS unless stated.

For balancing with the parser and the decrypt engine, the block's registers
are clocked 565.3 to 707.6 ps after the ``core_clk`` port at SS and 345.6 to
489.7 ps at FF, and the macros from 551.3 ps at SS, as the project's flat
script reads both levels together (run signoff-10). The hand-off SDC takes
the mean arrival that the top's sign-off reads, 572.2 ps at SS and 371.3 ps
at FF.

.. list-table:: clocks of the slice of route-15
   :header-rows: 1
   :widths: 44 16 24 16

   * - figure
     - target
     - measured
     - run
   * - mean register clock arrival from the slice's clock pin
       (sign-off's ``clock_latency``)
     - 350 ps (budget 250 ps)
     - 268.2 ps (TT 213.7, FF 183.2)
     - signoff-10
   * - earliest and latest register clock arrival from the slice's
       clock pin
     - 350 ps (budget 250 ps)
     - 237.7 to 314.5 ps
     - signoff-7
   * - skew over its registers (sign-off's ``clock_skew``)
     - 80 ps (budget 60 ps)
     - 76.8 ps
     - signoff-10
   * - port registers against the mean arrival
     - 47.15 ps (5% of the period)
     - 31.5 ps (TT 25.1, FF 22.3), 0 of 1,083 over
     - signoff-10
   * - clock pin slew at TT
     - 60 ps
     - 46.4 ps, 0 of 9,479 pins over
     - signoff-10

The slice's arrivals are taken over the 9,479 register clock pins, without
the macros, and its skew figure is the latest arrival less the earliest. The
slice's tree meets the specification's limits but not its budgets of 250 ps
and 60 ps.

The top's figures are sign-off's own on the layout of route-21, which times
the slices by their timing views, except the trunk, which the flat script
reads.

.. list-table:: clocks of the top of route-21
   :header-rows: 1
   :widths: 44 16 24 16

   * - figure
     - target
     - measured
     - run
   * - trunk, port to the slice clock pins (each slice's latest arrival
       from the port less its latest from its own pin, flat)
     - 330 ps (budget)
     - about 345 to 362 ps
     - signoff-10
   * - mean register clock arrival from the ``core_clk`` port
       (sign-off's ``clock_latency``)
     - none
     - 572.2 ps (TT 445.2, FF 371.3)
     - signoff-10
   * - skew over its registers (sign-off's ``clock_skew``)
     - none
     - 81.5 ps
     - signoff-10
   * - ``core_clk`` port registers against the mean arrival
     - 47.15 ps (5% of the period)
     - 29.6 ps (TT 24.6, FF 21.4), 0 of 1,068 over
     - signoff-10
   * - mean register clock arrival from the ``reg_clk`` port
     - none
     - 93.5 ps (TT 68.2, FF 55.0)
     - signoff-10
   * - clock pin slew at TT
     - 60 ps
     - 49.2 ps, 0 of 7,592 pins over
     - signoff-10

The top's registers are balanced to the slice pins plus the slice's mean
arrival of 268 ps. Each skid buffer's clock gate is copied until a copy
clocks at most 32 registers within 40 um, and each copy drives its registers
through one leaf buffer.

The project's flat timing script reads both levels' netlists and parasitics
at once, and it judges the specification's insertion and skew limits, which
sign-off, timing one level at a time, cannot judge.

.. list-table:: clocks across both levels, slice of route-15 in the top of route-21 (run signoff-10)
   :header-rows: 1
   :widths: 52 16 32

   * - figure (flat)
     - target
     - measured
   * - ``core_clk`` port to the latest register of each slice
     - 595 ps
     - 686.1 to 707.6 ps (FF 472.6 to 489.7)
   * - ``core_clk`` port to the top's registers, earliest and latest
     - 595 ps
     - 565.3 to 649.6 ps (FF 345.6 to 432.0)
   * - latest register in a slice from the slice's clock pin
     - 350 ps
     - 345.9 ps (FF 240.3)
   * - skew within a slice
     - 80 ps
     - 84.8 ps (FF 59.4)
   * - skew over the die
     - 100 ps
     - 142.3 ps (FF 144.1)

Across both levels the block misses three of these limits. The trunk is
over its 330 ps budget, most of all in column 1, whose slices (``u_slice2``
and ``u_slice3``) are reached about 362 ps after the port, against about 345
to 352 ps for the other columns. With the slice's own tree behind it, their
latest registers arrive 707.6 ps after the port. Flat, the slice's skew is
84.8 ps, where its own sign-off reads 76.8 ps, and the spread of the slice
pins with the top's trim steps raises the chip-wide figure to 142.3 ps. The
design review, Top tree, gives the causes (findings F2 and F3). The chip's
tree must balance the block at its measured insertion delay, not at the
target, until these rows close. Sign-off's mean ``core_clk`` arrival at the
top's registers (572.2 ps) lies about 40 ps below their mean in the flat
script's clock table (612.3 ps), and the difference was not traced.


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
     - 943 ps to the synchronizers and their reset registers
     - no hold check
     - 943 ps

In the hand-off SDC each budget is a number against the ideal clock edge:
the budget plus the mean register arrival for inputs, and the budget minus
it for outputs, with the SS mean for ``-max`` and the FF mean for ``-min``.
The arrivals used head each SDC as a comment. Each number is exact only at
the corner that it was taken from, so port paths must be read at SS for
setup and at FF for hold. Setup at FF or hold at SS on a port path is off by
the difference of the two means (85.0 ps in the slice of route-15 and 200.9
ps in the top of route-21). The means are measured with ``scan_en`` low in
both modes, since the tree is the same.

.. list-table:: mean register arrival in the hand-off SDC (runs signoff-10, handoff-2 and handoff-4)
   :header-rows: 1
   :widths: 40 20 20 20

   * - clock
     - SS
     - FF
     - layout
   * - slice, ``core_clk``
     - 268.2 ps
     - 183.2 ps
     - route-15
   * - top, ``core_clk``
     - 572.2 ps
     - 371.3 ps
     - route-21
   * - top, ``reg_clk``
     - 93.5 ps
     - 55.0 ps
     - route-21

Each SDC was read back in a bare OpenSTA session with the netlist, the SS
and FF Liberty and the SPEF, and its worst slack in ``func`` is compared
below with sign-off's on the same layout.

.. list-table:: worst slack in ``func``
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - level
     - sign-off, setup at SS
     - sign-off, hold at FF
     - hand-off SDC, setup at SS
     - hand-off SDC, hold at FF
   * - slice, route-15
     - +10.7 ps (signoff-10)
     - +0.17 ps (signoff-10)
     - +10.74 ps (handoff-2)
     - +2.01 ps (handoff-2)
   * - top, route-21
     - +2.7 ps (signoff-10)
     - +2.5 ps (signoff-10)
     - +2.66 ps (handoff-4)
     - +2.47 ps (handoff-4)

The top's read-back agrees with sign-off. The slice's setup agrees, but its
hold differs by 1.8 ps, which has not been traced, so hold on the slice's
ports is judged by sign-off's figure. The top's worst setup path ends at the
clock-gating check of a drain gate copy in column 1
(``g_column[1].u_drain.u_skid.u_main_gate.u_icg_part17``), whose enable
comes from ``u_slice3/dr_tvalid``, and two more copies of the same gate
follow at +3.0 and +3.2 ps (run signoff-10). This margin is thin for the
reason that the design review, Top tree, gives (finding F1).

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
derives the figure. ``in_tready`` and ``out_tvalid`` fall at the second
``core_clk`` edge after ``core_rst_n`` falls, one edge later when the pin
falls within the setup time of the first, and ``reg_ack`` falls with
``reg_rst_n``. After a core reset the parser must restart at a
fragment boundary, and the decrypt engine must discard a packet that the
reset cut.


Scan
----

The block has nine scan chains with full scan. Chains 0 to 7 are on
``core_clk``, each through the four chains of one slice and then a share of
the top's ``core_clk`` registers, which is the order of the RTL. Chain 8
holds the ``reg_clk`` registers. The top's part of each chain is stitched
after the clock tree, grouped by clock root and then by leaf, as the slice's
chains are. No chain ends on the first stage of a synchronizer. The scan
flops have only an inverting output, so a chain inverts when it holds an odd
number of flops.

.. list-table:: scan chains of the top of route-21 (run signoff-10)
   :header-rows: 1
   :widths: 20 30 25 25

   * - chain
     - registers (top's own)
     - inverts
     - clock
   * - 0
     - 10,811 (1,332)
     - yes
     - ``core_clk``
   * - 1
     - 10,619 (1,140)
     - yes
     - ``core_clk``
   * - 2
     - 10,601 (1,122)
     - yes
     - ``core_clk``
   * - 3
     - 10,244 (765)
     - no
     - ``core_clk``
   * - 4
     - 10,407 (928)
     - yes
     - ``core_clk``
   * - 5
     - 9,924 (445)
     - no
     - ``core_clk``
   * - 6
     - 10,008 (529)
     - no
     - ``core_clk``
   * - 7
     - 10,745 (1,266)
     - yes
     - ``core_clk``
   * - 8
     - 61 (61)
     - yes
     - ``reg_clk``

The counts are those of ``make scan-shift`` on the final netlists of
route-21 and route-15 (run signoff-10). Every scan register is on a chain,
7,588 in the top and 9,479 in each slice. The top's four other registers are
the two stages of each reset synchronizer.

To shift, hold ``scan_en`` high, which also opens every clock gate, and run
both clocks at 10 ns. A bit entered on ``scan_in[n]`` leaves on
``scan_out[n]`` after as many cycles as the chain has registers. ``make
scan-shift`` shifts patterns through every chain with only the clocks and
scan pins driven, and in run signoff-10 it checked every chain end to end
with 0 mismatches. It applies two capture pulses between loads but does not
compare the captured bits, so capture itself is not checked. The simulation
changes ``scan_en`` only when no clock edge falls within 9.43 ns of the
change.


Power and IR drop
-----------------

The supply pins are ``VDD`` and ``VSS``. They are fed from alternating VDD
and VSS bumps on a 50 um checkerboard over the whole block, each a 16 um
square landing on M9. The top's M8 and M9 carry 2 um straps every 6 um a
rail, and sign-off feeds each rail at points on the M9 straps under its
pads, 776 on VDD and 756 on VSS (run signoff-10). The power virus, its
activity and its power are given in Moorland-RSU power virus, and the hot
spots in Hot spots of the static IR drop.

The limit is 3% per rail at 1.25 times virus power, which is 2.4% of 0.7 V
at virus power. Because the drops of the two levels add, it is shared as
0.6% for the slice and 1.8% for the top, and the project's IR script judges
the sum, with each slice's current placed at its own cells and macros. All
figures below come from run signoff-10, whose IR sum reads the outputs of
both levels' sign-off in the same run. Every figure rests on the abstract
SRAM model and is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - drop at virus power
     - limit
     - VDD
     - VSS
   * - slice alone
     - 0.6%
     - 0.361%
     - 0.370%
   * - top alone, each slice as one current
     - 1.8%
     - 1.417%
     - 1.549%
   * - both levels summed
     - 2.4%
     - 1.16%
     - 1.15%
   * - worst clock buffer or inverter in that sum
     - 2.0%
     - 1.16%
     - 1.15%

The slice's drop is taken with ideal supplies on the 17 M7 pin shapes of
each rail. Its worst point on VDD is a hold buffer (2.53 mV) and on VSS a
clock tap buffer (2.59 mV), both in lane 2's channel between the macros.
The top's own worst points are the current points of ``u_slice5`` on VDD
(9.92 mV) and ``u_slice0`` on VSS (10.84 mV). The sum peaks elsewhere, and
its worst cells split between the levels as follows.

.. list-table:: share of each level at the worst cell of the sum, at virus power (run signoff-10)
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
(1.16%), of which the top gives 5.59 mV.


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

- The open rows of ``signoff/pending``, from the project's flat scripts in
  run signoff-10: insertion delay from the port, skew within a slice and
  over the die (see Clocks), flat setup and flat hold. Flat setup is
  -37.7 ps at SS in ``func``, from ``scan_in[7]`` to an ingress skid
  register of ``u_slice7``, because the flat port budget counts from the
  mean arrival of every register of the chip, and then -7.0 ps at the
  column-1 drain gate copy that the top's own sign-off reads at +2.7 ps.
  Flat hold is -0.7 ps at FF, from ``ctl_age_limit[7]`` in the top to
  ``u_slice5/age_limit[7]``. Neither level's own sign-off has an open row.
- The timing models were not compared with sign-off's timing of the same
  layout, and the hand-off SDCs were read back at SS and FF alone.
- In ``shift`` a bare OpenSTA session passes no clock edge through a clock
  gate whose test enable is held at 1, so it leaves the registers behind
  the gates untimed (8,062 endpoints in the slice of route-15 in run
  handoff-2, 11,986 at the top of route-21 in run handoff-4). Sign-off
  times them.
- The power check integrates the whole ``virus`` run, not the looping BIST
  alone.
- Sign-off's DRC runs the kit's deck on a drawn sample of windows, 697 of
  the top's 3,483 and 76 of the slice's 380, and it does not judge the
  818,268 markers at the top and 66,154 in the slice that lie in rules
  that stock blocks also break (run signoff-10).
- Run signoff-10 took both layouts as built, because every stage stamp
  matched the committed flow. ``make signoff`` has not rebuilt both levels
  from a clean checkout in one invocation.
