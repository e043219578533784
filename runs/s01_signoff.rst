s01: first whole sign-off run
=============================

The first whole run of the sign-off command judged the 10-lane layout of r04
(``signoff run signoff/ubedal_cse.toml -D build=build/lanes10``), taken
through fill and GDS with the flow as of commit 19f0207. It took 65 minutes on
8 cores and ended ``SIGNOFF FAIL``: 24 checks passed, and crossings, grid, ir,
electrical and record failed.

What passed
-----------

Timing passed at every mode and corner on sign-off's own extraction, with the
tree built and 5% derates:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - func
     - +19.1 ps
     - +173.9 ps
     - +8.9 ps
     - +4.8 ps
   * - shift
     - +285.6 ps
     - +526.8 ps
     - +8.9 ps
     - +4.8 ps

The clocks check passed with 64.7 ps of skew, 246.7 ps of insertion at SS, a
worst register clock slew of 59.7 ps at TT (limit 60) and 12.4 ps of port
skew. The bench (16 items), gate simulation (24 items, on the synthesized and
the final netlist), coverage (99.7% of lines, 99.0% of branches), mutants
(96.7% and 90%), equivalence, the RTL comparison, structure, placement, macros,
routing (0 violations), DRC (0 markers outside the stock rules), LVS, sdc,
constrained, exceptions, corners, parasitics, power (104.1 mW on the workload)
and the three goals passed. The layout has 84,058 placed cells in a
199.26 x 132.84 um die at 76.5% utilization.

What failed
-----------

::

    FAIL  grid         6 of 7 items passed
        fail pins: 321792 supply pins are on no net of their kind (global_connect
        ties cells that were added late): FILLER_0_1000/VDD, FILLER_0_1000/VSS, ...
    ERROR ir           0 of 1 items passed
        error run: the current of clk_sram_buffer_0, clk_sram_buffer_1,
        clk_sram_buffer_2 and 230 more cannot be counted, since their supply
        pins are on no supply net
    FAIL  crossings    1 of 2 items passed
        fail unlisted/func: 708 crossings with no [[crossing]] entry
    FAIL  electrical   10 of 13 items passed
        fail slew/func/SS: 57 pins over; worst
        u_capbuf.g_queue[0].entry_data[107]$_DFF_P_/SE 0.3447 ns (at most 0.32)
        fail port_buffers: 17 ports meet logic with no buffer or pad between:
        cand_ready, cap_tvalid, fft_last, fft_tag[0], fft_tag[1] and 12 more
    ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for ubedal_cse

Causes and fixes
----------------

* The final step ran ``global_connect`` in a session that had read the DEF, in
  which the connection rules of the grid step do not travel, so the fill and
  every buffer added after the grid kept their supply pins free. The final step
  now sets the rules again before connecting. The IR error follows from the
  same fault.
* The ring's handshake, the reset pins and the held images had no
  ``[[crossing]]`` entries; they are now listed with their schemes and reasons.
* The scan-enable tree is too weak at the capture buffer's queue, and some
  input ports drive logic directly, because the placement repair removed or
  never made their port buffers. Both are flow changes still to make.
* ``runs/signoff.csv`` is written by the first whole run with ``--record``
  once the faults above are mended.

All five stand in ``signoff/pending``. IR drop and the grid were not judged in
this run.

Own checks on the same layout
-----------------------------

``make own-checks BUILD_DIR=build/lanes10`` ran the project's checks of what
sign-off does not measure on the s01 layout:

::

    scan shift: chain  0 on clk_core, 1043 registers, passed   (and 14 more)
    scan shift: chain 15 on clk_ring, 408 registers, passed
    16 passed, 0 failed
    four-state reset check: 1 passed, 0 failed
    outline                  passed 199.260 x 132.840 um, 1.500 to 1
    starting_utilization     passed 61.9 %
    slvt_share               passed 3.4 % of 84058 cells
    placed_cells             passed 84058 against 85000 planned (-1.1 %)
    signal_layers            passed 0 signal shapes on M8 or M9
    passthrough_stages       passed 257 bits through 2 registers each
    skew_func_ss_clk_core    FAILED latency 225.8 to 286.7 ps, mean 246.0, skew 60.9
    skew_func_ff_clk_core    passed latency 133.1 to 172.7 ps, mean 150.5, skew 39.6
    clock slew: no limit in the constraints; worst 97.5 ps at an ICG clock pin,
    68.2 ps at a register or macro (SS)

The register file's worst paths, on the router's extraction:

.. list-table::
   :header-rows: 1

   * - path
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - read (register file through its muxes into a butterfly)
     - +160.7 ps
     - +117.3 ps
     - +431.8 ps
     - +33.7 ps
   * - write-back (butterfly into the register file)
     - +78.5 ps
     - +137.1 ps
     - +361.6 ps
     - +58.2 ps

The skew of ``clk_core`` at SS is 60.9 ps against the project's own bound of 5%
of the period (37 ps); sign-off's clocks check, which bounds the registers at
ports, passed. It stands in ``signoff/pending`` as the own item
``clock_skew``.
