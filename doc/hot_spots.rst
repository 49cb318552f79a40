Hot spots of the static IR drop
===============================

Under the power virus every slice accesses all sixteen macros in every
cycle, so about 80% of a slice's current is drawn in its two macro rows. In
the top the north row of slices is placed as drawn and the south row
mirrored, so the macro rows of the eight slices form two bands along the
die's north and south edges, as far from the spine as the die allows. The
lane buses, the write queues, the launch registers, the lane read
registers and the leaf buffers of the macro clocks stand in the four 12 um
channels between the macro columns, and they draw their current between
the macros. These channels, and the macro bands at the die's corners,
are where the drop gathers.

The drop is judged at 1.25 times virus power. The limits at that power
follow from the specification's split of the budget between the levels:

.. list-table::
   :header-rows: 1

   * - drop at 1.25 times virus power
     - limit
     - at 0.7 V
   * - slice alone, its supply ideal at its M7 pins
     - 0.75%
     - 5.25 mV
   * - top alone, each slice as one current over its pins
     - 2.25%
     - 15.75 mV
   * - both levels summed, each slice's current at its own cells
     - 3.0%
     - 21.0 mV
   * - any clock buffer or inverter in that sum
     - 2.5%
     - 17.5 mV

The slice and top figures come from sign-off's ``ir`` check at each
level, and the summed figures from ``scripts/ir_sum.py``. Sign-off and the
script report the drop at virus power, and each figure below is that drop
times 1.25, since a static drop is linear in the current. Every figure
rests on the platform's abstract ``fakeram_256x64`` model, whose Liberty
sets the macro power, and is therefore an estimate.


Slice
-----

**Lane channels, lane 3 (signoff-1).** On the routed slice of run route-4
the worst drop stood in the channel between lane 3's two macro columns, at
a delay buffer of the macro clock tree (``delaybuf_4_core_clk``, at 160.3,
147.2 um). The channel's launch registers, write queues and the tree's
delay buffers draw their current there, next to the macros' own. The core
M5 and M6 straps ran every 5.4 um, so each rail row in a channel was fed
through a single M2-to-M5 via stack, and the drop was 12.9 mV (1.85%) on
VDD and 10.6 mV (1.51%) on VSS. The core M5 straps were moved to a 1.8 um
pitch and the M6 straps to 2.7 um at 0.16 um wide (experiment grid-1,
built in route-7 and route-8). The drop fell to 4.61 mV (0.66%) and
4.15 mV (0.59%) in run signoff-2. The straps over the macros stay at
2.16 um on M5 and 2.7 um on M6, landing on the macros' M4 supply stripes.
A macro grid widened over the channels was refused by the grid generator,
so the denser straps run over the whole core, channels included. By their
width and spacing they cover about 22% of M5 (7% before) and 16% of M6
(13% before), and the lane buses, which run in the channels, take their
M5 and M6 tracks from what is left. That share is an estimate from the
strap geometry and was not measured on a routed slice.

**Lane 3's channel at the north core edge (signoff-5).** On route-11 the
worst cell was a delay buffer that the tree builder placed for latency
balance at the north end of lane 3's channel (``delaybuf_31_core_clk``, at
159.7, 192.0 um), at 4.60 mV (0.66%) on VDD and 4.49 mV (0.64%) on VSS,
within the slice's 0.75%. The designed clock tree of route-13 places no
delay buffers (the IR script counts 887 clock buffers and inverters on the
clock paths against 1,665 in route-11), and its instance powers add up to
70.42 mW against 74.09 mW, on the same grid. In run signoff-6 the slice reads
3.14 mV (0.45%) on VDD and 3.26 mV (0.47%) on VSS.

**Lane channels, lane 2 (signoff-6, signoff-7, signoff-10).** On route-13
the worst drop is in lane 2's channel beside the north macro pair, at hold
buffers and the channel's leaf clock buffers (about 113 to 123 um across and
174 to 180 um up). The worst clock cell is ``clock_macro_15890`` on VDD
(3.05 mV, 0.44%), which clocks lane 2's macros of rows 0 and 1 from the gap
between the pairs, and on VSS ``clock_leaf_15477`` (3.20 mV, 0.46%), a leaf
buffer of lane 2's launch registers. Both rails are within the slice's
limit, and nothing has been changed for this spot. On route-15 (runs
signoff-7 and signoff-10) the worst drop is still in lane 2's channel. On
VDD it lies at the gap between the south and north macro pairs, where the
hold buffer ``hold17136`` (at 118.9, 147.7 um) and the macro clock buffer
``clock_macro_15759``, a ``BUFx24`` that clocks lane 2's macros of rows 0
and 1, both read 3.16 mV (0.45%). On VSS it is the clock tap buffer
``clock_tap_15789`` beside the south macro pair (at 118.4, 121.0 um), at
3.24 mV (0.46%).


