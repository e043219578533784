# Ubedal-CSE

Ubedal-CSE is the 5G NR cell-search engine of a handset modem, built as one flat
ASAP7 hard macro at 741 ps (1.35 GHz at SS, 0.63 V, 100 C). It takes capture
bursts of four antennas, finds the PSS by differential correlation on 10 lanes,
asks the modem's FFT for the PSS and SSS subcarriers of each promising timing,
decodes the SSS with a 128-point fast Hadamard transform and reports cell ID,
timing and metric. It holds nine SRAM macros and 81,909 placed cells.

![Routed layout](doc/layout_routed.png)

The placed layout without wires is [doc/layout_placed.png](doc/layout_placed.png).

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst), the review record is
[doc/design_review.rst](doc/design_review.rst), and chip-level use is in
[doc/integration.rst](doc/integration.rst).

**Status: signed off and released as 1.1 (run v02).** Release 1.1 is commit
0ccb946; one `make release` from a clean checkout of it gave `SIGNOFF PASS`
(30 checks, with the release bars, the faults and the record). One `make
signoff` from a clean checkout of commit d142498 (run s06) built the layout
through the ECO stage, GDS and views, passed every check of the project's own
and gave `SIGNOFF PASS` (29 checks) inside the frozen outline.
`signoff/pending` is empty.

## Release 1.1

Release 1.1 takes most of release 1.0's hold-repair buffers out of the same
RTL, outline and constraints: 2,708 instead of 7,751, 341 of them on scan
links instead of 4,973, for 105.2 mW on the workload instead of 106.3 mW and
more hold margin (+10.5 ps at FF instead of +8.4 ps). The scan chains are
ordered from the clock tree, the SRAMs and the input-port registers are clocked
earlier, hold repair may use the kit's delay cells, and the flow's fast-corner
timing sees every arc that sign-off sees. [doc/release.rst](doc/release.rst)
gives the changes, the figures against 1.0, what stays open and how 1.0 is
rebuilt (commit 62f531e, `make release`). The runs are e01 (the layouts
tried), s06 (the clean sign-off) and v02 (the release).

## Release 1.0

Release 1.0 is commit 62f531e, judged by run v01 (`SIGNOFF PASS`, 30 checks
with the release bars, the faults and the record). Its notes stay in
[doc/release.rst](doc/release.rst), and it still builds from its commit.

## Targets and results

Layout figures come from run s06 (commit d142498, RTL frozen at 19f0207) and
the project's own checks on the same layout; the release run v02 gave the same
layout figures. Bench figures come from the bench at the current commit. Runs
are recorded in [runs/](runs/), and the figures of the last whole run in
[runs/signoff.csv](runs/signoff.csv). The release 1.1 targets compare with
release 1.0 (run s05 and the count b01).

