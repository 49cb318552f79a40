rtl-1: which chain stitching the sign-off rtl check accepts
===========================================================

signoff-6 failed its ``rtl`` check on route-13's slice: 119 registers of
the RTL found no partner in the final netlist, though registers of the
same names were there, and 3,187 registers and 120 macro inputs then
differed. The same run's ``equiv`` proved the final netlist equal to the
synthesized one, and a variant with every chain stitched again by location
passed ``rtl`` (run route-13's record). This experiment narrows the cause.

Each variant is written from route-13's ``6_final.odb`` by the scripts in
``rtl-1/`` (``run.sh`` lists the steps) and judged by ``signoff run
VARIANT.toml --only rtl`` (signoff 1.6d, about 240 s each):

.. list-table::
   :header-rows: 1

   * - variant
     - chains in leaf order
     - rtl
   * - loc: every chain by location
     - none
     - PASS (5 of 30,050 points on random cycles)
   * - c0, c2, c3
     - that chain alone
     - PASS
   * - c1
     - chain 1 alone
     - FAIL: slot_valid of lanes 1 to 3 differ; ``_77228_``, ``_77229_`` only in the netlist
   * - c1, the five registers ``fragment_mode[1..3]``, ``_77228_``, ``_77229_`` 200 places apart
     - chain 1
     - PASS
   * - loc, the same five in a row in c1's sequence
     - none
     - PASS
   * - c1, ``_77228_`` and ``_77229_`` moved apart
     - chain 1
     - FAIL
   * - c1, ``fragment_mode[1..3]`` moved apart
     - chain 1
     - FAIL
   * - c1, ``s4_kind[0]`` (ahead of them) moved
     - chain 1
     - FAIL
   * - c1, ``s2_context[0]`` (after them) moved
     - chain 1
     - FAIL

Synthesis found one state machine in the slice,
``u_fragment_pipe.fragment_mode`` (two bits in the RTL), and recoded it
one-hot in four states (route-12's synthesis log: "mapping auto encoding to
one-hot"). The netlist holds ``fragment_mode[1]`` to ``[3]`` and two
registers without a name from the RTL, ``_77228_`` and ``_77229_``, on the
same leaf. All five belong to the machine: synthesized without recoding
(route-15), the slice holds 9,479 flip-flops against 9,482, with the two
``fragment_mode`` registers of the RTL in place of the five. The check has to match such registers by
function, and whether it finds them here depends on which registers'
outputs reach their scan inputs, although ``scan_en`` is held at 0 and the
scan inputs are then not read. No rule of the order was found that
decides it: only moving all five apart passed.

Cause taken and fix: the state machine is no longer recoded. Synthesis runs
with ``-nofsm`` (commit b346d3b), so ``fragment_mode`` keeps its two RTL
registers and names, and the check matches every register by name. The
chains keep the tree stage's clock root and leaf order. Run route-15
rebuilds the slice with it.

Weakness noted: with a recoded state machine, the check's verdict on a
netlist whose function is unchanged (proved by ``equiv``) depends on the
scan chain's order. This is written down here and not worked round in the
chain order.
