route-24: the top of main's RTL on route-23's slice, stopped in detailed route
==============================================================================

``make top-final NUM_THREADS=8`` on commit f1c16f4's RTL (the register
port's reset mends), on the views of route-23's slice, with the flow of
route-22 and ``SLICE_INSERTION`` 289 ps. The build folder held only
route-23's slice, so every top stage ran. Detailed route ran at 8
threads, the count on make's command line, which overrode the pin of 12
then in the flow, beside continuous integration at three cores (ci-7).

.. code-block:: text

   tree stage      1,280 s   slice clock pins after repair 342.4 to 356.5 ps
                             registers 612.6 to 656.6 ps (target 639.0 ps)
   global route              worst slack setup SS +10.5 ps, hold FF -5.6 ps
                             before the hold rounds, +12.2 ps after two
   detailed route            started 00:29; violations by iteration:
                             27275, 3496, 2638, then iteration 4 at 1675
                             when the machine stopped (02:45), 40% through

The run ended with its machine, in detailed route's fourth iteration, and
its build folder went with it; the figures above were read from its logs
while it ran, and no later stage ran. The placement picture is
`top_place_route-24.png <pictures/top_place_route-24.png>`__.

The slice's sign-off (signoff-12) gives a mean insertion of 273.0 ps,
about 5 ps above the 268 ps that the top's ``SLICE_INSERTION`` of 289 ps
allows for, so the top's registers are aimed about 5 ps early against the
slice's registers. It was left as it is: the top's hold and setup at
global route both kept margin.
