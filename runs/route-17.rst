route-17: the top on the signed-off slice's views, to global route
==================================================================

The top was built from synthesis (commit 5ca7978's flow) on the views of
route-15's routed slice, the slice of signoff-7:

.. code-block:: text

   make top-global-route TOP_SLICE_ODB=<route-15's 6_final.odb> \
     TOP_SLICE_GDS=<route-15's 6_final.gds> SLICE_INSERTION=268 NUM_THREADS=8

``SLICE_INSERTION=268`` gives the top's tree the slice's mean clock arrival
at SS from sign-off (268.2 ps, run signoff-7) in place of the view's
longest clock-tree path, which reads 316.5 ps for this slice. The
longest path had stood for route-13's mean register arrival within 4 ps
(run route-16), but not for route-15's, so the flow's own estimator is not
settled; the figure is given on the command line, which the tree stage's
stamp records.

.. code-block:: text

   slice insertion delay at SS 268.0 ps
   slice pins at SS 311.0 to 316.1 ps; register target 581.1 ps
   latency after repair to the slice pins at SS: 309.1 to 313.4 ps, mean 310.6 ps
   latency after repair to the core_clk registers at SS: 546.0 to 600.6 ps, mean 568.3 ps
   tree stage:    [INFO RSZ-0032] Inserted 6257 hold buffers.
                  worst slack setup SS -17.8 ps, hold FF 10.2 ps
   global route:  worst slack setup SS 7.3 ps, hold FF -17.3 ps
   route_hold:    [INFO RSZ-0046] Found 663 endpoints with hold violations.
                  [INFO RSZ-0032] Inserted 731 hold buffers.
                  worst slack setup SS 8.1 ps, hold FF 11.4 ps

The trunk reaches the slice pins inside its 330 ps budget. The top's
registers sit at 546 to 601 ps from the port, against the 595 ps limit
from the port and the slices' registers at about 311 + 268 = 579 ps on
average. The latest register of a slice lies later still: 311 ps to its
pin and a longest clock-tree path of 316.5 ps in the view, so the flat
insertion limit is missed inside the slices whatever the top does.

The run ends at global route; detailed route, ECO, final stage and
sign-off are left for a run with the machine to itself (route-16's first
pass took 78 minutes at 12 threads).
