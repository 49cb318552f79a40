Moorland-RSU power virus
========================

The power virus is the bench run ``virus``. It starts the memory BIST in
every slice through the register port, in loop mode, so that each of the
sixteen macros of a slice is accessed in every cycle with data that inverts
from one access to the next, at the 0.943 ns period. Sign-off's power check
simulates this run on the final netlist of each level, and its activity
gives the power that the IR drop checks of both levels and the project's IR
sum use.

``make virus-activity`` runs sign-off's ``power`` and ``ir`` checks at the
slice and then at the top, each into its own folder under ``build/virus/``,
and copies each level's activity script to ``build/virus/activity/``. The
folders have the form that sign-off writes, so ``scripts/sram_power.py
--out build/virus/rsu_slice`` and ``scripts/ir_sum.py --slice
build/virus/rsu_slice --top build/virus/rsu_top`` read them as they read a
full sign-off run. The top counts each slice with the power of the slice
run that it finds beside its own folder by the digest of the slice's GDS,
so the slice runs first and with ``lvs``, which reads that GDS.

The figures below come from run signoff-10, which signs off the slice of
run route-15 and the top of run route-21, routed on that slice's views. It
read the same slice as run signoff-7, and the slice's figures are equal in
both runs. The top's power check counts each slice at the 70.66 mW of the
slice's own run. Macro power rests on the abstract ``fakeram_256x64``
model, so every figure that includes it is an estimate.


Window
------

The power check integrates the activity over the whole bench run, from
time 0 to its end. No narrower window is configured.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - level
     - window
     - content
   * - slice
     - 17,206.8 ns, 18,227 cycles of ``core_clk`` at 0.944 ns
     - BIST engine active (``bist_active``) in 92.9% of the window, loop
       mode (``ctl_bist_loop``) from 221 ns to 3,997 ns by the bench's
       figures, and traffic before and after BIST
   * - top
     - 8,259.5 ns, 8,758 cycles of ``core_clk`` at 0.943 ns and 825 of
       ``reg_clk`` at 10 ns
     - loop mode (``ctl_bist_loop`` at each slice) in 47.3% of the window,
       from 1,344 ns to 5,219 ns by the bench's figures, with traffic
       before and after

The bench runs the slice clock at 0.944 ns, which sign-off accepts within
1% of the 0.943 ns that it signs off.


Toggle rates
------------

Rates are transitions per ``core_clk`` cycle, averaged over the pins of each
group and over the window of the level's run. A clock pin reads 2.0, and a
net that changes in every cycle reads 1.0. The slice's rates were taken
from the activity of run signoff-7. Those of the macro pins were read again
from signoff-10's activity and are the same.

.. list-table::
   :header-rows: 1
   :widths: 50 12 19 19

   * - slice group
     - pins
     - mean
     - highest
   * - macro clock pins
     - 16
     - 2.000
     - 2.000
   * - macro write data (``wd_in``)
     - 1,024
     - 0.930
     - 0.931
   * - macro write enables (``we_in``)
     - 16
     - 0.851
     - 0.852
   * - macro addresses (``addr_in``)
     - 128
     - 0.129
     - 0.513
   * - macro chip enables (``ce_in``), high in 93.6 to 93.7% of the cycles
     - 16
     - 0.016
     - 0.017
   * - macro read data (``rd_out``)
     - 1,024
     - 0.075
     - 0.089
   * - lane buses (outputs of the registers of the four lanes in the
       channels: launch, write queue, address, grant and read enable
       registers)
     - 2,134
     - 0.467
     - 0.931
   * - register and clock gate clock pins
     - 9,673
     - 0.976
     - 2.000
   * - gated clocks (outputs of the 73 clock gates and the 121 copies that
       the tree stage adds)
     - 194
     - 0.568
     - 1.906
   * - BIST engine registers
     - 1,142
     - 0.062
     - 0.949
   * - all other registers
     - 6,203
     - 0.003
     - 0.996

The address counts in binary and steps every second cycle, and a read
returns data that rarely differs from the read before, so addresses and
read data toggle far less than the write data (run sram-1).

