route-23: the slice rebuilt with BIST's two-cycle idle check
==========================================================

The slice was built from synthesis by ``make slice-final NUM_THREADS=8`` on
commit ce60699's RTL, whose BIST engine takes the slice as idle only after
two idle cycles in a row and holds the aging sweep from the second until
its drop. Flow and settings are those of route-15. The build folder was
empty, so every stage ran. Detailed route ran at 8 threads, the count on
make's command line, which overrides the slice's pin of 14 (route-25, the
same command, logs ``Using 8 thread(s)``), beside the testbench work of the
same commit at three threads or fewer.

.. code-block:: text

   synthesis         124 s
   global place      306 s
   tree stage        187 s   built tree register: 9480 pins, insertion 270.6 to 350.2 ps, spread 79.6 ps
                             repaired register: 9480 pins, insertion 269.8 to 347.3 ps, spread 77.5 ps
                             all chains: hops between roots 4470 -> 255, between leaves 5775 -> 985
                             hold endpoints at FF, scan_data: 50, worst -37.1 ps; data: 345, worst -17.8 ps
                             [INFO RSZ-0032] Inserted 1274 hold buffers.
   global route      885 s   [INFO RSZ-0034] Found 170 slew violations.
                             [INFO RSZ-0038] Inserted 319 buffers in 159 nets.
                             [INFO RSZ-0032] Inserted 27 hold buffers.
                             worst slack setup SS 10.1 ps, hold FF 12.0 ps
   detailed route  2,779 s   12.4 GB peak; violations by pass:
                             19641 3004 2050 112 31 12 9 9, then 3 for 26 passes, 0 after pass 36
   ECO               131 s   routed: worst slack setup SS -0.6 ps, hold FF -7.3 ps
                             threshold-voltage swaps: 1 for setup, 13 for hold, 0 for slew
                             after the ECO: worst slack setup SS -917.4 ps, hold FF 0.8 ps

The ECO's last setup figure is not the design's. The final database with
its SPEF read afresh in a session of its own, as the ECO reads its
extraction, gives +3.6 ps at SS (``compare_context[0]`` to
``u_range_table.held_covered_ahead[1]``, the same path the ECO's own setup
report lists at +3.6 ps), so the -917.4 ps is a state of the ECO's session
after its swaps, which was not traced further. Sign-off's figures are in
signoff-12.

Against route-15 the tree is alike (one register more, insertion 270.6 to
350.2 ps against 274.2 to 352.5 ps), so the top keeps its
``SLICE_INSERTION`` of 289 ps. Setup at global route is 1.2 ps lower and
after the ECO 7.1 ps lower (route-15: +10.7 ps), on the range table's
compare paths.