Top
---

**Slice current points (signoff-4, grid-2, signoff-10).** Sign-off's ``ir``
at the top feeds each slice as one current, so its worst node is the point
where a slice takes in its current. On route-9's top, with M8 and M9 every 8
um a rail and 576 bump source points a rail, it was 21.2 mV (3.03%) on VDD
at ``u_slice7`` in the south-east corner and 18.0 mV (2.56%) on VSS at
``u_slice0`` in the north-west corner. On the same layout, M8 and M9 every 6
um a rail (experiment grid-2) read 13.5 mV (1.93%) on VDD at ``u_slice5``
and 14.7 mV (2.11%) on VSS at ``u_slice0``. The gain comes from three
places: more straps a rail, more of the 16 um pads' strap crossings as bump
sources (776 on VDD and 756 on VSS), and more V7 via arrays where each
slice's M7 pins meet the M8 straps. 6 um is the densest pitch that 2 um
straps allow, and the top's flow builds it. On route-21's top, which carries
this mesh, the ``ir`` check of run signoff-10 reads 12.40 mV (1.77%) on VDD
at ``u_slice5``, in the south row east of the die's centre, and 13.55 mV
(1.94%) on VSS at ``u_slice0`` in the north-west corner. Sign-off reports
these as 1.42% and 1.55% at virus power, against the top's 1.8%, where
signoff-4's 8 um mesh read 2.42% and 2.05%.

**Channels between the slice columns (signoff-4, grid-2, signoff-10).** Next
to the slices, the vertical channels between the columns carry about half of
the slices' drop. The worst clock cell of the top,
``clkbuf_leaf_5_clock_tap_channel`` (at 400.9, 324.0 um in the middle
channel of the north row), read 14.8 mV (2.12%) on VDD and 10.7 mV (1.52%)
on VSS on the 8 um mesh, and 12.6 mV (1.79%) and 8.66 mV (1.24%) on the 6 um
mesh of grid-2. On route-21's top the worst clock cells of the top's own
drop are ringed at the same place in the maps, in the middle channel of the
north row: the clock buffer ``clock_spine_1`` on VDD, at 8.56 mV (1.22%),
and ``clock_tap_channel`` on VSS, at 8.21 mV (1.17%), against 2.5% (the
top's own drop of run signoff-10, as the summed check reads it).


Sum of both levels
------------------

Signed-off slice in the signed-off top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run signoff-10 signs off the slice of route-15 and the top of route-21, and
its IR step sums the two. The top counts each slice at the 70.66 mW of the
slice's own run, and it carries the 6 um mesh of experiment grid-2. At 1.25
times virus power the sum reads 10.15 mV (1.45%) on VDD and 10.10 mV
(1.44%) on VSS, against 3.0%. The worst clock cells are
``u_slice4/clock_macro_15759`` at 10.14 mV (1.45%) on VDD and
``u_slice7/clock_macro_quarter_15764`` at 10.10 mV (1.44%) on VSS, against
2.5%. The script lists the five worst places of each rail, at least 10 um
apart.

.. list-table:: hot spots of the sum at 1.25 times virus power (run signoff-10)
   :header-rows: 1

   * - rail
     - place (um)
     - instance
     - cell
     - top (mV)
     - slice (mV)
     - sum
   * - VDD
     - 525.0, 375.4
     - ``u_slice4/hold17136``
     - ``BUFx2``
     - 6.99
     - 3.16
     - 10.15 mV (1.45%)
   * - VDD
     - 525.0, 50.1
     - ``u_slice5/hold17136``
     - ``BUFx2``
     - 6.97
     - 3.16
     - 10.13 mV (1.45%)
   * - VDD
     - 791.4, 8.4
     - ``u_slice7/u_buffer.u_sram_r3_l3.u_macro``
     - ``fakeram_256x64``
     - 8.69
     - 1.29
     - 9.99 mV (1.43%)
   * - VDD
     - 789.3, 411.1
     - ``u_slice6/u_buffer.u_sram_r3_l3.u_macro``
     - ``fakeram_256x64``
     - 8.62
     - 1.29
     - 9.91 mV (1.42%)
   * - VDD
     - 122.3, 375.4
     - ``u_slice0/hold17136``
     - ``BUFx2``
     - 6.71
     - 3.16
     - 9.87 mV (1.41%)
   * - VSS
     - 769.5, 53.1
     - ``u_slice7/clock_macro_quarter_15764``
     - ``BUFx16f`` (clock)
     - 7.45
     - 2.66
     - 10.10 mV (1.44%)
   * - VSS
     - 769.5, 372.5
     - ``u_slice6/clock_macro_quarter_15764``
     - ``BUFx16f`` (clock)
     - 7.44
     - 2.66
     - 10.09 mV (1.44%)
   * - VSS
     - 793.5, 60.6
     - ``u_slice7/u_buffer.u_sram_r1_l3.u_macro``
     - ``fakeram_256x64``
     - 8.25
     - 1.46
     - 9.72 mV (1.39%)
   * - VSS
     - 793.5, 367.0
     - ``u_slice6/u_buffer.u_sram_r1_l3.u_macro``
     - ``fakeram_256x64``
     - 8.20
     - 1.46
     - 9.66 mV (1.38%)
   * - VSS
     - 6.7, 6.4
     - ``u_slice1/u_buffer.u_sram_r2_l0.u_macro``
     - ``fakeram_256x64``
     - 8.27
     - 1.22
     - 9.49 mV (1.36%)

The top's part is highest at the macros in the die's corners, and the
slice's part is highest in lane 2's channel, so the spots fall into the
groups below. The earlier figures given for each are those of the same
place in the sums of run ir-maps-1, which held route-13's slice (run
signoff-6) in route-9's top, fed at route-4's slice power. Since those
sums the 6 um mesh of experiment grid-2 has been built into the routed
tops, and the top counts the slice's own power. No spot is over a limit, so
nothing else has been changed for them.

