s08: spare cells, one make signoff from a clean checkout
=========================================================

Run s07 failed one item, the port skew at ``u_passthrough.stage1_data[157]``
(37.3 ps against 37.05 ps). Commit b215974 adds ``eco/port_skew_stage1.tcl``,
which moves that register onto the leaf of its neighbour ``stage1_data[148]``
(run e02, layout r), and empties ``signoff/pending`` again. Nothing else of
the flow changed.

The run was made at commit b215974 in a new clone whose ``build`` was an empty
link to a fresh folder, with one command::

    make signoff

It built the flow from synthesis through the ECO stage, fill and GDS, the
hand-off views with the spare list, ran the own checks and then the whole
sign-off with ``--record``, which renewed ``runs/signoff.csv``. It took
71 minutes on 15 cores::

    SIGNOFF PASS ubedal_cse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its placement, clock-tree and routing databases equal s07's, and its ECO
database equals that of layout r (checksum 18def6d58140...).

From the log::

    eco: applying eco/hold_fht_bank_slot.tcl
    eco: applying eco/port_skew_stage1.tcl
    eco: u_passthrough.stage1_data[157] moved onto clknet_leaf_146_clk_core_trunk1
    eco: after  func_ss  setup     25.7 ps  hold     27.2 ps
    eco: after  func_ff  setup    164.6 ps  hold     11.0 ps

Own checks
----------

Every own check passed: 16 chains shift, the four-state reset check, 11 of 11
targets, the register-file paths, the clock-path slew, the hold-buffer bounds
with the causes and the spare check (16 of 16)::

    buffers 3287
    scan_links_with_hold 440
    class scan 450
    class sram 73
    class port_register 852
    class functional_skew 1899
    class functional_short 0
    class other 13
    spare area 173.954 um2, 1.267 % of the placed standard-cell area of 13726.239 um2 (FILLER* excluded, spares included)
    worst flip-flop distance to a complete island 22.272 um, ... to spare_39, of 16042 flip-flops, reach 25.0 um
    skew_func_ss_clk_core    passed latency 223.2 to 289.8 ps, mean 255.9, skew 66.5

Figures against s06 and s07
---------------------------

.. list-table::
   :header-rows: 1

   * - item
     - s06 (release 1.1)
     - s07 (42c04c2)
     - s08 (b215974)
   * - setup SS, func / shift
     - +26.2 / +300.6 ps
     - +27.1 / +283.1 ps
     - +28.1 / +283.1 ps
   * - hold FF, func and shift
     - +10.5 ps
     - +10.1 ps
     - +10.1 ps
   * - port skew, clk_core at SS
     - 28.2 ps
     - 37.3 ps (failed)
     - 34.7 ps
   * - latest register after the mean, own check
     - +31.1 ps
     - +36.1 ps
     - +33.9 ps
   * - hold-repair buffers (scan links)
     - 2,708 (341)
     - 3,300 (450)
     - 3,287 (450)
   * - power on the workload, TT
     - 105.2 mW
     - 105.5 mW
     - 105.5 mW
   * - placed cells
     - 81,909
     - 84,038 with 1,278 spares
     - 84,025 with 1,278 spares
   * - static drop, worst rail
     - 1.43%
     - 1.41%
     - 1.41%
   * - clock slew at TT
     - 45.5 ps
     - 49.4 ps
     - 49.4 ps
   * - coverage, mutants
     - 99.7 / 99.3%, 96.7 / 95%
     - 99.7 / 99.3%, 96.7 / 95%
     - 99.7 / 99.3%, 96.7 / 95%

Not run
-------

The release run (``make release``, with the release bars) has not been made,
so release 1.2 is not yet recorded.
