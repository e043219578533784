s02: second whole sign-off run, on the denser grid
==================================================

The layout was rebuilt from the frozen RTL with the flow of commit 23601aa and
judged by a whole run of the sign-off command
(``signoff run signoff/ubedal_cse.toml -D build=build/q -j 8 --record``). The
run took 53 minutes on 8 cores and ended ``SIGNOFF FAIL`` with 26 checks
passed. The three failures were all rows of ``signoff/pending`` that the run
found stale, since the items under them now pass::

    FAIL  crossings    8 of 9 items passed
        fail pending/*: nothing fails under the pending row ubedal_cse:crossings: remove the row
    FAIL  ir           2 of 3 items passed
        fail pending/*: nothing fails under the pending row ubedal_cse:ir: remove the row
    FAIL  record       0 of 1 items passed
        fail pending/*: nothing fails under the pending row ubedal_cse:record: remove the row
        note: 19 figures were written to runs/signoff.csv, not compared

The rows were removed and the figures committed in ``runs/signoff.csv``.

Changes since r05
-----------------

Power grid. The straps above M6 were 21.6 um apart, and the drop of r05
(4.16%) sat at the small SRAMs and the east SSS column, which the M5 and M6
straps fed sideways. To judge grids without a full run, the grid was rebuilt on
the routed r05 layout and the drop solved with the instance power of r05's
sign-off run, fed at the M9 straps. The stock grid read 4.05% and 4.20% there
(sign-off: 4.16% and 4.09%), so the estimate tracks sign-off within 0.1%.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - r05: M7, M8, M9 at 21.6 um, M6 at 5.4 um
     - 4.05%
     - 4.20%
   * - M7, M8, M9 at 10.8 um, M5 at 2.16 um over the SRAMs
     - 1.96%
     - 2.52%
   * - as above, M6 at 0.416 um wide
     - 1.74%
     - 1.91%
   * - M7, M8, M9 at 10.8 um, M6 at 3.6 um, M5 at 1.08 um over the SRAMs
     - 1.40%
     - 1.90%

The last grid keeps the strap widths and via shapes that passed DRC in s01,
and went into the flow. A denser M5 over the rows gained nothing, because the
drop was in the straps above M5.

Routing. The last repair on extracted wires now aims 5 ps over zero setup,
since sign-off read s01 and r05 up to 6 ps worse than the router. The repair
step moved into the make include, so the routing script keeps to common
commands.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - r05 (partial)
     - s02
   * - setup SS / hold FF, func
     - +6.1 / +2.4 ps
     - +11.7 / +4.0 ps
   * - setup SS, shift
     - not run
     - +259.2 ps
   * - static drop VDD / VSS
     - 4.16% / 4.09%
     - 1.53% / 1.26%
   * - placed cells
     - 86,092
     - 85,639
   * - power on the workload
     - 105 mW
     - 105.7 mW
   * - port skew at SS, clk_core
     - 14.4 ps
     - 27.1 ps (limit 37.05)
   * - clock slew at TT
     - 49.6 ps
     - 44.7 ps (limit 60)
   * - DRC, LVS, gate simulation
     - not run
     - passed

The worst setup path at SS runs inside the soft-value unit
(``u_sss_soft.subcarrier_q[25]`` to ``high_q[47]``), and the worst hold path
at FF through a scan link of the transform's register file. The router read
+5.8 ps of setup and +5.0 ps of hold on the same layout. Power and drop rest on
the SRAMs' configured power, and every path through an SRAM on its typical
view, so those figures are estimates.

Own checks
----------

``make signoff`` ran the project's checks on the same layout: the 16 scan
chains shifted through, the four-state reset check passed, and the register
file's worst paths had +156.2 ps setup at SS and +30.0 ps hold at FF on read,
+70.7 ps and +67.9 ps on write-back. The clock-path slew was at most 96.1 ps
(at a buffer input, 51.4 ps at a register). Nine of the eleven targets
passed, and clock skew failed::

    skew_func_ss_clk_core    FAILED latency 231.8 to 291.9 ps, mean 250.2, skew 60.1
    skew_func_ff_clk_core    FAILED latency 139.1 to 191.8 ps, mean 152.5, skew 52.7

The late registers are 106 flip-flops of the soft-value unit (``low_q`` and
``high_q``). Each of that unit's clock gates drives about 400 registers through
two buffer levels, where a lane's gate drives its registers through one. The
tree builder reported 74 ps of spread at the tree step in this build (50 ps in
r05). Two further tree builds from the same placement left it there: a looser
skew limit (48 ps for 30) gave the same tree, and copies of the clock gates
gave 241.6 to 316.1 ps (74.5 ps). The port registers, which sign-off holds to
5% of the period, are within 27.1 ps. The miss stands in ``signoff/pending``.
