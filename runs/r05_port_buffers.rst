r05: port buffers, the scan_en tree and hold at the ports
=========================================================

The first whole sign-off run (s01) failed the electrical check on the 10-lane
layout::

    fail slew/func/SS: 57 pins over; worst
    u_capbuf.g_queue[0].entry_data[107]$_DFF_P_/SE 0.3447 ns (at most 0.32)
    fail port_buffers: 17 ports meet logic with no buffer or pad between:
    cand_ready, cap_tvalid, fft_last, fft_tag[0], fft_tag[1] and 12 more

Both were mended in the flow and checked with a partial sign-off run (slack,
electrical, clocks, grid, placement and routing) on a build of our own, in two
runs.

Scan enable
-----------

The scan_en tree is built at the scan stitch with 1,092 buffers in three
levels, and placement holds it by name. The clock-tree step read the DEF
without that hold, and its timing repair took the tree apart under the constant
enable. Only 224 of the buffers were left, most of them BUFx2, and some leaf
nets ran across the block::

    scan_en_buffer_0_940/Y (BUFx2_ASAP7_75t_R) at x 98 um
      drives u_capbuf.g_queue[*].entry_data[*]/SE at x 7 to 9 um, 145 ps at the
      next buffer's input, 345 ps at sign-off

The clock-tree and routing steps now hold the tree by name as well. On the
final layout all 1,092 buffers are still there, and the worst slew on the
tree is 145 ps at SS, on a level-two net of 137 um.

Port buffers
------------

No step put buffers on the ports. Most ports met one only by chance, a hold or
repair buffer, and setup repair had folded some of those into logic
(``cap_tvalid`` met ``remap1054/B``). Global placement now puts a buffer at the
pin of every port that switches, after the scan stitch, since that moves each
``scan_out`` onto the last register of its chain. Inputs get BUFx4f, outputs
BUFx2. The clocks and scan_en are left out, since the tree builder and the
scan_en tree buffer them. The 896 buffers are named ``port_buffer*`` and held
by name in every later step.

Hold at the ports
-----------------

With the buffers in, the first run met setup at +6.0 ps but missed hold at FF
on nine port inputs::

    fail hold/func/FF: -0.002454 ns (at least 0), fft_data[55] to
    u_sss_rx.wdata_q[55]$_DFF_P_/D; 9 of 33180 endpoints miss

The router had the same path at +12.2 ps. The port delays count from the
register whose clock arrival is nearest the mean, and that register is chosen
when the constraints are read. The routing step read them once, on the tree's
placement estimate, and routing moved the arrivals. Read again on the routed
and extracted layout, the router found the same path at -2.0 ps. The routing
step now reads the constraints again after extraction, ahead of its last
repair, and that repair keeps 4 ps of hold margin instead of 2, because the
router prices most nets quickly (about 2% off). The second run passed slack at
every mode and corner, with +2.4 ps of hold at FF on ``pt_in_data[148]``.

Results
-------

Slack is sign-off's own, on its extraction. s01 is the layout of r04, judged by
the whole run.

.. list-table::
   :header-rows: 1

   * - run
     - electrical
     - setup SS
     - hold FF
     - router setup, hold
     - placed cells
   * - s01
     - 57 slew, 17 ports
     - +19.1 ps
     - +4.8 ps
     - +8.8, +4.6 ps
     - 84,058
   * - port buffers, tree held
     - passed
     - +6.0 ps
     - -2.5 ps
     - +0.6, +6.0 ps
     -
   * - constraints read again after routing
     - passed
     - +6.1 ps
     - +2.4 ps
     - +0.6, +4.1 ps
     - 86,092

The port buffers and the hold buffers behind them add about 2,000 cells, which
takes the count 1.3% over the 85,000 planned. Setup now ends in the lanes and
the soft values (``u_sss_soft.subcarrier_q[34]`` to ``low_q[72]``), not at a
port.

On the second layout the grid, placement and routing checks passed too, and
the project's own target check passed all 11 items::

    skew_func_ss_clk_core    passed latency 229.5 to 271.3 ps, mean 246.3, skew 41.8
    skew_func_ff_clk_core    passed latency 136.9 to 173.5 ps, mean 150.7, skew 36.6

So the clock skew item of s01 (a register 40.7 ps behind the mean) is met on
this tree. The worst clock slew at a register or macro is 57.8 ps at SS and
50.5 ps at TT.
The scan shift simulation passed all 16 chains on the final netlist, with the
port buffers on ``scan_in`` and ``scan_out``.

IR drop
-------

With every supply pin now on its net, the ir check ran for the first time on
this layout, and failed::

    fail drop/VDD: 4.1613 % (at most 3), 29.1 mV at
    u_peak.g_sram[1].u_list_sram.u_macro (92.879, 34.512)
    fail drop/VSS: 4.092 % (at most 3), 28.6 mV at the same macro

The mean drop on VDD is 6.4 mV (0.9%) at 105 mW. The worst drop in each 10 um
square of the die shows where the grid is short:

.. list-table::
   :header-rows: 1

   * - region
     - worst drop
   * - transform and soft-value cluster
     - 3 to 8 mV
   * - correlator lanes
     - 10 to 14 mV
   * - east edge above y = 116 um
     - 16 to 20 mV
   * - east SSS column (``u_sram2``, ``u_sram3``, 3 mW each)
     - 25 to 28 mV
   * - peak pair (1 mW each)
     - 28 to 29 mV

The straps above M6 stand 21.6 um apart. The last VDD strap on M7 is at x =
176.7 um and the last on M8 at y = 115.7 um, so the east column (x 181.5 to
198.2 um) and the top of the east edge are fed along the 0.288 um M6 straps
over up to 21 um. The peak macros are 6.1 um wide and meet one VDD strap on M5
and two M5 to M6 vias. The capture pair, with 4 mW each under four M7 to M8
crossings, drops only 8 mV. M8 and M9 carry no signals, so they can be made
denser (10.8 um, with the outer straps near the core edges) at no cost to
routing. M7 at 10.8 um would take about 5% of its tracks, and a macro grid with
its own M5 straps would tap the small macros' M4 stripes more often. This was
not tried in these runs. The macro power is the configured estimate, since the
SRAM views have none.

The clocks check passed on the second layout: 43.6 ps of skew, 246.5 ps of
insertion at SS, 14.4 ps of port skew against 37 ps, and a worst register clock
slew of 49.6 ps at TT against 60 ps.

Not checked on these layouts: DRC, LVS and the simulations of sign-off.
