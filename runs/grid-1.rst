grid-1: the slice's static drop against its strap pitches
========================================================

Run signoff-1 failed ``ir`` on the slice: 1.478% on VDD and 1.209% on VSS
at virus power, against the slice's share of 0.6%. This experiment looks
for the cause and measures candidate grids on the routed slice itself
(commit bcf8064), with the power of each instance in that run.

Method (``runs/grid-1/``): ``watts.py`` reads the instance powers out of
sign-off's ir script of run signoff-1 (76.88 mW over 60,902 instances).
``probe.tcl`` removes the signal wires of the routed slice, and for a
variant also its grid, builds the variant's grid (the slice grid's
definition with the core M5 and M6 straps at the given pitch and width),
sets the kit's layer resistances that sign-off uses, gives each instance
its power and solves the drop with OpenROAD's ``analyze_power_grid``,
fed over the net's M7 pins. ``run.sh`` runs every variant on both nets:

.. code-block:: text

   runs/grid-1/run.sh build/rsu_slice/6_final.odb build/signoff/rsu_slice/ir OUT

The slice's own grid gives sign-off's figures exactly, so the solve
stands for sign-off's own on this layout.

Where the drop is: binned at 10 um, the drop is 0.1 to 0.3% under the
logic south of the macros, and 0.5 to 1.5% in the four 12 um channels
between the macro columns, worst at (160.3, 147.2), in the channel between
lane 3's two macro columns, where CTS's delay buffers of the macro tree
stand. Each channel carries one or two core M5 straps a net at 5.4 um, so
each rail row of a channel is fed through one M2-to-M5 via stack (three
cuts of 11.8 to 17.2 ohm) a net; the macro grid's denser straps end at
the macros' halo.

.. list-table:: worst drop at virus power, % of 0.7 V (core M5 / M6 strap pitch and M6 width, um)
   :header-rows: 1

   * - core M5 pitch
     - core M6 pitch
     - M6 width
     - VDD
     - VSS
   * - 5.4 (the slice's grid)
     - 5.4
     - 0.288
     - 1.48
     - 1.21
   * - 2.7
     - 5.4
     - 0.288
     - 0.65
     - 0.61
   * - 2.16
     - 5.4
     - 0.288
     - 0.66
     - 0.65
   * - 2.7
     - 2.7
     - 0.288
     - 0.56
     - 0.46
   * - 1.8
     - 5.4
     - 0.288
     - 0.54
     - 0.57
   * - 1.8
     - 2.7
     - 0.288
     - 0.35
     - 0.42
   * - 1.8
     - 2.7
     - 0.16
     - 0.48
     - 0.51

The M5 pitch, which sets the number of via stacks a rail gets in a
channel, counts most; M6 less. A macro grid widened over the channels
(halo 6 um at the sides, with M2-to-M5 connections) stopped pdngen with
PDN-0179 (channels it could not repair), so the denser straps run over
the whole core.

Not measured here: the routing cost of the denser straps (by strap width
and spacing over pitch, the share of M5 under straps rises from about 7%
to about 22%, and of M6 from about 13% to about 16% with the narrower
strap), and the drop of a slice placed and routed again with
them, whose hold buffers and delay buffers land elsewhere. The figures are
on the routed slice's placement only.

Maps of the slice's own drop at virus power, drawn by ``runs/grid-1/maps.py``
(the IR-sum script's map drawing, 1 um pixels, magenta over the slice's
0.6% share, macros outlined), as built from run signoff-1's voltage files
and with M5 at 1.8 um, M6 at 2.7 um and 0.16 um from this experiment:
``runs/pictures/slice_ir_VDD_signoff-1.png``, ``slice_ir_VSS_signoff-1.png``,
``slice_ir_VDD_grid-1.png`` and ``slice_ir_VSS_grid-1.png``.
