Release 1.0
===========

Release 1.0 of Moorland-RSU is the slice ``rsu_slice`` of run route-15 and
the top ``rsu_top`` of run route-21, built on that slice's views, with the
RTL, constraints, flow and sign-off configurations of commit e334b44. The
flow of that commit is route-21's (commit 30e7f78), and ``make signoff``
and ``make handoff`` in a clean checkout of it rebuild both levels. That
rebuild has not been run for this release. An earlier rebuild of route-20
by make repeated its tree stage exactly but not its global route (trial R
of route-21), so a rebuilt layout can differ from the released one in
detail and must pass sign-off again.

Each level is signed off on its own. The design is not signed off as a
whole, because the project's flat timing and clock scripts, which read both
levels together, miss their targets.

Contents
--------

.. list-table::
   :header-rows: 1

   * - item
     - where
   * - RTL of both levels, SRAM model and reference model
     - ``rtl/``, ``model/``
   * - constraints for the func and shift modes
     - ``constraints/``
   * - the flow, one script per stage
     - ``flow/``
   * - sign-off configurations and the specification's limits
     - ``signoff/``
   * - hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF,
       one SDC per mode) of both levels
     - built by ``make handoff`` under ``build/handoff/``, listed in the
       integration notes
   * - power-virus activity and IR maps
     - built by ``make virus-activity`` and ``make ir-sum``; the maps of
       signoff-10 are under ``runs/pictures/``

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - run
     - commit
     - verdict
   * - slice, route-15
     - signoff-10 (``make signoff``), release-1 (``--release``)
     - e334b44
     - SIGNOFF PASS, 28 checks; with the release bars 29 checks, the
       record compared
   * - top, route-21
     - signoff-10 (``make signoff``), release-1 (``--release``)
     - e334b44
     - SIGNOFF PASS, 29 checks; with the release bars 30 checks, the
       record compared

The slice's setup and hold at sign-off are +10.7 ps at SS and +0.17 ps at
FF, the top's +2.7 ps and +2.5 ps. The top's static drop is 1.42% on VDD
and 1.55% on VSS (limit 1.8%), the slice's 0.36% and 0.37% (limit 0.6%),
and their sum 1.45% and 1.44% at 1.25 times virus power (limit 3%), with
the worst clock cell at 1.45% (limit 2.5%). The die draws 572.75 mW at
virus activity. Power and drop rest on the abstract SRAM model and are
estimates.

The project's scripts in signoff-10 pass for scan shift, reset to known
values, the summed drop, SLVT share (slice 7.1%, top 4.6%), slice
utilization (53.12%) and SRAM power (3.002 to 3.004 mW a macro).

Open
----

Each row below stands in ``signoff/pending`` with its attempts.

.. list-table::
   :header-rows: 1

   * - item
     - limit
     - best
     - release 1.0 (signoff-10)
   * - flat insertion from the port ``core_clk`` at SS
     - 595 ps
     - 691.0 ps (scripts-3, top of route-20)
     - 707.6 ps
   * - flat skew in a slice at SS
     - 80 ps
     - 84.8 ps
     - 84.8 ps
   * - flat skew chip-wide at SS and FF
     - 100 ps
     - 125.8 and 130.5 ps (scripts-3)
     - 142.3 and 144.1 ps
   * - flat setup at SS and hold at FF
     - not negative
     - -26.2 and +1.8 ps (scripts-3)
     - -37.7 and -0.7 ps

Route-21's top is released rather than route-20's, although its flat
figures are worse, because the committed flow builds route-21 and the
release must rebuild from a clean checkout. Its column-1 slice pins are
reached about 16 ps later than route-20's, which is where its flat
insertion and skew lose.

Other open points:

- The column-1 drain gate copies of the top hold setup by +2.7 ps at SS,
  the top's thinnest margin, and read -7.0 ps flat (design review F1).
- The slice's worst data-pin slew is 0.3136 ns at FF, under the Liberty
  limit of 0.32 ns but over the 0.29 ns that the scan-enable tree was
  meant to reach.
- Sign-off's DRC runs the kit's deck on a drawn sample of windows (76 of
  380 on the slice, 697 of 3,483 on the top), and its LVS traces metal and
  vias to the cells' pins, since the kit has no LVS deck. Equivalence and
  the RTL comparison hold ``scan_en`` at 0.
- The flow was not rerun from an empty build folder for this release.
  signoff-10 took both layouts as built, because every stage stamp
  matched the committed flow.