**Lane 2's channel at the gap between the macro pairs, VDD.** The first,
second and fifth VDD spots lie in lane 2's channel at the gap between the
south and north macro pairs, in the third column of slices (``u_slice4``
in the north row and ``u_slice5`` in the south row) and in ``u_slice0`` at
the north-west corner. The current is drawn by the hold buffer
``hold17136``, the macro clock buffer ``clock_macro_15759`` beside it, which
clocks lane 2's macros of rows 0 and 1, and the buffers around them,
between lane 2's four macros. This is the slice's own worst VDD point. With
the 6 um mesh of grid-2, the sum at this place read 10.60 mV (1.51%) in
``u_slice4``, 10.56 mV (1.51%) in ``u_slice5`` and 10.30 mV (1.47%) in
``u_slice0``, at route-13's macro clock buffer ``clock_macro_15890`` (run
ir-maps-1). On the 8 um top it stayed below the fifth VDD spot, 1.88%. It
now reads 10.15 mV (1.45%) at the hold buffer and 10.14 mV (1.45%) at the
clock buffer in ``u_slice4``, the worst clock cell of the sum, and 9.87 mV
(1.41%) in ``u_slice0``. The slice's part is about the same (3.05 to
3.16 mV), and the top's part fell from 7.55 to 6.99 mV, about in proportion
to the slice power that the top counts (76.88 to 70.66 mW).

**Lane 3's north macros in the east corners, VDD.** The third and fourth
VDD spots are the macro ``u_sram_r3_l3``, the east macro of lane 3's north
pair, in ``u_slice7`` at the die's south-east corner and ``u_slice6`` at
its north-east corner. The macro's own 3.0 mW draws the current, at the
corners where the top's part is highest, and the slice adds only 1.29 mV.
This was the worst place of the VDD sum before, at 15.69 mV (2.24%) and
15.57 mV (2.23%) on the 8 um top and 10.95 mV (1.56%) and 10.87 mV
(1.55%) on grid-2's 6 um top (run ir-maps-1). It now reads 9.99 mV (1.43%)
and 9.91 mV (1.42%). The 6 um mesh brought it down, taking the top's part
from 14.40 to 9.66 mV at the same slice power, and the built mesh with each
slice at 70.66 mW gives 8.69 mV.