| target | limit | result | run |
|---|---|---|---|
| core clock, setup at SS (func) | 741 ps, slack >= 0; release 1.1: at least +24.1 ps | +26.2 ps (1.0: +24.1) | s06 |
| hold at FF (func and shift) | slack >= 0; release 1.1: at least +10.0 ps | +10.5 ps in both modes (1.0: +8.4) | s06 |
| shift mode, both clocks at 10 ns | slack >= 0 | setup +300.6 ps, hold +10.5 ps | s06 |
| hold-repair buffers | release 1.1: at most 3,500, at most 500 on scan links | 2,708, 341 on scan links (1.0: 7,751 and 4,973); own check with both bounds | s06 own checks; e01 |
| uncertainty 25 / 10 ps, 5% OCV, port budgets | as specified | sdc, constrained, exceptions passed | s06 |
| ring clock, asynchronous | 10 ns | crossings passed | s06 |
| outline | 3:2, wider than tall, 62% at start; die area 26,469 to 26,470 um2 | 199.26 x 132.84 um (26,470 um2), 61.9% at start | s06 |
| signal layers | M2 to M7 | no signal shape on M8 or M9 | s06 |
| static IR drop | 3% per rail | 1.43% VDD, 1.37% VSS (SRAM power as configured, an estimate) | s06 |
| SLVT share | at most 35% | 3.2% of cells | s06 own checks |
| placed cells | about 85,000 (an estimate) | 81,909 | s06 own checks |
| pass-through | exactly two stages | 257 bits through 2 registers each | s06 own checks |
| lane offset cycles | at most 32.0 | 32.000, timed by the bench at each pass start and equal to the status fields (also at one beat every 2.5 cycles) | bench `workload`, `rate25`; w01 |
| candidate latency | at most 1,000 cycles | 863, worst of 25 candidates, from the last response beat in to the result word out | bench `workload`; w01 |
| transform cycles | at most 240 | 225, timed by the bench from first read to last write and equal to the status field | bench `workload`; w01 |
| register file read, write-back | slack at SS and FF | read +176.2 ps setup SS, +30.8 ps hold FF; write-back +64.7 / +58.0 ps | s06 own checks |
| coverage | 90% lines and branches | 99.7%, 99.3% | s06 |
| mutants | 85% and 70% caught | 96.7% and 95%; the survivor (ce_sss_q stuck at 1) is argued equivalent | s06 |
| scan | 16 chains, shift through each | 16 passed | s06 own checks |
| DRC, LVS | no marker beyond a stock block's | passed (the deck ran on 56 of 280 windows) | s06 |
| electrical (slew, capacitance, port buffers) | Liberty and SDC limits | passed | s06 |
| clock slew | 60 ps at registers (SDC) | 45.5 ps at TT; own check at every corner and mode, 96.5 ps worst at a buffer input | s06 |
| port skew, clk_core | 5% of the period | 28.2 ps at SS | s06 |
| clock skew, clk_core | every register within 37 ps of the mean (own check); release 1.1: latest at most 36.2 ps after it | 220.9 to 281.4 ps around 250.3 ps at SS (latest +31.1 ps, 1.0: +36.2), 134.8 to 176.8 ps around 152.3 ps at FF | s06 own checks |
| power on the workload | release 1.1: below 106.3 mW | 105.2 mW at TT (1.0: 106.3; SRAM power as configured, an estimate) | s06 |
| sign-off | SIGNOFF PASS from a clean checkout | PASS, 29 checks; release bars in v02 | s06, v02 |

## Closed and open

Closed: the specification, reference model, full RTL at 10 lanes, the
self-checking bench (bit-exact against the model), constraints for both modes,
the flow from synthesis through scan, clock trees, routing, the ECO stage on
the routed database, fill and GDS, the hand-off views (LEF, Liberty at SS, TT
and FF, SPEF, SDC, netlist, GDS and the scan chain order), and sign-off of the block inside the
frozen outline with its own checks, from one `make signoff` on a clean
checkout (s06), release 1.0 (v01) and release 1.1 (v02), which met every
target of the hold-buffer recovery: the buffer count by class and unit in the
own checks, the scan order from the clock tree, earlier clocks for the SRAMs
and the input-port registers, and fast-corner timing that sees every arc. The
design review's findings are each
covered by a run. The RTL is frozen at commit 19f0207, and the outline (199.26
x 132.84 um) is a goal of the limits.

Open: nothing is pending. The thinnest margins are hold at FF (+10.5 ps, with
five endpoints under 11 ps, all scan links; the router's hold margin of 11 ps
rests on a measured difference to sign-off of 0.4 ps in the median and at most
2.2 ps) and the port skew (28.2 ps against 37 ps, set by the earlier port
leaves). The input-port registers still need 796 hold buffers: the derates put
about 15 ps between the reference register and a port register at the mean,
and the port skew limit keeps their clocks from closing the rest (run e01).
The hold buffers at functional data pins grew from 527 to 1,177 and were not
split by cause. SRAM timing, power and drop rest on typical views and
configured power, so those figures are estimates, and the DRC deck ran on a
sample of windows as the command draws them. The bench times passes and
transforms itself only in its own script's build, since the sign-off command's
bench may not reach inside the design; there the figures come from the status
fields. The bench's runs take about 34 s on a quiet machine against a 40 s
budget, and the sign-off command's slower build notes 68 s. The mutant
survivor is argued equivalent, not proved. The scan chain order changes with
every layout, so a test program must take it from the views of the layout it
tests.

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
