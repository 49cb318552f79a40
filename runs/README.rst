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
     - `ranges <ranges.rst>`__
   * - function-1
     - fd65cfb
     - slice
     - bench and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `function-1 <function-1.rst>`__
   * - function-2
     - 8ad5fb5
     - top
     - bench and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `function-1 <function-1.rst>`__
   * - place-1
     - adabc65
     - slice
     - detailed placement
     - +25.3
     - 0
     - -12.6 (1,320 hold cells)
     - n/a
     - n/a
     - 6,958 um2 cells, 35,166 um2 core
     - `place-1 <place-1.rst>`__
   * - place-2 (first)
     - 24f1ddc
     - top
     - detailed placement
     - -133.0
     - -221.9
     - +7.0
     - n/a
     - n/a
     - 4,642 um2 cells
     - `place-2 <place-2.rst>`__
   * - place-2
     - adabc65
     - top
     - detailed placement
     - +45.1
     - 0
     - +7.1 (0 hold cells)
     - n/a
     - n/a
     - 4,659 um2 cells, die 800 x 426 um
     - `place-2 <place-2.rst>`__
   * - function-3
     - 255f373
     - slice
     - mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `function-1 <function-1.rst>`__
   * - function-4
     - 75738c7
     - top
     - mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `function-1 <function-1.rst>`__
   * - function-5
     - 75738c7
     - top
     - bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `function-1 <function-1.rst>`__
   * - function-6
     - 48c5066
     - slice
     - bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `function-1 <function-1.rst>`__
