place-2: top placed on the slice's views
========================================

The top was placed with ``make top-timing top-image`` at commit adabc65, on
views written from the placed slice of place-1, one corner per session. The
die is 800.172 um by 425.520 um: two rows of four slices with 11.988 um
channels and a 30.24 um spine, the south row mirrored.

The first placement of the top, at commit 24f1ddc, missed setup by 133 ps:

.. code-block:: text

   Startpoint: core_sync_rst_n$_DFF_PN0_
   Endpoint: out_tvalid (output port clocked by core_clk)
   slack -133.0 (VIOLATED), TNS -221.9 ps; in_tready -88.9 ps

``in_tready`` and ``out_tvalid`` had been gated with the core reset
synchronizer's output, so that they fall with ``core_rst_n``. The synchronizer
sits at the north centre, about 400 um from each stream edge, and the gate made
both ports combinational. The fix keeps them register outputs: the ingress and
egress skid buffers take the synchronizer's output as their reset, a cycle
ahead of the rest of the spine, so both ports are low from the first edge of a
reset. The specification's reset table says so.

.. code-block:: text

   mode func
   worst slack setup SS 45.1 ps
   worst slack hold FF 7.1 ps
   cells 31125, cell area 4659.3 um2
   SLVT 657 of 31125 cells (2.1%)
   hold repair at the first placement: 0 cells
   mode shift
   worst slack setup SS 226.9 ps

.. list-table::
   :header-rows: 1

   * - figure
     - 24f1ddc
     - adabc65
   * - setup WNS at SS, func (ps)
     - -133.0
     - +45.1
   * - setup TNS (ps)
     - -221.9
     - 0
   * - hold WNS at FF (ps)
     - +7.0
     - +7.1

The worst func path is now ``scan_in[3]`` to slice 3. The 89.3% utilization
that the report prints counts the slices as macros and means nothing for the
top. Not run: clock tree, routing, IR drop; the slice views carry no clock
insertion delay yet.
