handoff-3: hand-off views of route-20's top
===========================================

``make top-handoff HANDOFF_TOP=<route-20's build>/6_final NUM_THREADS=1``
ran on route-20's final database from a checkout of commit d6e7aa4, so
the top was taken as it is and not rebuilt. The slice's views beside it
are those of route-15 from handoff-2, on which route-20 was built.

.. code-block:: text

   rsu_top func:  setup at SS 3.04 ps    hold at FF 2.71 ps
   rsu_top shift: setup at SS 290.09 ps  hold at FF 9.97 ps (11,986 unconstrained endpoints)

Each line is a bare ``sta`` session that reads the netlist, the SS and FF
Liberty, the SPEF and the written SDC, with no sign-off install and no
environment. The func read-back equals signoff-9's figures (+3.0 ps and
+2.7 ps), where handoff-2's read-back of route-18 was 38 ps off sign-off's
setup. The shift count of unconstrained endpoints is that of the
registers behind clock gates whose test enable is held at 1, as the
integration notes explain. The figures in the integration notes still
come from route-18 and were not brought to route-20.
