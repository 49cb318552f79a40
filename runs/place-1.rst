place-1: slice placed at full size
==================================

The slice was taken from RTL to detailed placement with ``make slice-place
slice-check slice-image`` at commit adabc65, four threads, on the designed
floorplan: core 185.004 um by 190.080 um, sixteen macros in four lane columns
flush with the north edge, four scan chains stitched by placement. Timing is
at SS for setup and FF for hold, with placement parasitics, ideal clocks, 5%
OCV and the 30 ps and 8 ps uncertainties.

.. code-block:: text

   mode func
   worst slack setup SS 25.3 ps
   worst slack hold FF -12.6 ps
   tns hold FF -4467.5 ps
   cells 45005 (of which 0 tie-low), cell area 6958.1 um2
   SLVT 2737 of 45005 cells (6.1%)
   utilization 52.1% (cells, taps and macros over 35165.6 um2 of core)
   hold repair at the first placement: 1320 cells
   check_floorplan: all checks passed

The worst setup path starts at the flush context register of the slow path
(fanout 14, then a buffer tree to about 140 loads) and ends at the flush
candidate start register, 133 ps of clock-to-output at 184 ps slew and 470 ps
of buffering before six gates of logic. The second group ends at the
``dr_tdata`` output registers, through the drain's read-select fan-out.

Hold misses are all at macro inputs: a launch register in the lane channel
reaches ``wd_in`` in 45.4 ps at FF against the macro's 50 ps hold plus 8 ps of
uncertainty. This is the case of review finding R11. Repair in the report
session needs 1,320 buffers, against the estimate of several thousand for
registers at the pin edge; the launch registers up the channel give only part
of the hold.

.. list-table::
   :header-rows: 1

   * - figure
     - stand-in RTL (flow bring-up)
     - place-1
   * - setup WNS at SS, func (ps)
     - +73.3
     - +25.3
   * - hold WNS at FF before repair (ps)
     - -16.2
     - -12.6
   * - hold cells at the first placement
     - 2,813
     - 1,320
   * - cells after placement
     - 43,685
     - 45,005
   * - utilization
     - 53.1%
     - 52.1%

Not run: clock tree, routing, extraction, IR drop. The hold count comes from
repair in the report session only; the saved database has no hold buffers.
The plan's example core is 184 um by 154 um; this one is 190 um tall because
the placed cell area is 6,958 um2 against the plan's estimate of 4,100 um2.
