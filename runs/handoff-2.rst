handoff-2: hand-off views of the signed-off slice and of route-18's top
=======================================================================

``make slice-handoff NUM_THREADS=2`` ran on route-15's final database, the
slice of signoff-7, and ``make top-handoff NUM_THREADS=4`` on route-18's,
from a checkout of commit 5eafef9, whose top stamps match route-18's
stages, so neither level was rebuilt. Each file is listed with its corner
and mode in the integration notes.

.. code-block:: text

   rsu_slice func:  setup at SS 10.74 ps    hold at FF 2.01 ps
   rsu_slice shift: setup at SS 9067.74 ps  hold at FF 3.17 ps
   rsu_top func:    setup at SS -50.06 ps   hold at FF -66.34 ps
   rsu_top shift:   setup at SS 278.40 ps   hold at FF -66.34 ps (11,986 unconstrained endpoints)

Each line is a bare ``sta`` session that reads the netlist, the SS and FF
Liberty, the SPEF and the written SDC, with no sign-off install and no
environment. The slice's read-back agrees with sign-off on setup
(+10.7 ps) and reads 1.84 ps more hold than sign-off's +0.17 ps on an input
port's path; the cause was not traced. The top's read-back shows the
misses of signoff-8 and a setup miss of -50.06 ps against sign-off's
-12.2 ps, also not traced. The top's views are those of a top that is not
signed off.
