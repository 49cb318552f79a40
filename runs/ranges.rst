Recorded ranges per context
===========================

The slice was synthesized at three values of ``RANGES`` from the RTL of
commit 35c484e, with the flow's own synthesis script (``make slice-synth``,
SS libraries, 943 ps, ``SLICE_FILES`` pointing at a copy of ``rsu_slice.sv``
with the default changed). The counts are Yosys's cell totals, which include
the sixteen macros, the clock gates, buffers and ties.

.. list-table::
   :header-rows: 1

   * - ``RANGES``
     - cells
     - flip-flops
     - area (um2, macros included)
   * - 6
     - 46,666
     - 9,458
     - 17,300
   * - 8
     - 49,573
     - 9,806
     - 17,700
   * - 10
     - 52,157
     - 10,154
     - 18,000

Each pair of recorded ranges costs about 1,300 cells, so the range table is
not what sets the size. Every value lies far above the plan's estimate of
26,000 instances. Most of the difference is in the buffer: the per-macro
launch registers with their source multiplexers, the 1,024 lane read register
bits, the output stage and the completion queue (about 22,000 mapped cells
for ``rsu_buffer`` alone), and about 9,500 flip-flops in all. ``RANGES`` is
set to 6, the value nearest to the plan. Neither padding nor cutting the
function is used to move the count.
