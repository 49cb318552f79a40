sram-1: why each SRAM reads 2.99 mW in the virus run
====================================================

The SRAM power script fails on run signoff-1: every macro of the slice
draws 2.992 to 2.994 mW in sign-off's power table of the virus run,
against at least 3.0 mW. This record reads that table and the virus
activity; nothing was changed.

Sign-off's power table, ``u_buffer.u_sram_r0_l0.u_macro``: internal
2.8615 mW, switching 0.0029 mW, leakage 0.1289 mW (the Liberty's
``cell_leakage_power`` of 128.9 uW), total 2.9933 mW. The same internal
figure stands in all sixteen.

``runs/sram-1/pin_power.tcl`` (sta, one macro, kit Liberty, 943 ps clock):

.. code-block:: text

   clock only:                              internal 2.852598 mW, total 2.981498 mW
   every input at 0.93 toggles a cycle:     internal 2.878240 mW, total 3.007140 mW

So the clock pin's 1.345 pJ an edge gives 2.853 mW, and the Liberty's
0.013 pJ tables on the 74 other input pins add only 0.026 mW at 0.93
toggles a cycle each (about 0.35 uW a pin). The virus run's macro pins
(sign-off's activity file of signoff-1, per second at 1.06 GHz): clk
2.12e9, wd_in 9.85e8 (0.93 a cycle), addr_in[0] 5.43e8 down to
addr_in[7] 5.58e6 (a binary count that steps every second cycle),
ce_in 1.84e7, rd_out 6.3e7 to 9.4e7 (0.06 to 0.09 a cycle). The pins add
0.009 mW over the clock alone.

Reading: the figure can reach 3.0 mW only through pin toggles, and the
margin is small (3.007 mW with every input at 0.93 a cycle). The virus
inverts the write data every cycle, but its address steps every second
cycle and its reads return data that rarely changes from one read to the
next. A virus whose addresses and read data also change every cycle
would raise the figure; that is a change of the BIST's march in the RTL,
not made here, since it rebuilds the slice from synthesis.
