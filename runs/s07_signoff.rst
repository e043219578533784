s07: spare cells, one make signoff from a clean checkout
=========================================================

The flow of layout o (run e02) was committed as it ran: the spare islands
after placement repair, SRAM clock copies moved up to a 20 ps lead, hold repair
of the tree and routing steps with nothing kept in hand and setup aimed at
15 ps, the whole scan_en tree held, ECO margins of 24 ps for setup and 11 ps
for hold with 15 ps of hold uncertainty at the input-port registers, and one
delay cell from ``eco/``. The own checks now include the spare check and the
split of the functional hold buffers by cause.

The run was made at commit 42c04c2 in a new clone whose ``build`` was an empty
link to a fresh folder, with one command::

    make signoff

It built the flow from synthesis through the ECO stage, fill and GDS, the
hand-off views with the spare list, ran the own checks, which all passed,
and then the whole sign-off with ``--record``, which renewed
``runs/signoff.csv``. It took 65 minutes on 15 cores, and sign-off failed one item::

    FAIL  clocks       15 of 16 items passed, 2602 s
            fail port_skew/func/SS/clk_core: 0.037299 ns (at most 0.03705), u_passthrough.stage1_data[157]$_DFF_P_/CLK at 0.2928, mean 0.2555; 1 of 1032 port registers over
    SIGNOFF FAIL ubedal_cse (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, record

Its placement, clock-tree and routing databases and its ECO database have the
checksums of layouts l and o of run e02 (ECO DEF 2c30731db154...).

Clock step and ECO stage
------------------------

From the log::

    cts: u_capbuf.g_sram\[0\].u_ring.u_macro leads its 138 input registers by 32.7 ps at FF, levels moved up: 1
    scan order: chains 1042 1042 1042 1042 1042 1043 1042 1042 1043 1042 1042 1042 1043 1043 1042 408
    scan order: links 16026, 905 between leaves, 239 estimated under 12.5 ps of hold, 150 registers moved in
    eco: before func_ss  setup     11.9 ps  hold      9.5 ps
    eco: before func_ff  setup    164.4 ps  hold      3.7 ps
    eco: applying eco/hold_fht_bank_slot.tcl
    eco: 0 router violations left
    eco: 2064 cells added, 67 resized, 0 removed
    eco: after  func_ss  setup     24.8 ps  hold     27.4 ps
    eco: after  func_ff  setup    164.3 ps  hold     11.0 ps
    eco: power estimate 82.9 mW at SS, 10% activity

Spare cells
-----------

From ``build/reports/spares.txt``::

    spare area 173.954 um2, 1.267 % of the placed standard-cell area of 13727.026 um2 (FILLER* excluded, spares included), 1.277 % without the 101.214 um2 of tap cells
    worst flip-flop distance to a complete island 22.272 um, u_correlator.g_group[1].g_lane[2].u_lane.half_sum[2][1][0][6]$_DFF_P_ to spare_39, of 16042 flip-flops, reach 25.0 um
    spare leakage at TT 0.1814 uW, ...
    16 passed, 0 failed

Hold-repair buffers
-------------------

From ``build/reports/hold_buffers.txt`` (own checks, at most 3,500 and at most
500 on scan links)::

    buffers 3300
    scan_links_with_hold 440
    class scan 450
    class sram 73
    class port_register 854
    class functional_skew 1908
    class functional_short 0
    class other 15

The functional class is larger than in 1.1 (1,177), and all of it is skew
(1,354 endpoints). ``u_ingest`` (900 buffers in all) and ``u_peak`` (891) take
most of it, at the ingest queue entries and the held accumulators, both behind
clock gates that clock them later than the registers they copy. The delay
cell from ``eco/`` is named ``eco_hold_bank_slot1`` and is not counted here.

Figures against s06
-------------------

.. list-table::
   :header-rows: 1

   * - item
     - s06 (release 1.1)
     - s07 (commit 42c04c2)
   * - setup SS, func / shift
     - +26.2 / +300.6 ps
     - +27.1 / +283.1 ps
   * - hold FF, func and shift
     - +10.5 ps
     - +10.1 ps
   * - power on the workload, TT
     - 105.2 mW
     - 105.5 mW (macros 57.0, combinational 23.0, sequential 15.7, clock 9.8)
   * - placed cells
     - 81,909 (SLVT 3.2%)
     - 84,038 with 1,278 spares (SLVT 3.2%)
   * - static drop, VDD / VSS
     - 1.43% / 1.37%
     - 1.41% (worst rail)
   * - port skew, clk_core at SS
     - 28.2 ps
     - 37.3 ps (``u_passthrough.stage1_data[157]``, after the mean), over the limit of 37.05 ps
   * - clock slew at TT
     - 45.5 ps
     - 49.4 ps
   * - own skew bound, clk_core at SS
     - 220.9 to 281.4 around 250.3 ps (latest +31.1 ps)
     - 223.3 to 292.0 around 255.9 ps (latest +36.1 ps)
   * - register file read / write-back
     - +176.2 / +64.7 ps setup, +30.8 / +58.0 ps hold
     - +164.1 / +92.4 ps setup, +65.7 / +59.7 ps hold
   * - coverage, mutants
     - 99.7 / 99.3%, 96.7 / 95%
     - 99.7 / 99.3%, 96.7 / 95%
   * - DRC, LVS
     - pass
     - pass (0 violations, 48,545 markers in rules that stock blocks break)

Every own check passed: 16 chains shift, the four-state reset check, 11 of 11
targets, the register-file paths, the clock-path slew (109.6 ps worst at a
buffer input, 56.0 ps at a register), the hold-buffer bounds with the causes
(1,354 endpoints, all skew) and the spare check (16 of 16).

Worst paths
-----------

Setup at SS is worst on pass-through inputs, and hold at FF inside the
soft-value unit::

    0.0271 setup  pt_in_data[213] -> u_passthrough.stage1_data[213]$_DFF_P_
    0.0101 hold   u_sss_soft.subcarrier_q[25]$_DFF_P_ -> u_sss_soft.high_q[25]$_DFF_P_

Port skew
---------

The one failure is a pass-through stage 1 register clocked 37.3 ps after the
mean at SS, 0.25 ps past the limit of 5% of the period. It is also the latest
``clk_core`` register of the own skew check (+36.1 ps by the router, 0.1 ps
inside the bound of release 1.2). The port leaves of the clock-tree step move
input-port registers only earlier, for hold, and judge the window on the
step's estimates, so a late port register is not caught there. Run e02
records the scripted fixes tried on this routed database (p, q) and the one
that went in (r): ``eco/port_skew_stage1.tcl`` moves that register onto its
neighbour's leaf, 6.7 ps earlier.

Not run
-------

The release run was not started, since this run failed.
