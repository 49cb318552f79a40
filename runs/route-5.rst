route-5: the top on early slice views, to global route twice
=============================================================

The top was placed again on views written from the slice at global route
(the early views of the top's flow, commit 91c0993), so that it did not wait
for the slice's detailed route. The slice's abstract from that database is
the same file as before (the same checksum), so the floorplan, pins, grid
and scan stages stood and the run started at global placement, with six
threads beside the slice's detailed route.

First attempt (commit 91c0993):

.. code-block:: text

   slice insertion delay at SS 381.4 ps
   latency after repair to the slice pins at SS: 324.0 to 327.7 ps, mean 325.6 ps
   latency after repair to the core_clk registers at SS: 677.0 to 729.3 ps, mean 703.1 ps, target 710.0 ps
   [INFO RSZ-0032] Inserted 7950 hold buffers.
   worst slack setup SS -47.5 ps                       (clock tree)
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 22%
   [INFO RSZ-0046] Found 1598 endpoints with hold violations.   (global route)

The worst setup paths ran from the north scan ports ``scan_in[0..7]`` to
the slices' ``scan_in[0]`` pins, about 200 um down the channels, with one
buffer at the port: 726 ps of slew and 241 ps of wire at the slice pin
(``u_slice6``, -59.9 ps in the previous top run and -101.6 ps in this one).
The slice pins carry no slew limit in the slice's view, so repair did not
split the nets. Global route ended with one overflowed cell at the spine
centre; hold repair on global-route parasitics then ran for over 95 minutes
on one thread without a line of progress. A stack sample showed it in the
global router's maze route under ``updateDirtyRoutes``, called for each hold
buffer. The run was stopped.

Second attempt (the top's tree script now buffers nets longer than 120 um,
and the top routes at a layer adjustment of 0.20):

.. code-block:: text

   [INFO RSZ-0037] Found 526 long wires.
   [INFO RSZ-0038] Inserted 717 buffers in 526 nets.
   worst slack setup SS -9.5 ps                        (clock tree)
   [INFO RSZ-0046] Found 2009 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 76 hold buffers.           (global route)
   worst slack setup SS -68.0 ps
   tns setup SS -129.5 ps
   worst slack hold FF 10.1 ps
   5108.27 s elapsed, 3767840 KB peak

No overflow was reported. The hold repair on global-route parasitics again
took most of the 85 minutes, for 76 buffers. Setup is again lost on the
scan-port nets (``scan_in[5]`` to ``u_slice5``, 219 ps of wire and 662 ps
of slew at the pin): the routed nets are longer than their placed length,
and a buffer placed at 120 um does not reach the slice pin. The fix that
the figures point to is in the floorplan: the scan ports stand at the
north edge, 200 um from the slice pins on the spine, where they could
stand at the spine's ends. The clock trunk stays at 326 ps to the slice
pins (share 245 ps).

The top's detailed route was not started: at about an hour a pass it could
not end within the session. ``5_1_global_route.odb`` of this attempt is in
the build cache.