**Lane 3's channel at the gap between the macro pairs, VSS.** The first
and second VSS spots are the clock buffer ``clock_macro_quarter_15764``, a
``BUFx16f`` in lane 3's channel beside the south macro pair, near the gap
between the pairs, which drives the four macro clock buffers of lanes 2
and 3. They stand in ``u_slice7`` and ``u_slice6`` at the die's east
corners and read
10.10 mV (1.44%) and 10.09 mV (1.44%), of which the slice gives 2.66 mV.
This is the worst clock cell of the VSS sum. In the earlier sums the place
stayed below the fifth VSS spot, 2.05% on the 8 um top and 1.54% on
grid-2's top, and the VSS sum peaked instead in lane 2's channel, at
14.85 mV (2.12%) at ``u_slice6/hold16432`` and 11.02 mV (1.57%) at a
launch register of ``u_slice3`` (run ir-maps-1). With the 6 um mesh built
and the slice of route-15, lane 2's channel is no longer among the five VSS
spots.

**Macros in the die's corners, VSS.** The third to fifth VSS spots are
macros whose own current meets the highest part of the top's drop: the
east macro of lane 3's south pair (``u_sram_r1_l3``) in ``u_slice7`` and
``u_slice6``, at 9.72 mV (1.39%) and 9.66 mV (1.38%), and the west macro
of lane 0's north pair (``u_sram_r2_l0``) in ``u_slice1`` at the die's
south-west corner, at 9.49 mV (1.36%). The top gives 8.20 to 8.27 mV of
each. None of them was among the five VSS spots of the earlier sums, so
each stayed below 2.05% on the 8 um top and 1.54% on grid-2's top.

Earlier sums
~~~~~~~~~~~~

**East slices' lane 3, VDD.** In the earlier sums, the VDD drop peaked
where the top's drop is highest and the slice draws the most: the
north-east corner of the slice, lane 3's north macro pair and the macro
clock buffer at the north end of its channel, in ``u_slice7`` at the die's
south-east corner and ``u_slice6`` at its north-east corner. With the slice
of signoff-1 the sum read 20.4 mV (2.91%), and its worst clock cell
(``u_slice7/wire15060``) was over the 2.5% clock limit. With the slice of
signoff-5 it read 16.6 mV (2.37%) at ``u_slice7/delaybuf_31_core_clk``
(run scripts-1), and with signoff-6's slice 15.7 mV (2.24%) at the macro
``u_slice7/u_buffer.u_sram_r3_l3.u_macro``, its clock buffer
``clock_macro_15893`` reading 14.1 mV (2.01%). On grid-2's 6 um top the
same slice summed to 11.0 mV (1.56%), and the worst clock cell moved to
``u_slice4/clock_macro_15890`` in the north row, at 10.6 mV (1.51%).

**North row's lane 2, VSS.** On VSS the earlier sums peaked along the
macro band of the north row, in lane 2's channel: its launch registers,
hold buffers and the leaf buffers of lane 2's launch clocks. With the slice
of signoff-1 the VSS sum peaked instead at that slice's own hot spot, lane
3's delay buffer ``u_slice6/delaybuf_4_core_clk``, at 20.5 mV (2.93%),
over the clock limit. With signoff-5's slice it read 15.1 mV (2.15%) and
with signoff-6's 14.8 mV (2.12%), at ``u_slice6/hold16432``, with the clock
cell ``u_slice6/clock_leaf_15478`` at 14.8 mV (2.12%). On grid-2's top it
read 11.0 mV (1.57%), at ``u_slice3`` in the south row.

These sums mix layouts. The top of signoff-4, and grid-2's variant of it,
was built on route-4's slice, and it counts each copy at that slice's
76.88 mW, where the instance powers of route-13's slice add up to
70.42 mW. The script therefore kept the top's part at 76.88 mW a copy
(``--other-slice``) and added the newer slice's own drop. Grid-2's top is
route-9's layout with its grid rebuilt in the experiment, not a routed top.
The sum of run signoff-10 needs no such option.


Figures and maps
----------------

