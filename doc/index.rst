================
ZGEMM tile
================

The ZGEMM tile is an ASAP7 block that computes complex double-precision dot
products for matrix multiplication by integer emulation, at 1.067 GHz, with
four engine partitions and one combiner partition under a top level.

These documents describe it:

* ZGEMM tile specification, the plan with its function, schedule, floorplan,
  clocking, budgets and derived sizes
* ZGEMM tile interface, every port and register and the outcome wherever
  requests meet
* Design review, the faults found in the plan and what covers them
* ZGEMM tile integration notes, for placing the tile in the chip

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   integration
   accumulate_loop
