Power grid of the top
=====================

The top's TopMetal1 straps stopped at the partitions, and check_power_grid
failed: each partition's supply pins formed a part of VDD and VSS of their
own.

.. code-block:: text

   [WARNING PSM-9098] Cut off from the main part of net VDD: 4 part(s) with
   0 cell and 4 block pins.
   [ERROR PSM-0069] Check connectivity failed on VDD.

The top has no layer above TopMetal1 (TopMetal2 is the chip's), so it can
reach a partition only at the ends of the partition's own TopMetal1 straps.
We now run the straps of both levels at one pitch that divides the
partition step (1,180.32 um and a 40 um channel, 16 x 76.27 um), extend the
partition's straps to its edges, and set the top's offset from the first
copy's VSS pin. The top's straps then lie on the partitions' straps. The
grid keeps a spacing from the partitions' obstruction, so the flow carries
each top strap over the last 3.3 um to the partition's south edge.

.. list-table::
   :header-rows: 1

   * - Run
     - Strap pitch
     - Straps joined
     - check_power_grid
   * - before
     - 50 um
     - 0
     - 4 parts cut off on each net
   * - after
     - 76.27 um
     - 124
     - all shapes connected

The joints abut the partitions' obstruction on TopMetal1, which the abstract
draws over the whole partition. Whether the router and the sign-off short
check accept that is not yet seen, since nothing is routed.
