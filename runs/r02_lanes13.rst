r02: 13 lanes
=============

The architecture sets ``LANES`` to the value in 4 to 15 that brings the placed
count nearest 85,000. At 12 lanes (r01) placement gave 81,680 cells, so this
run took 13 lanes through the same flow (``make place LANES=13``).

.. list-table::
   :header-rows: 1

   * - lanes
     - synthesized
     - placed
     - growth
     - die um
     - worst setup
   * - 12
     - 78,032
     - 81,680
     - 4.7%
     - 205.362 x 136.890
     - +9.1 ps
   * - 13
     - 81,354
     - 85,048
     - 4.5%
     - 208.170 x 138.780
     - +12.3 ps

One lane costs about 3,300 synthesized cells, nearly all of them in the correlator,
and 3,400 placed. So 14 lanes would place about 88,400 cells, and 13 is the
count nearest 85,000, 48 cells over it. The counts above are after placement
and before the clock tree and hold buffers, which come on top.

At 13 lanes SLVT is 10.6% of the placed cells, global routing found 7 gcell
edges over the adjusted capacity with free tracks on all of them, and the
floorplan check passed all 32 items. The worst paths are the same correlator
paths as at 12 lanes.

The RTL default is still 12, so the committed layout picture shows 12 lanes.
