v02: release 1.1, one make release from a clean checkout
========================================================

Release 1.1 is commit 0ccb946: the flow of run s06 (commit d142498) with the
sign-off record that s06 wrote, the layout pictures drawn from it and the
notes of the plan. The run was made in a new clone of 0ccb946 whose ``build``
was an empty link to a fresh folder, with one command::

    make release

It built the flow from synthesis through the ECO stage, fill and GDS, the
hand-off views (``views: every view reads back``), ran the own checks and then
the whole sign-off with the release bars, under which nothing may be open, the
project's faults and the comparison with ``runs/signoff.csv``. It took 71
minutes on 15 cores, while CI ran beside it for its first quarter hour::

    PASS  faults       4 of 4 items passed, 118 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ubedal_cse: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The ECO stage wrote the same DEF as s06 and as CI at d142498 (checksum
5d4628787b8f600ac1b0c0460bb34424), so every layout figure equals s06's: setup
+26.2 ps at SS, hold +10.5 ps at FF in both modes, 105.2 mW on the workload,
1.43% / 1.37% static drop, port skew 28.2 ps, clock slew 45.5 ps, 81,909
placed cells. Every own check passed, among them the hold-buffer count with
the release bounds (2,708 buffers, 341 on scan links, 331 scan links with a
buffer), the shift through all 16 chains and the 11 targets (latest
``clk_core`` register 31.1 ps after the mean at SS).

The equivalence check of CI at d142498 proved the final netlist of the same
ECO database equal to the RTL. The sign-off command's own ``equiv`` and
``rtl`` checks passed, as in s06, where ``rtl`` notes that 2,143 of 49,225
compare points rest on 20,000 random cycles rather than a proof. The mutant
survivor (``ce_sss_q`` stuck at 1) is the one argued equivalent since 1.0.

Not run: the whole ``make release`` of 1.0 again; its flow was rebuilt from
commit 62f531e through the ECO stage and gave v01's ECO checksum.
