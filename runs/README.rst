Runs
====

One row for each run that decided something. Stage is the last stage the run
reached; timing is at SS for setup (func mode, placement parasitics, ideal
clocks before the clock tree) and FF for hold. A record of each run with its
reports stands beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area
     - record
   * - ranges
     - 35c484e
     - slice
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 46,666 to 52,157 cells
     - :doc:`ranges`
