s05: closure in the frozen outline, one make signoff from a clean checkout
==========================================================================

The limits now hold the frozen outline as a goal on the die area (26,469 to
26,470 um2), and the routed repair rounds left the routing step for an ECO
stage of their own (``flow/eco.tcl``, ``make eco``), which reads the routed
DEF, repairs on extracted wires, routes again only what it changed and writes
``eco.def`` for the finish stage. The repair aims higher than before: 20 ps of
setup (sign-off's extraction has read up to 6 ps worse than the router's) and
10 ps of hold (flat chip timing has read hold inside a block 4 to 6 ps worse
than the block alone).

The run was made at commit 2c4e60d in a new clone whose ``build`` was an empty
link to a fresh folder, with one command::

    make signoff

It built the flow from synthesis through the ECO stage, fill and GDS, the
hand-off views (``views: every view reads back``), ran the own checks and then
``signoff run signoff/ubedal_cse.toml -D build=build -j 8 --out
build/signoff_run --record``. It took 58 minutes on 15 cores::

    SIGNOFF PASS ubedal_cse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

CI at the same commit passed (``ci: 7 passed, 0 failed``, 13.0 minutes), and
its ECO stage wrote a DEF with the same checksum as this run's.

ECO stage
---------

From ``build/eco.log``::

    eco: before func_ss  setup     -7.9 ps  hold     17.1 ps
    eco: before func_ff  setup    164.0 ps  hold      4.5 ps
    eco: before shift_ss setup    264.3 ps  hold     17.1 ps
    eco: before shift_ff setup    496.0 ps  hold      4.5 ps
    eco: 0 router violations left
    eco: 1785 cells added, 270 resized, 0 removed
    eco: after  func_ss  setup     19.6 ps  hold     25.1 ps
    eco: after  func_ff  setup    164.0 ps  hold      9.2 ps
    eco: after  shift_ss setup    264.2 ps  hold     25.1 ps
    eco: after  shift_ff setup    495.9 ps  hold      9.2 ps

Of the added cells, 1,783 are hold buffers (BUFx2 and BUFx4), mostly on scan
paths from one flip-flop's output straight into the next one's scan input, and
two mend a slew and a late net. The router's slack here is the flow's own
quick extraction with the scan enable left free.

Figures against s04
-------------------

.. list-table::
   :header-rows: 1

   * - item
     - s04 (flow 1e00447)
     - s05 (commit 2c4e60d)
   * - setup SS, func
     - +15.4 ps
     - +24.1 ps
   * - hold FF, func and shift
     - +6.7 ps
     - +8.4 ps
   * - setup SS, shift
     - +278.7 ps
     - +278.6 ps
   * - router violations after routing
     - 0
     - 0
   * - placed cells
     - 85,924
     - 86,351
   * - die area (goal 26,469 to 26,470 um2)
     - 26,470 um2
     - 26,470 um2
   * - static drop VDD / VSS
     - 1.63% / 1.36%
     - 1.50% / 1.36%
   * - power on the workload
     - 106.2 mW
     - 106.3 mW
   * - port skew at SS, clk_core (limit 37.05)
     - 27.3 ps
     - 27.3 ps
   * - clock slew at TT (limit 60)
     - 45.5 ps
     - 45.5 ps
   * - coverage, lines / branches
     - 99.7% / 99.3%
     - 99.7% / 99.3%
   * - mutants, all / control
     - 96.7% / 95%
     - 96.7% / 95%
   * - own skew check, clk_core at SS
     - 231.8 to 286.6 ps, mean 250.4
     - 231.8 to 286.6 ps, mean 250.4

The own checks of ``make signoff`` all passed: 16 scan chains, the four-state
reset check, 11 of 11 targets (SLVT 2.9% of 86,351 cells, 70.4% final
utilization), the register file (read +166.8 ps setup at SS and +34.4 ps hold
at FF, write-back +74.0 ps and +58.5 ps) and the clock-path slew (96.3 ps at
worst at a buffer input, 52.6 ps at a register, at SS).

Margins
-------

Setup (+24.1 ps at SS) is set by the pass-through inputs. The worst path runs
from ``pt_in_data[138]`` through its port buffer and seven hold buffers into
``u_passthrough.stage1_data[138]``. These input registers are the latest port
registers of the tree (``stage1_data[137]`` 27.3 ps after the mean at SS,
which is also the port skew figure), while the port budget counts from the
register nearest the mean. With a minimum input delay of zero, the late
capture clock needs hold buffers at FF, and those cost setup at SS. If this
figure moved, we would put the pass-through input registers on a leaf nearer
the mean arrival, which cuts the hold buffers and gives the setup back. The
next paths, in the soft-value unit (``high_q``, ``low_q``, 20 to 22 ps at the
router), launch from registers behind a late clock gate into registers on an
early leaf.

Hold (+8.4 ps at FF) is set by scan paths inside the register file
(``entry_q[16]/QN`` into the next flip-flop's ``SI``), a direct wire with no
logic. Sign-off reads them 0.8 ps worse than the router, which aimed at 10 ps.
If this figure moved, we would raise the ECO stage's hold margin. Going from
4 to 10 ps of margin took about 450 more buffers at the router, and at a few
ends the repair already stops short where more hold would cost setup.

The own skew bound has 0.8 ps left: the latest ``clk_core`` register arrives
286.6 ps against a mean of 250.4 ps (bound 37 ps). The latest leaves belong to
the accumulators of lane 1 of group 2 (``g_group[2].g_lane[1]``, behind their
clock gate) and to the soft-value unit's registers behind its gate. The tree
is the same as in s04, since the ECO stage leaves it alone. If this figure
moved, we would lower the clock-tree step's threshold for moving a late clock
gate up one level (25 ps today) so that the lane's gate is moved too, and judge
the result at the tree step before routing.

None of these margins was bought with a looser bound, uncertainty or derate.

Not run or not judged
---------------------

The release bars were not asked for. The DRC deck ran on 56 of the die's 280
windows, as the command draws them, and 48,163 markers in 13 rules that stock
blocks also break were not judged. SRAM timing, power and drop rest on
typical-only views and the configured SRAM power, so those figures are
estimates. The run lists no faults of its own (``faults`` not applicable).
