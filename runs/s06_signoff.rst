s06: hold-buffer recovery, one make signoff from a clean checkout
===================================================================

The flow of layout b21 (run e01) was committed as it ran: scan chains ordered
from the clock tree, SRAM clocks two levels above their neighbours' leaf, the
port register leaves, the kit's delay cells free for hold repair, fast scenes
that link the fast SIMPLE RVT library, and an ECO hold margin of 11 ps. The
own checks now bound the hold-repair buffers (at most 3,500, at most 500 on
scan links).

The run was made at commit d142498 in a new clone whose ``build`` was an empty
link to a fresh folder, with one command::

    make signoff

It built the flow from synthesis through the ECO stage, fill and GDS, the
hand-off views (``views: every view reads back``), ran the own checks and then
the whole sign-off with ``--record``. It took 66 minutes on 15 cores::

    SIGNOFF PASS ubedal_cse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its ECO stage gave the figures of b21 to the last digit, and every own check
gave b21's figures.

Clock step and ECO stage
------------------------

From the log::

    scan order: chains 1042 1042 1042 1042 1042 1042 1042 1042 1043 1042 1043 1042 1043 1042 1043 408
    scan order: links 16026, 890 between leaves, 321 estimated under 12.5 ps of hold, 159 registers moved in
    scan order: scan wire 35348 um, stitched order 30730 um
    eco: before func_ss  setup     11.0 ps  hold     13.5 ps
    eco: before func_ff  setup    166.0 ps  hold      5.8 ps
    eco: 0 router violations left
    eco: 717 cells added, 55 resized, 0 removed
    eco: after  func_ss  setup     21.9 ps  hold     29.0 ps
    eco: after  func_ff  setup    166.0 ps  hold     11.1 ps
    eco: after  shift_ff setup    517.6 ps  hold     11.1 ps
    eco: power estimate 82.4 mW at SS, 10% activity

The stitched order is the one of release 1.0 on the same placement, so the
chains grew from 30.7 to 35.3 mm of scan wire. Of the 717 cells the ECO stage
added, 716 are HB1 delay cells.

Hold-repair buffers
-------------------

From ``build/reports/hold_buffers.txt`` (own checks, with the release 1.1
bounds)::

    buffers 2708
    longest_chain 3
    scan_links_with_hold 331
    class scan 341
    class sram 317
    class port_register 796
    class functional 1177
    class other 77

.. list-table::
   :header-rows: 1

   * - class
     - 1.0 (run b01)
     - s06
   * - scan links
     - 4,973
     - 341
   * - SRAM inputs
     - 1,122
     - 317
   * - port registers
     - 1,115
     - 796
   * - functional data pins
     - 527
     - 1,177
   * - other
     - 14
     - 77
   * - all
     - 7,751
     - 2,708

The functional class grew. Most of it sits in ``u_ingest`` (from
``cap_tdata`` through logic, and from the registers that pack it), in
``u_peak`` (from the correlator's accumulators and pass descriptors) and in
the correlator (from ``spread``). The growth was not split by cause. Two
causes are likely: the fast scenes now time the faster arc of XOR2 and XNOR2,
and the port leaves clock some launching registers earlier.

Figures against s05
-------------------

.. list-table::
   :header-rows: 1

   * - item
     - s05 (release 1.0 layout)
     - s06 (commit d142498)
   * - setup SS, func / shift
     - +24.1 / +278.6 ps
     - +26.2 / +300.6 ps
   * - hold FF, func and shift
     - +8.4 ps
     - +10.5 ps
   * - power on the workload, TT
     - 106.3 mW
     - 105.2 mW (macros 57.0, combinational 22.7, sequential 15.7, clock 9.8)
   * - placed cells
     - 86,351
     - 81,909 (SLVT 3.2%)
   * - cell area
     - 13,832 um2
     - 13,368 um2
   * - wire length
     - 540.4 mm
     - 542.4 mm
   * - static drop, VDD / VSS
     - 1.50% / 1.36%
     - 1.43% / 1.37%
   * - port skew, clk_core at SS
     - 27.3 ps
     - 28.2 ps (``u_passthrough.stage1_data[230]``, before the mean)
   * - clock slew at TT
     - 45.5 ps
     - 45.5 ps
   * - own skew bound, clk_core at SS
     - 231.8 to 286.6 around 250.4 ps
     - 220.9 to 281.4 around 250.3 ps (latest +31.1 ps)
   * - register file read / write-back
     - +166.8 / +74.0 ps setup, +34.4 / +58.5 ps hold
     - +176.2 / +64.7 ps setup, +30.8 / +58.0 ps hold
   * - coverage, mutants
     - 99.7 / 99.3%, 96.7 / 95%
     - 99.7 / 99.3%, 96.7 / 95%
   * - DRC, LVS
     - pass
     - pass (0 violations, 48,191 markers in rules that stock blocks break)

Every own check passed: 16 chains shift, the four-state reset check, 11 of 11
targets, the register-file paths and the clock-path slew (96.5 ps worst at a
buffer input, 52.5 ps at a register, no limit in the constraints).

Worst setup path
----------------

In release 1.0 the worst setup path at SS was a pass-through input,
``pt_in_data[138]`` through seven hold buffers into its stage-1 register
(+24.1 ps). With the port leaves and the delay cells the pass-through inputs
now keep at least +42.6 ps (``pt_in_data[46]``), and the worst path is inside
the correlator, from a reference copy register into a lane's partial sum::

    26.2  u_correlator.g_group[1].copy_ref[12]/QN -> u_correlator.g_group[1].g_lane[2].u_lane.half_sum[0][1][0][9]/D
    26.6  u_correlator.g_group[2].copy_ref[1]/QN  -> u_correlator.g_group[2].g_lane[0].u_lane.half_sum[0][0][0][10]/D
    26.8  u_sss_soft.high_q[152]/QN               -> u_sss_soft.antenna_q[131]/D

Sign-off on the hold margin
---------------------------

The router read hold +11.1 ps at FF, sign-off +10.5 ps, with one endpoint
under 10.5 ps and five under 11 ps (run e01 on b21, the same layout). Setup
reads better at sign-off, +26.2 against the router's +21.9 ps.

Not run
-------

The release bars and the faults ran in the release run, not here. The bench's
runs took 68 s in the sign-off command's build, as in 1.0.
