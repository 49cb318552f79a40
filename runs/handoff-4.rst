handoff-4: hand-off views of route-21's top
===========================================

``make top-handoff NUM_THREADS=1`` ran in a checkout of commit e334b44,
whose build holds route-21's top (all stage stamps equal to the committed
flow, so nothing was rebuilt) beside route-15's slice. It took 826 s at one
thread, beside the sign-off runs of signoff-10, and peaked at 1.6 GB.

.. code-block:: text

   rsu_top func: setup at SS 2.66 ps hold at FF 2.47 ps
   rsu_top shift: setup at SS 283.33 ps hold at FF 9.13 ps Warning: There are 11986 unconstrained endpoints.

Each line is a bare ``sta`` session that reads the netlist, the SS and FF
Liberty, the SPEF and the written SDC, with no sign-off install and no
environment. The func read-back is within 0.05 ps of the flow's ECO
extraction on route-21 (+2.7 ps and +2.5 ps). The shift count of
unconstrained endpoints is the same as handoff-3's on route-20: the
registers behind clock gates whose test enable is held at 1, as the
integration notes explain. The slice's views beside these are those of
route-15 (handoff-2), on which route-21 was built.
