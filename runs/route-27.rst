route-27: route-26's top through the mended ECO stages
======================================================

``make top-final NUM_THREADS=8`` on route-26's build folder: the stages up
to the detailed route stand as route-26 left them (their content stamps did
not change), and the ECO stages after it ran again with the flow of this
run's commit. The hold ECO stage now gives registers over 55 ps of clock-pin
slew on the routed extraction a leaf buffer of their own, and the trunk
balance keeps the router's patches (signoff-14 found both misses on
route-26). The ECO route ran at 14 threads.

First attempt (flow of commit 5ebf41e)
--------------------------------------

The new leaf buffers took their clock from the leaf buffer's input, beside
it.

.. code-block:: text

   hold ECO          172 s   routed: worst slack setup SS 2.9 ps, hold FF 2.2 ps
                             9 leaf buffers on 5 leaf nets (ingress skid u_icg_part5: 3,
                             worst register 100.7 ps at SS and FF's larger)
                             after the leaf buffers: setup 2.9 ps, hold 1.2 ps (placement estimates)
                             after the repair: setup 2.9 ps, hold 5.1 ps; cells added 13, nets changed 27
   ECO route       about 57 min   97 violations after the first pass, 0 after the sixth
   trunk balance     143 s   routed: setup SS 2.8 ps, hold FF -8.8 ps (both corners in one session)
                             clock_west to RVT: hold -9.7 ps; undone
   final              99 s   GDS written

Sign-off's first checks on it (run signoff-15, stopped after seven minutes)
read 13 nets without parasitics: the nine new leaf nets and four nets of
the new hold buffers had no wires. The ECO route had marked each unrouted
net by taking a pin off and back on, which left the changed nets their old
guides and gave the new nets none, so the detailed router passed them by.
Its slack check read hold at FF -5.7 ps from ``in_tdata[106]`` into
``u_ingress.u_skid.skid_data[106]``: with three BUFx8 inputs beside its
leaf buffer, the gate copy ``u_icg_part5`` (an ICGx1) drove 12.2 fF at
69 ps of slew and reached its registers about 15 ps later. A one-corner
session at FF on the trunk stage's extraction read the worst hold at
+1.8 ps elsewhere; the two-corner session's -8.8 ps was at the same
register.

Second attempt
--------------

The new leaf buffers hang below the leaf buffer, so the gate copy's load
stays as it was, and the ECO route makes each unrouted net again under its
own name while the global router's incremental mode is open, which gives
it guides (a session on the first attempt's hold-ECO database gave all 13
new nets guides that way, and none by the pin marking).

.. code-block:: text

   hold ECO          164 s   routed: worst slack setup SS 2.9 ps, hold FF 2.2 ps
                             9 leaf buffers on the same 5 leaf nets
                             after the leaf buffers: setup 2.9 ps, hold 0.9 ps (placement estimates)
                             after the repair: setup 2.9 ps, hold 5.1 ps; cells added 12, nets changed 20
   ECO route       3,187 s   14.8 GB peak at 14 threads; 20 nets without wires, every one given guides;
                             violations by pass: 197 40 34 2 2 0
   trunk balance     183 s   routed: setup SS 2.8 ps, hold FF 3.8 ps
                             trunk at SS: columns 323.5, 319.1, 331.9, 331.7 ps (west minus east -10.5 ps)
                             clock_west to RVT: west minus east 2.7 ps, hold 3.9 ps; kept
                             clock_east_1 to RVT: west minus east -12.8 ps, hold 1.7 ps; undone
   final             112 s   GDS written; 68,959 patches in the DEF (3 on route-26)

Every signal and clock net of the final database has wires. The slacks
above are the flow's, on its own extraction with both corners in one
session; the sign-off of this top is run signoff-16.
The picture is `top_final_route-27.png <pictures/top_final_route-27.png>`__
(without the M8 and M9 straps).