.. list-table:: worst drop at 1.25 times virus power
   :header-rows: 1

   * - figure
     - limit
     - VDD
     - VSS
     - run
   * - slice, core M5 and M6 every 5.4 um
     - 0.75%
     - 1.85%
     - 1.51%
     - signoff-1
   * - slice, core M5 1.8 um and M6 2.7 um
     - 0.75%
     - 0.66%
     - 0.59%
     - signoff-2
   * - slice, route-11
     - 0.75%
     - 0.66%
     - 0.64%
     - signoff-5
   * - slice, route-13 with the designed tree
     - 0.75%
     - 0.45%
     - 0.47%
     - signoff-6
   * - slice, route-15
     - 0.75%
     - 0.45%
     - 0.46%
     - signoff-7, signoff-10
   * - top, M8 and M9 every 8 um
     - 2.25%
     - 3.03%
     - 2.56%
     - signoff-4
   * - top, M8 and M9 every 6 um, route-9 rebuilt
     - 2.25%
     - 1.93%
     - 2.11%
     - grid-2
   * - top, M8 and M9 every 6 um, route-21
     - 2.25%
     - 1.77%
     - 1.94%
     - signoff-10
   * - sum, slice of signoff-1, 8 um top
     - 3.0%
     - 2.91%
     - 2.93%
     - signoff-3
   * - sum, slice of signoff-5, 8 um top
     - 3.0%
     - 2.37%
     - 2.15%
     - scripts-1
   * - sum, slice of signoff-6, 8 um top
     - 3.0%
     - 2.24%
     - 2.12%
     - ir-maps-1
   * - sum, slice of signoff-6, 6 um top
     - 3.0%
     - 1.56%
     - 1.57%
     - ir-maps-1
   * - sum, slice of route-15, top of route-21
     - 3.0%
     - 1.45%
     - 1.44%
     - signoff-10
   * - worst clock cell in the sum, slice of signoff-1, 8 um top
     - 2.5%
     - 2.91%
     - 2.93%
     - signoff-3
   * - worst clock cell in the sum, slice of signoff-6, 8 um top
     - 2.5%
     - 2.01%
     - 2.12%
     - ir-maps-1
   * - worst clock cell in the sum, slice of signoff-6, 6 um top
     - 2.5%
     - 1.51%
     - 1.57%
     - ir-maps-1
   * - worst clock cell in the sum, slice of route-15, top of route-21
     - 2.5%
     - 1.45%
     - 1.44%
     - signoff-10

Each sum was taken by ``make ir-sum`` on the outputs of the sign-off runs
named. That of run signoff-10 is a step of the same ``make signoff``.

The maps are drawn at 1.25 times virus power with the scale ending at the
limit, magenta over it, and the worst clock cell ringed. Those of the
signed-off slice and top (run signoff-10) are:

- the slice alone, ``runs/pictures/slice_ir_VDD_signoff-7_125.png`` and
  ``runs/pictures/slice_ir_VSS_signoff-7_125.png``, drawn from run
  signoff-7, whose slice and figures signoff-10 repeats
- the top alone, ``runs/pictures/top_ir_VDD_signoff-10_125.png`` and
  ``runs/pictures/top_ir_VSS_signoff-10_125.png``
- the sum, ``runs/pictures/top_ir_sum_VDD_signoff-10_125.png`` and
  ``runs/pictures/top_ir_sum_VSS_signoff-10_125.png``

The maps of the earlier runs are in the same folder:
``slice_ir_VDD_signoff-6_125.png`` and ``slice_ir_VSS_signoff-6_125.png``
for the slice, ``top_ir_VDD_signoff-4_125.png``,
``top_ir_VSS_signoff-4_125.png``, ``top_ir_VDD_grid-2_125.png``,
``top_ir_VSS_grid-2_125.png``, ``top_ir_VDD_signoff-8_125.png``,
``top_ir_VSS_signoff-8_125.png``, ``top_ir_VDD_signoff-9_125.png`` and
``top_ir_VSS_signoff-9_125.png`` for the top alone, and
``top_ir_sum_VDD_signoff-7_signoff-9_125.png``,
``top_ir_sum_VSS_signoff-7_signoff-9_125.png``,
``top_ir_sum_VDD_signoff-7_signoff-8_125.png``,
``top_ir_sum_VSS_signoff-7_signoff-8_125.png``,
``top_ir_sum_VDD_signoff-6_signoff-4_125.png``,
``top_ir_sum_VSS_signoff-6_signoff-4_125.png``,
``top_ir_sum_VDD_signoff-6_grid-2_125.png`` and
``top_ir_sum_VSS_signoff-6_grid-2_125.png`` for the sum.


Open
----

Both levels pass sign-off in run signoff-10, and the summed check in the
same run passes with every clock cell within its limit, so no hot spot is
open. The summed check before routing (placed slice with its tree and a
placed top) has not run, since sign-off's power check needs routed wires to
extract.
