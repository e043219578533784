# Ubedal-CSE

Ubedal-CSE is the 5G NR cell-search engine of a handset modem, built as one flat
ASAP7 hard macro at 741 ps (1.35 GHz at SS, 0.63 V, 100 C). It takes capture
bursts of four antennas, finds the PSS by differential correlation on 10 lanes,
asks the modem's FFT for the PSS and SSS subcarriers of each promising timing,
decodes the SSS with a 128-point fast Hadamard transform and reports cell ID,
timing and metric. It holds nine SRAM macros and about 85,900 placed cells.

![Routed layout](doc/layout_routed.png)

The placed layout without wires is [doc/layout_placed.png](doc/layout_placed.png).

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst), the review record is
[doc/design_review.rst](doc/design_review.rst), and chip-level use is in
[doc/integration.rst](doc/integration.rst).

**Status: signed off and released as 1.0 (run v01).** One `make signoff` from
a clean checkout of commit 2c4e60d (run s05) built the layout through the ECO stage, GDS and views, passed
every check of the project's own and gave `SIGNOFF PASS` (28 checks) inside
the frozen outline. `signoff/pending` is empty.

## Release 1.0

Release 1.0 is commit 62f531e, judged by run v01: one `make release` from a
clean checkout gave `SIGNOFF PASS` (30 checks, with the release bars, the
project's faults and the record) and every own check passed, with the same
layout figures as s05 in the table below. [doc/release.rst](doc/release.rst)
lists the views, the lane count (10) and the limitations. Closed for the
release: the three exit criteria (the workload's rate and latency timed by the
bench itself in run w01, the register-file paths in run p01, sign-off), the
hand-off views and their notes in [doc/integration.rst](doc/integration.rst).
Open: the items under "Closed and open" below.

## Targets and results

Layout figures come from run s05 (commit 2c4e60d, RTL frozen at 19f0207) and
the project's own checks on the same layout. CI builds the same ECO database
from a clean checkout. Bench figures come from the bench at the current
commit. Runs are recorded in [runs/](runs/), and the figures of the last whole
run in [runs/signoff.csv](runs/signoff.csv).

| target | limit | result | run |
|---|---|---|---|
| core clock, setup at SS (func) | 741 ps, slack >= 0 | +24.1 ps | s05 |
| hold at FF (func) | slack >= 0 | +8.4 ps | s05 |
| shift mode, both clocks at 10 ns | slack >= 0 | setup +278.6 ps, hold +8.4 ps | s05 |
| uncertainty 25 / 10 ps, 5% OCV, port budgets | as specified | sdc, constrained, exceptions passed | s05 |
| ring clock, asynchronous | 10 ns | crossings passed | s05 |
| outline | 3:2, wider than tall, 62% at start; die area 26,469 to 26,470 um2 | 199.26 x 132.84 um (26,470 um2), 61.9% at start | s05 |
| signal layers | M2 to M7 | no signal shape on M8 or M9 | s05 |
| static IR drop | 3% per rail | 1.50% VDD, 1.36% VSS (SRAM power as configured, an estimate) | s05 |
| SLVT share | at most 35% | 2.9% of cells | s05 own checks |
| placed cells | about 85,000 | 86,351 | s05 own checks |
| pass-through | exactly two stages | 257 bits through 2 registers each | s05 own checks |
| lane offset cycles | at most 32.0 | 32.000, timed by the bench at each pass start and equal to the status fields (also at one beat every 2.5 cycles) | bench `workload`, `rate25`; w01 |
| candidate latency | at most 1,000 cycles | 863, worst of 25 candidates, from the last response beat in to the result word out | bench `workload`; w01 |
| transform cycles | at most 240 | 225, timed by the bench from first read to last write and equal to the status field | bench `workload`; w01 |
| register file read, write-back | slack at SS and FF | read +166.8 ps setup SS, +34.4 ps hold FF; write-back +74.0 / +58.5 ps | s05 own checks; p01 |
| coverage | 90% lines and branches | 99.7%, 99.3% | s05 |
| mutants | 85% and 70% caught | 96.7% and 95%; the survivor (ce_sss_q stuck at 1) is argued equivalent | s05 |
| scan | 16 chains, shift through each | 16 passed | s05 own checks |
| DRC, LVS | no marker beyond a stock block's | passed (the deck ran on 56 of 280 windows) | s05 |
| electrical (slew, capacitance, port buffers) | Liberty and SDC limits | passed | s05 |
| clock slew | 60 ps at registers (SDC) | 45.5 ps at TT; own check at every corner and mode, 96.3 ps worst at a buffer input | s05 |
| port skew, clk_core | 5% of the period | 27.3 ps at SS | s05 |
| clock skew, clk_core | every register within 37 ps of the mean (own check) | 231.8 to 286.6 ps around 250.4 ps at SS, 139.6 to 178.5 ps around 152.5 ps at FF | s05 own checks |
| power on the workload | recorded | 106.3 mW at TT (SRAM power as configured, an estimate) | s05 |
| sign-off | SIGNOFF PASS from a clean checkout | PASS, 28 checks | s05 |

## Closed and open

Closed: the specification, reference model, full RTL at 10 lanes, the
self-checking bench (bit-exact against the model), constraints for both modes,
the flow from synthesis through scan, clock trees, routing, the ECO stage on
the routed database, fill and GDS, the hand-off views (LEF, Liberty at SS, TT
and FF, SPEF, SDC, netlist, GDS and the scan chain order), and sign-off of the block inside the
frozen outline with its own checks, from one `make signoff` on a clean
checkout (s05), and release 1.0 (v01). The design review's findings are each
covered by a run. The RTL is frozen at commit 19f0207, and the outline (199.26
x 132.84 um) is a goal of the limits.

Open: nothing is pending. The thinnest margins are hold at FF (+8.4 ps, scan
paths inside the register file) and the own skew bound (the latest register
36.2 ps after the mean, against 37 ps); run s05 says what limits each and what
would change. SRAM timing, power and drop rest on typical views and configured
power, so those figures are estimates, and the DRC deck ran on a sample of
windows as the command draws them. The bench times passes and transforms itself
only in its own script's build, since the sign-off command's bench may not
reach inside the design; there the figures come from the status fields. The
bench's runs take about 34 s on a quiet machine against a 40 s budget, and the
sign-off command's slower build notes 69 s. The mutant survivor is argued
equivalent, not proved.

## Use

| command | what it does |
|---|---|
| `make synth` | synthesis at the slow corner, with a cell count per unit |
| `make place` | floorplan, power grid, scan swap and stitching, placement |
| `make route` | clock trees, timing repair, global and detailed routing |
| `make eco` | the ECO stage on the routed database: fixes in `eco/*.tcl`, repair on extracted wires, routing of what changed |
| `make final gds` | fill, final DEF and netlist, GDS |
| `make views` | abstract, Liberty at SS, TT and FF, SPEF, SDC, netlist, GDS and scan chain order in `build/views` |
| `make picture` | the placed and routed layout pictures in `doc/` |
| `make signoff` | the layout through GDS and views, the project's own checks and the whole sign-off run, whose figures go to `runs/signoff.csv` |
| `make release` | the same with the release bars, under which nothing may be open |
| `make ci` | what CI runs (see below) |

The test command is `make ci` (CI calls it through `.ci/run`). It runs the
reference model's self-check, the bench script's own runs (with the probes
that time passes and transforms), the sign-off command's lock, design, bench,
mutation and coverage checks, the flow at full size through detailed routing
and the ECO stage, the early sign-off run on the placed design, the equivalence check of the
routed netlist against the RTL, the layout checks and the floorplan check, and
ends with a line `ci: N passed, M failed`. It takes about 13 to 18 minutes on
15 cores.

The bench alone runs with `tb/run_bench.sh` (its runs must take at most 40 s
together on a quiet machine; `-t` only reports the time), and the reference
model with
`python3 model/check_model.py`. The test cases in `tests/cases/` are generated
by `model/gen_pss_ref.py` and `model/gen_cases.py`.

## Tools

The sign-off command `signoff` (1.6d) judges the design; the project writes no
copy or wrapper of its checks. Synthesis, placement and routing, the
simulator and the equivalence check are the team's tools, named only in
[tools/](tools/README.rst), which gives their versions and which tool runs each
step. OpenROAD draws the layout pictures, KLayout merges the GDS, Verilator runs
the bench, and Python 3 with NumPy runs the reference model.