The top's rates come from the activity of run signoff-10. The BIST runs
inside the slices, so the top's own registers toggle little, and the
ingress traffic is shared among the eight slices' write ports.

.. list-table::
   :header-rows: 1
   :widths: 50 12 19 19

   * - top group
     - pins
     - mean
     - highest
   * - slice clock pins (``core_clk`` of ``u_slice0`` to ``u_slice7``)
     - 8
     - 2.000
     - 2.000
   * - register clock pins, both clocks
     - 7,592
     - 0.232
     - 2.000
   * - register outputs
     - 7,592
     - 0.020
     - 0.991
   * - gated clocks (outputs of the 20 clock gates and of the 231 copies
       that the flow adds)
     - 251
     - 0.119
     - 0.313
   * - slice write data (``wr_tdata`` of the eight slices)
     - 2,048
     - 0.046
     - 0.085
   * - slice drain data (``dr_tdata`` of the eight slices)
     - 2,048
     - 0.009
     - 0.019
   * - ingress data (``in_tdata``)
     - 256
     - 0.186
     - 0.194
   * - drain data (``out_tdata``)
     - 256
     - 0.074
     - 0.081


Macros
------

An access is a cycle with ``ce_in`` high. Each macro's power is its
Liberty power in the power check's table plus the 0.01 mW that the slice's
sign-off configuration adds to each macro (``power.macro_mw``), which
``scripts/sram_power.py`` judges against the specification's 3.0 mW. In
run signoff-10 it passes with 3.002 to 3.004 mW.

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - macro (row, lane)
     - accesses
     - cycles with ``we_in`` high
     - power (mW)
   * - r0 l0
     - 17,085
     - 7,767
     - 3.003
   * - r0 l1
     - 17,082
     - 7,764
     - 3.002
   * - r0 l2
     - 17,081
     - 7,763
     - 3.003
   * - r0 l3
     - 17,080
     - 7,762
     - 3.002
   * - r1 l0
     - 17,075
     - 7,762
     - 3.004
   * - r1 l1
     - 17,074
     - 7,761
     - 3.002
   * - r1 l2
     - 17,074
     - 7,761
     - 3.003
   * - r1 l3
     - 17,073
     - 7,760
     - 3.002
   * - r2 l0
     - 17,073
     - 7,760
     - 3.002
   * - r2 l1
     - 17,072
     - 7,759
     - 3.003
   * - r2 l2
     - 17,071
     - 7,758
     - 3.003
   * - r2 l3
     - 17,069
     - 7,756
     - 3.002
   * - r3 l0
     - 17,063
     - 7,755
     - 3.002
   * - r3 l1
     - 17,062
     - 7,754
     - 3.003
   * - r3 l2
     - 17,061
     - 7,753
     - 3.004
   * - r3 l3
     - 17,060
     - 7,752
     - 3.002

In signoff-10 the Liberty charges each macro 2.86 mW of internal power,
0.001 to 0.003 mW of switching power and 0.129 mW of leakage. Of the
internal power, 2.853 mW is at the clock pin (run sram-1), so a macro's
power hardly depends on the access pattern.


Total power
-----------

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - virus power (mW)
     - 1.25 times (mW)
     - run
   * - slice (macros 48.04, clock 5.88, registers 8.73, other logic 8.01)
     - 70.66
     - 88.33
     - signoff-10
   * - die, with each slice at 70.66 mW and the top's own cells at
       7.44 mW (clock 3.55, registers 1.73, other logic 2.16)
     - 572.75
     - 715.94
     - signoff-10

The slice's macro figure is the Liberty power of the sixteen macros,
47.88 mW, plus 0.16 mW added by the configuration. The die's slice part is
565.30 mW, eight times the slice's run. Power is taken at the typical
corner in ``func``, from activity without cell delays, so glitch power is
left out.
The IR limits are applied at virus power, where 3% at 1.25 times becomes
2.4%, as the specification derives under Power grid and IR drop.
