# Ubedal-CSE

Ubedal-CSE is the 5G NR cell-search engine of a handset modem, built as one flat
ASAP7 hard macro at 741 ps (1.35 GHz at SS, 0.63 V, 100 C). It takes capture
bursts of four antennas, finds the PSS by differential correlation on 10 lanes,
asks the modem's FFT for the PSS and SSS subcarriers of each promising timing,
decodes the SSS with a 128-point fast Hadamard transform and reports cell ID,
timing and metric. It holds nine SRAM macros and about 84,000 placed cells.

![Placed layout at 10 lanes](doc/layout_placed.png)

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst), the review record is
[doc/design_review.rst](doc/design_review.rst), and chip-level use is in
[doc/integration.rst](doc/integration.rst).

**Status: not signed off.** The design goes from RTL through routing to GDS.
See the targets below and [signoff/pending](signoff/pending) for what is open.

## Targets and results

Layout figures come from the whole sign-off run s01 (flow and RTL of commit
19f0207, 10 lanes) and, where the row names it, from the partial sign-off run
r05 on the mended flow (commit 013a3cc), with the project's own checks on the
same layouts; bench figures come from the bench at the current commit. Runs are recorded in
[runs/](runs/).

| target | limit | result | run |
|---|---|---|---|
| core clock, setup at SS (func) | 741 ps, slack >= 0 | +6.1 ps (s01: +19.1 ps) | r05 (s01) |
| hold at FF (func) | slack >= 0 | +2.4 ps (s01: +4.8 ps) | r05 (s01) |
| shift mode, both clocks at 10 ns | slack >= 0 | setup +285.6 ps, hold +4.8 ps | s01 |
| uncertainty 25 / 10 ps, 5% OCV, port budgets | as specified | sdc, constrained, exceptions passed | s01 |
| ring clock, asynchronous | 10 ns | crossings listed since s01, not yet confirmed | s01, pending |
| outline | 3:2, wider than tall, 62% at start | 199.26 x 132.84 um, 61.9% at start | s01 |
| signal layers | M1 to M7 | no signal shape on M8 or M9 | s01 |
| static IR drop | 3% per rail | 4.16% VDD, 4.09% VSS | r05, pending |
| SLVT share | at most 35% | 3.4% of cells | s01 |
| placed cells | about 85,000 | 86,092 with port buffers (s01: 84,058) | r05 (s01) |
| pass-through | exactly two stages | 257 bits through 2 registers each | s01 |
| lane offset cycles | at most 32.0 | 32.000 (also at one beat every 2.5 cycles) | bench `workload`, `rate25` |
| candidate latency | at most 1,000 cycles | 863 | bench `workload` |
| transform cycles | at most 240 | 225 | bench `workload` |
| register file read, write-back | slack at SS and FF | read +160.7 / +33.7 ps hold FF, write-back +78.5 / +58.2 ps hold FF | s01 own checks |
| coverage | 90% lines and branches | 99.7%, 99.0% | s01 |
| mutants | 85% and 70% caught | 96.7%, 95% | latest bench |
| scan | 16 chains, shift through each | 16 passed | s01 own checks |
| DRC, LVS | no marker beyond a stock block's | 0, passed | s01 |
| electrical (slew, port buffers) | Liberty and SDC limits | passed (s01: 57 slew, 17 bare ports) | r05 (s01) |
| clock skew, clk_core at SS | registers within 37 ps of the mean (own check) | 229.5 to 271.3 ps around a mean of 246.3 ps; sign-off clocks passed | r05 |
| sign-off | SIGNOFF PASS | s01 FAIL: crossings, grid, ir, electrical, record; r05 (partial) still fails ir | s01, r05 |

## Closed and open

Closed: the specification, reference model, full RTL at 10 lanes, the
self-checking bench (twelve runs, bit-exact against the model), constraints for
both modes, and the flow from synthesis through scan, clock trees, routing and
GDS, with the design review's findings each covered by a run. The RTL is frozen
at commit 19f0207, and the outline proposed for the frozen design is
199.26 x 132.84 um.

Open: the items in [signoff/pending](signoff/pending) (static IR drop at
4.16% against 3%, the crossing entries to be confirmed by a whole run, and the
sign-off record), and the hand-off views that the Makefile does not build yet
(LEF, Liberty at SS, TT and FF, SPEF and SDC). DRC, LVS and the gate
simulations were not run again on the r05 layout.

## Use

| command | what it does |
|---|---|
| `make synth` | synthesis at the slow corner, with a cell count per unit |
| `make place` | floorplan, power grid, scan swap and stitching, placement |
| `make route` | clock trees, timing repair, global and detailed routing |
| `make final gds` | fill, final DEF and netlist, GDS |
| `make ci` | what CI runs (see below) |

The test command is `make ci` (CI calls it through `.ci/run`). It runs the
reference model's self-check, the sign-off command's lock, design, bench,
mutation and coverage checks, the flow at full size through detailed routing,
the early sign-off run on the placed design, the equivalence check of the
routed netlist against the RTL, the layout checks and the floorplan check, and
ends with a line `ci: N passed, M failed`. It takes about 21 minutes on 15
cores.

The bench alone runs with `tb/run_bench.sh`, and the reference model with
`python3 model/check_model.py`. The test cases in `tests/cases/` are generated
by `model/gen_pss_ref.py` and `model/gen_cases.py`.

## Tools

The sign-off command `signoff` (1.6d) judges the design; the project writes no
copy or wrapper of its checks. Synthesis, placement and routing, the
simulator and the equivalence check are the team's tools, named only in
[tools/](tools/README.rst), which gives their versions and which tool runs each
step. OpenROAD draws the layout pictures, KLayout merges the GDS, Verilator runs
the bench, and Python 3 with NumPy runs the reference model.
