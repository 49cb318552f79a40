signoff-8: the top of route-18 on the signed-off slice
======================================================

``signoff run signoff/rsu_top.toml -j 14 --record`` on route-18's top,
built on the views of route-15's slice, with the slice's own run
signoff-7 (SIGNOFF PASS) beside it, from a checkout of commit 5eafef9
whose pending list had its top rows taken out, so that every check that
passed could close its row and every miss counts. The run took 5,500 s to its last check, DRC.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 192 s
         fail slew/func/FF: 52 pins over; worst _42143_/A 0.3392 ns (at most 0.32), _42149_/A 0.3392 ns (at most 0.32)
   FAIL  slack        30 of 36 items passed, 197 s
         fail setup/func/SS: -0.002004 ns (at least 0), out_tready to u_egress.u_skid.u_skid_gate.u_icg/ENA; 1 of 18150 endpoints miss
         fail output_setup/func/SS: -0.012185 ns (at least 0), u_slice2/scan_out[3] to scan_out[2]; 1 of 396 endpoints miss
         fail hold/func/FF: -0.066338 ns (at least 0), events[20]$_SDFF_PN0_/QN to events[18]$_SDFF_PN0_/SI; 267 of 18148 endpoints miss, by 6.734 ns in all
   FAIL  equiv        5 of 6 items passed, 366 s
         fail macros: 8 of 2984 macro inputs differ from the synthesised netlist: u_slice7/scan_in[0], u_slice6/scan_in[0], ...
   FAIL  clocks       11 of 16 items passed, 873 s
         fail port_skew/func/SS/core_clk: 0.055851 ns (at most 0.04715), drain_data[1284]$_DFF_P_/CLK at 0.653, mean 0.5972
         fail slew/func/TT: 95.17 ps (at most 60), g_column[0].u_control.rst_n$_DFF_P_/CLK; 9 of 7592 pins over
   FAIL  rtl          5 of 6 items passed, 928 s
         fail macros: 8 of 2984 macro inputs differ from the RTL: u_slice7/scan_in[0], u_slice6/scan_in[0], ...
   PASS  ir           2 of 2 items passed, 1696 s
   PASS  lvs          7 of 7 items passed, 1835 s
   PASS  drc          3 of 3 items passed, 5500 s
         note: the deck ran on 697 of the die's 3483 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL rsu_top (not signed off): 24 passed; failed: equiv, rtl, slack, clocks, electrical

The hold and the clock figures follow from the trunk that routing made
slower than its estimate, as route-18's record explains: the registers
clocked through the trunk's columns capture up to 156 ps later at FF than
the ones on the channel tap. The equiv and rtl misses come from the chain
order: each core chain ran through the top's registers first and then
entered its slice, which rewires the slices' ``scan_in[0]`` pins, and the
configuration can only declare ports as inserted (a trial with
``u_slice*/scan_in[0]`` in ``[[inserted]] ports`` was refused: "matches no
port of the final netlist"). The slew miss is on data pins of the top's
own logic at FF.

Closed by this run, against the rows it replaces:

- ir: the 6 um mesh on M8 and M9 reads 1.42% on VDD and 1.55% on VSS
  (limit 1.8%), where signoff-4's 8 um mesh read 2.42% and 2.05%;
- drc: no marker on the 697 windows, with the trunk three times the
  minimum width at double spacing (signoff-4: 14 markers of M6.W.3 and
  M7.W.3 on the double-width trunk);
- levels: the slice's run says PASS and its files match.

Summed IR on this pair
----------------------

``make ir-sum`` on signoff-7 and signoff-8, the first sum on a routed
pair built for each other (the top counts each slice at the 70.66 mW of
signoff-7):

.. code-block:: text

   VDD top 6.95 mV  slice 2.53 mV  sum 8.12 mV (1.16%), 10.15 mV (1.45%) at 1.25 times  limit 2.4% (3.0% at 1.25 times)  PASS
   VDD   worst clock cell u_slice4/clock_macro_15759 8.11 mV (1.16%), 10.14 mV (1.45%) at 1.25 times (top 5.59 + own 2.53 mV)  limit 2.0% (2.5% at 1.25 times)  PASS
   VSS top 6.62 mV  slice 2.59 mV  sum 8.08 mV (1.15%), 10.10 mV (1.44%) at 1.25 times  limit 2.4% (3.0% at 1.25 times)  PASS
   VSS   worst clock cell u_slice7/clock_macro_quarter_15764 8.08 mV (1.15%), 10.10 mV (1.44%) at 1.25 times (top 5.96 + own 2.13 mV)  limit 2.0% (2.5% at 1.25 times)  PASS
   IR-SUM PASS (38 s)

The maps are ``runs/pictures/top_ir_sum_VDD_signoff-7_signoff-8_125.png``
and ``..._VSS_...``, with each level's own drop in
``top_ir_{VDD,VSS}_signoff-8_125.png`` and
``slice_ir_{VDD,VSS}_signoff-7_125.png``.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-4 (route-9, slice of route-4)
     - signoff-8 (route-18, slice of route-15)
   * - setup at SS
     - +9.8 ps
     - -2.0 ps (output -12.2 ps)
   * - hold at FF
     - -26.9 ps, 427 endpoints
     - -66.3 ps, 267 endpoints
   * - clock-pin slew at TT
     - 124.8 ps, 35 pins
     - 95.2 ps, 9 pins
   * - top drop, VDD / VSS
     - 2.42% / 2.05%
     - 1.42% / 1.55%
   * - DRC markers
     - 14
     - 0
   * - power, virus run
     - 621.06 mW
     - 571.33 mW
