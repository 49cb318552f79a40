cts-3: sink clusters for the slice's tree
=========================================

Run signoff-1 failed ``electrical`` on the slice at the clock pins of lane
3's write-queue clock gates (0.344 ns of slew at SS against Liberty's 0.32)
and ``clocks`` at the BIST's gated registers (102.9 ps at TT against 60).
A session on the routed slice (its SPEF, TT) showed the worst clock pins
on ``clknet_3_7_0_u_bist.gated_clk``: ten registers spread over the slice
on one BUFx12f leaf.

The tree stage of the slice was run twice on the placement of run route-4
(``build/rsu_slice/3_2_detail_place.odb`` of commit bcf8064), three
threads each, with ``runs/cts-3/measure.tcl`` sourced at its end: once as
committed (A) and once with ``-sink_clustering_enable
-sink_clustering_size 16 -sink_clustering_max_diameter 30 -balance_levels``
added to ``clock_tree_synthesis`` (B).

.. code-block:: text

   A  clock pins 9571, over 90 ps at SS: 17, over 60 ps: 45
        240.7 u_buffer.g_lane[3].u_lane.u_write_queue.g_launch[2].u_launch_gate.u_icg/CLK
        237.7 ...g_launch[3]...   236.9 ...g_launch[1]...   224.1 ...g_launch[0]...
      setup skew 248.1 ps; 10,907 hold buffers; setup +9.1 ps, hold -0.7 ps
   B  clock pins 9571, over 90 ps at SS: 10, over 60 ps: 41
        105.2 u_bist.mismatch[13]$_DFF_P_/CLK (and [8], [9], [12])
        104.3 u_buffer.u_sram_r0_l2.u_macro/clk
      setup skew 275.9 ps; 10,476 hold buffers; setup +10.1 ps, hold -5.4 ps

With the bound, the clock gates of lane 3 no longer sit at the end of a
long leaf, and the worst clock pin falls from 241 to 105 ps at SS on
placement estimates. The BIST's gated registers keep about 105 ps: the
bound does not split them. The setup skew (placement estimate, which
counts the macros' pins) rose by 28 ps. B is what the slice's tree stage
now runs (``flow/common/cts.tcl``). The figures rest on placement
estimates; sign-off's slews are on extracted wires at TT and SS.
