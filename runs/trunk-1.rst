trunk-1: the top's trunk nets leave M6 and M7 in the incremental route
=======================================================================

signoff-10 found the west half of route-21's trunk (``clock_west_net``) and
its spine net laid about 100 um each on M4 and M5, although the settings
give clock nets M6 and M7 through ``set_routing_layers -clock``. Route-20
had the west net on M6 and part of the east net on M4.

The top's global-route stage was run again on route-21's tree
(``4_1_cts.odb``) at 12 threads, with the trunk's guides printed after each
global route (``trunk-1/probe.patch``). It repeats route-21's stage
exactly: setup +10.3 ps at SS and hold -3.1 ps at FF before the hold
rounds.

.. code-block:: text

   PROBE after1 clock_west_net M1 1.7 M2 1.7 M3 1.7 M4 1.7 M5 1.7 M6 206.9 M7 27.4
   PROBE incremental2 clock_spine_net M1 2.3 M2 2.3 M3 8.6 M4 100.9 M5 2.3 M6 110.0 M7 111.7
   PROBE incremental2 clock_west_net M1 1.7 M2 1.7 M3 1.7 M4 107.7 M5 35.3 M6 100.3

The first global route keeps the trunk on M6 and M7. The incremental route
after ``repair_design`` and ``detailed_placement`` reroutes the spine and
west nets, and puts half of each on M4 and M5, outside the clock layer
range. Which cell move made these nets dirty was not looked up; with the
trunk's cells held in place (below) neither net is rerouted.

Fix
---

The stage now sets every trunk buffer, and every cell on a trunk net, to
FIRM before the repair, so that the detailed placer leaves them and their
nets stay as first routed. On the same tree (``trunk-1/probe_firm.patch``
and the committed stage, ``trunk-1/committed.txt``):

.. list-table::
   :header-rows: 1

   * - figure, route-21's tree at global route
     - before
     - after
   * - ``clock_west_net`` on M4 and M5
     - 143.0 um
     - 3.4 um (pin access)
   * - ``clock_spine_net`` on M4 and M5
     - 103.2 um
     - 4.6 um (pin access)
   * - setup at SS before the hold rounds
     - +10.3 ps
     - +14.0 ps
   * - hold at FF before the hold rounds
     - -3.1 ps
     - +0.6 ps

The change holds 20 cells. The slice pins read 338.9 to 349.8 ps at SS on
the new global route's estimate, the west columns' pins 2 to 11 ps later
than the east columns'. Route-21's extraction read about 345 to 362 ps, on
other parasitics, and the new route has not been extracted.

Not run
-------

The top has not been routed with this stage, so its effect on the flat
insertion and skew is not measured. The second cause that signoff-10
found, the register tap stage of column 1 legalized 44 um from its column
buffer, is placed by the tree stage and is not changed here. The change
alters the top's global-route stage, so ``make`` rebuilds the top from
that stage on and no longer builds release 1.0's top (route-21); the
release stays at commit e334b44.
