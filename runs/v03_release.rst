v03: release 1.2, one make release from a clean checkout
========================================================

Release 1.2 is commit 2813533: the flow of run s08 (commit b215974, spare
cells and the scripted fixes in ``eco/``) with the sign-off record that s08
wrote, the layout pictures and the notes of the plan. The run was made in a
new clone of 2813533 whose ``build`` was an empty link to a fresh folder, with
one command::

    make release

It built the flow from synthesis through the spare cells, the clock tree,
routing, the ECO stage, fill and GDS (9 minutes), the hand-off views
(``views: every view reads back``), ran the own checks and then the whole
sign-off with the release bars, under which nothing may be open, the
project's faults and the comparison with ``runs/signoff.csv`` (57 minutes).
It took 77 minutes on 15 cores; the rebuild of release 1.1 below ran beside
it for its first 25 minutes. The sign-off command was version 1.6d::

    PASS  faults       4 of 4 items passed, 181 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ubedal_cse: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The ECO stage wrote the same DEF as s08 (md5 18def6d58140bf0803d4624e9d07adca),
so every layout figure equals s08's, and the figures line of the release run
repeats them: setup +28.1 ps at SS (``setup_slack_ns=0.028062``), hold
+10.1 ps at FF in both modes (``hold_slack_ns=0.010106``), 105.48 mW on the
workload at TT, cell area 13,625 um2, 67,110 timed endpoints.

Own checks, all passed in the same run:

* spares: 43 islands, 1,278 cells, 174.0 um2, 1.267% of the placed
  standard-cell area; worst flip-flop 22.27 um from a complete island
  (``u_correlator.g_group[1].g_lane[2].u_lane.half_sum[2][1][0][6]`` to
  ``spare_39``); the spares' leakage 0.18 uW at TT; 16 passed, 0 failed.
* hold buffers with the release bounds: 3,287 in all, 450 on scan links (440
  of 16,042 links with a buffer), 73 SRAM, 852 port register, 1,899
  functional, all from skew (1,348 endpoints, none short), 13 other.
* targets: 84,025 placed cells against 85,000 planned, SLVT 3.2%, 69.4% final
  utilization, no signal shape on M8 or M9, 257 pass-through bits through two
  registers each; ``clk_core`` at SS 223.2 to 289.8 ps around a mean of
  255.9 ps, so the latest register is 33.9 ps after the mean; 11 passed.
* clock slew at every corner and mode: 56.0 ps worst at a register at SS,
  49.9 ps at TT.
* register file: read +164.0 ps setup at SS, +65.7 ps hold at FF; write-back
  +92.4 / +59.7 ps.
* scan: the shift through all 16 chains of the final netlist passed, and so
  did the four-state reset check of the RTL.

Pictures: ``make picture`` in the same build afterwards drew
``doc/layout_placed.png`` and ``doc/layout_routed.png`` from this layout (the
spare islands highlighted), and they are committed with this record.

Release 1.1 rebuilt: a second clean clone checked out at 0ccb946 ran ``make
eco`` beside the release run and wrote the ECO DEF of runs s06 and v02 (md5
5d4628787b8f600ac1b0c0460bb34424), so 1.1 still builds from its commit. Not
run: the whole ``make release`` of 1.1 or 1.0 again.

Not run here either: the equivalence check of CI on this checkout. CI at
2813533 passed (996 s) and proved the final netlist of the same ECO
database equal to the RTL; the sign-off command's own ``equiv`` and ``rtl``
checks passed in this run, where ``rtl`` notes that 2,140 of 49,225 compare
points rest on 20,000 random cycles rather than a proof. The mutant survivor
(``ce_sss_q`` stuck at 1) is the one argued equivalent since 1.0.
