Moorland-RSU
============

Moorland-RSU is the ESP fragment reassembly and staging array of a 200G
security NIC, built in ASAP7 at 1.06 GHz as eight slices around a dispatch and
drain spine.

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   virus
   hot_spots
   design_review
   release
