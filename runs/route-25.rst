route-25: the slice of main's RTL rebuilt on a new machine
==========================================================

``make slice-final NUM_THREADS=8`` on commit 22c5bbe, whose slice RTL, flow
and constraints are those of route-23 (commit ce60699). The machine was new
and its build folder empty, so every stage ran. Detailed route ran at 8
threads (``Using 8 thread(s)``): the count on make's command line overrides
the slice's pin of 14, as it did for route-23. It ran beside continuous
integration at four cores (ci-8) for its first 40 minutes.

.. code-block:: text

   synthesis         140 s   44,681 cells in the flow's report (sign-off counts 44,665,
                             as for route-23); a second synthesis gave the same netlist
   global place      484 s
   tree stage        285 s   built tree register: 9480 pins, insertion 270.6 to 350.2 ps, spread 79.6 ps
                             repaired register: 9480 pins, insertion 269.8 to 347.3 ps, spread 77.5 ps
                             hold endpoints at FF, scan_data: 50, worst -37.1 ps; data: 345, worst -17.8 ps
                             [INFO RSZ-0032] Inserted 1274 hold buffers.
   global route      936 s   [INFO RSZ-0034] Found 173 slew violations.
                             [INFO RSZ-0038] Inserted 321 buffers in 161 nets.
                             [INFO RSZ-0032] Inserted 41 hold buffers.
                             worst slack setup SS 11.3 ps, hold FF 12.0 ps
   detailed route  4,474 s   15.0 GB peak; violations by pass:
                             13850 2503 1709 83 32 32 7 7, then 6 to 9 for 26 passes,
                             15 3 3 3 3, 0 after pass 41
   ECO               177 s   routed: worst slack setup SS -2.8 ps, hold FF -0.2 ps
                             threshold-voltage swaps: 3, 1 for hold, 0 for slew
                             after the ECO: worst slack setup SS 4.8 ps, hold FF 2.8 ps

The tree stage gives route-23's figures to the picosecond; the runs part at
global route (three more slew repairs, 14 more hold buffers), so this is a
layout of its own, and it is signed off on its own (signoff-13). The
picture is `slice_final_route-25.png <pictures/slice_final_route-25.png>`__.
