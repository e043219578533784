r01: first synthesis and placement at 12 lanes
==============================================

This is the first full synthesis of the integrated RTL at the planned 12 lanes,
taken through floorplan, power grid and placement with ``make place check``. It
set the size of the floorplan and gave the first look at the lane paths. Slack
is at SS with scan flip-flops, clock gates, 5% OCV and 25 ps uncertainty, with
ideal clocks.

Synthesis
---------

Synthesis gave 78,032 cells, nine of them macros, with 16,998 registers and
17,847 um2 of area including the macros. SLVT is 11.5% of the cells (LVT 18.0%,
RVT 70.5%). The log's own estimate missed the clock by 58 ps on the path from
``fft_tag`` into ``u_sss_rx``, but placement did not confirm it.

.. list-table:: Cells by unit
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
     - area um2
   * - ``u_correlator``
     - 39,645
     - 5,332
     - 5,978
   * - ``u_sss_soft``
     - 10,082
     - 2,206
     - 1,583
   * - ``u_ingest``
     - 7,599
     - 1,683
     - 1,148
   * - ``u_fht``
     - 6,099
     - 2,595
     - 1,162
   * - ``u_peak``
     - 5,664
     - 2,071
     - 1,113
   * - ``u_capbuf``
     - 2,986
     - 996
     - 3,211
   * - ``u_config``
     - 1,588
     - 511
     - 230
   * - ``u_result``
     - 1,327
     - 425
     - 197
   * - ``u_ring``
     - 1,223
     - 405
     - 185
   * - ``u_passthrough``
     - 1,028
     - 514
     - 172
   * - ``u_sss_rx``
     - 456
     - 171
     - 2,821
   * - ``u_dispatch``
     - 303
     - 83
     - 43
   * - top level and reset synchronizers
     - 32
     - 6
     - 4

The transform came out at 6,100 cells against the 14,000 that the
architecture estimated, and the correlator at about 3,000 cells a lane against
3,800.

Floorplan
---------

With the scan flip-flops counted, the cells take 13,114 um2. The core less the
6,115 um2 of macros holds them at 62%, which gives a die of 205.362 x 136.890
um. The fence for ``u_fht`` and ``u_sss_soft`` (16,181 cells, 3,096 um2) is
41.8 x 134.7 um at 55%. From their pin counts the capture channel came out at
20.6 um and the receiver's channel at 21.2 um. The floorplan check passed all
32 items.

Placement
---------

Placement took the design to 81,680 cells, 4.7% over synthesis, with 1,092 of
them in the scan_en tree. Global routing of the placed design found 20 gcell
edges over the adjusted capacity, all with free tracks, so there is no overflow
yet, the cluster included.

.. list-table:: Slack after placement
   :header-rows: 1

   * - repair at placement
     - worst setup
     - total negative
   * - repair_design only
     - -32.9 ps
     - -158.0 ps
   * - repair_design and repair_timing
     - +9.1 ps
     - 0

Every failing path, and 18 of the 20 nearest with setup repair, runs inside
``u_correlator``. They go from the group copies ``copy_ref`` and
``copy_spread`` into the lanes' ``half_sum`` registers, and from ``half_sum``
into ``acc``::

    -32.9  u_correlator.g_group[1].copy_ref[37] -> u_correlator.g_group[1].g_lane[1].u_lane.half_sum[0][1][1][8]
    -27.9  u_correlator.g_group[2].g_lane[3].u_lane.half_sum[0][1][1][3] -> u_correlator.g_group[2].g_lane[3].u_lane.acc[0][1][17]

Each copy register drives 18 to 19 loads through an XNOR and an inverter ahead
of the adders. Setup repair at placement closes them, so it stays in the flow
(``place_repair_timing``). The other two of the nearest 20 are in
``u_sss_soft`` (``subcarrier_q`` to ``low_q``, +13.9 ps). The hold figure is
with ideal clocks and means nothing yet.

A first try had the scan_en tree's buffers removed by setup repair, because
dont_touch does not travel in DEF. The placement steps now hold that tree by
name.

Floorplan check on a bad input
------------------------------

``scripts/check_floorplan.py`` was run on a copy of a placed DEF of this design
in which the second capture SRAM was flipped to ``FN`` and ``pt_out_data[7]``
was moved by 0.48 um. It exited 1 with::

    FAIL  u_capbuf.g_sram[1].u_ring.u_macro (FN) pins face east, west expected
    FAIL  pass-through column (1 misaligned: pt_in_data[7] at x 85.212, pt_out_data[7] at x 85.692)
    30 passed, 2 failed

Early sign-off
--------------

``signoff run --early`` on the placed DEF passes lock, placement (taps),
exceptions and constrained in both modes. Its sdc check fails until the
configuration gives a port entry for ``cand_*``, for the scan ports, for every
port in shift mode, and a driver and load. With those entries added in a
scratch copy of the configuration it ended SIGNOFF PARTIAL, the best verdict of
an early run.

Not checked here: clock tree, routing, hold and the fast corner.
