# Ubedal-CSE

Ubedal-CSE is the 5G NR cell-search engine of a handset modem, built as one flat
ASAP7 hard macro in two speed grades: 741 ps (1.35 GHz) and 667 ps (1.5 GHz) at
SS, 0.63 V, 100 C, with the same outline, pins and function. It takes capture
bursts of four antennas, finds the PSS by differential correlation on 10 lanes,
asks the modem's FFT for the PSS and SSS subcarriers of each promising timing,
decodes the SSS with a 128-point fast Hadamard transform and reports cell ID,
timing and metric. It holds nine SRAM macros and about 85,000 placed cells,
1,278 of them spare cells.

![Routed layout](doc/layout_routed.png)

The placed layout without wires is [doc/layout_placed.png](doc/layout_placed.png).
Both pictures are drawn from release 1.4's layout as run s13 built it from
commit ad12576; the spare-cell islands are the green marks.

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst), the review record is
[doc/design_review.rst](doc/design_review.rst), and chip-level use is in
[doc/integration.rst](doc/integration.rst).

**Status: released as 1.3 (run v04, commit d83faf5). Release 1.4, the 1.5 GHz
grade, is in progress and not released.** Release 1.3 is the 741 ps grade with
the saturation flag as a metal-only ECO on release 1.2's layout. From release
1.4 on the flag is plain RTL, and one new layout is signed off at both periods
by `signoff/ubedal_cse.toml` (741 ps) and `signoff/ubedal_cse_1500.toml`
(`ubedal_cse-1500`, 667 ps). After run s12 two RTL faults at the ring and
FFT ports were mended, and the layout was built again. Run s13, one `make
signoff --record` of commit ad12576 from a clean checkout, gave `SIGNOFF PASS`
for both configurations on that layout and renewed both rows of
`runs/signoff.csv`; the table below gives the state of every target. The
release run (`make release`) has not been made. Later commits change documents
only. `signoff/pending` is empty.

## Release 1.4 (in progress)

The RTL, model and bench now hold release 1.3's change, so ring image bit 86
(`saturated`) is RTL and no longer a patch; the ECO's patch, script and
configuration stay in release 1.3's commit d83faf5, which still builds them.
The flag's two faults and its crossing are in the shared configuration
(`signoff/ubedal_cse_common.toml`). The constraints read the core period and
the port budgets from each configuration's mode variables
(`constraints/grade.sdc`, `constraints/ports.sdc`), and the flow closes the
layout at 667 ps. The plan's "The 1.5 GHz grade" derives the budgets, the use
of SLVT and the clock tree from run m01, which timed release 1.2's layout at
667 ps (-41.4 ps at SS on 1,295 endpoints, port skew 34.7 ps). Runs g01 to
g11 built the flow for the grade one change at a time
([runs/g01_grade_flow.rst](runs/g01_grade_flow.rst)), and run s12 signed the
layout off for both grades from a clean checkout
([runs/s12_signoff.rst](runs/s12_signoff.rst)).

Two faults of that RTL changed data at the ports, and are mended in the RTL
of the current layout. A ring reset that fell just before a start that the
core makes late (behind a reference read or write that an earlier ring reset
cut, or right after a core reset) cleared the ring's chain and operation bit
while the core still took them, so the core applied an update of zeros to
every configuration field. The ring now keeps both for a ring cycle after a
ring reset drops the request (`rtl/cse_ring.sv`). A dropped FFT beat without
`fft_last` marked a response as running, so the next response skipped the
admission check and was stored while the decoder still read the one before.
Only stored beats now start or end a response (`rtl/cse_sss_rx.sv`). The
bench's resets run ends with ring resets at each core cycle around such late
starts, and its fft_reset run with stray beats after and inside each
response. Both fail on the RTL before the mends, and
`tests/faults/ring_reset_image_cleared.patch` and
`tests/faults/fft_stray_beat_response.patch` put the faults back for
sign-off's fault check. On the mended RTL's placement the tree step's rule
for late clock gates overloaded one leaf net under the register file, so a
late gate now hangs on a small buffer of its own
([runs/c01_late_gates.rst](runs/c01_late_gates.rst)). Run s13 signed the new
layout off for both grades ([runs/s13_signoff.rst](runs/s13_signoff.rst)).

| target of release 1.4 | release 1.3 | state (run s13, commit ad12576, unless named) |
|---|---|---|
| setup at SS, func, 667 ps: slack at least 0 (`ubedal_cse-1500`) | not built for it; -41.4 ps on release 1.2's layout (m01) | +8.5 ps (`fft_tag[1]` into `u_sss_rx.beat_index_q[5]`) |
| setup at SS, func, 741 ps: at least +24.1 ps (`ubedal_cse`) | +25.0 ps | +44.6 ps |
| hold at FF, func and shift: at least +10.0 ps, no named fix | +10.1 ps | +10.2 ps in both modes (`u_sss_soft.high_q[0]`), no named fix |
| port skew, clk_core: at most 33.35 ps at every corner, from the tree's rules | 34.7 ps (named move) | 21.8 / 19.4 / 18.9 ps at SS / TT / FF |
| power on the workload, TT: at most 123 mW at 667 ps | 105.5 mW at 741 ps | 116.7 mW at 667 ps, 107.9 mW at 741 ps (estimates) |
| SLVT share: at most 35% | 3.2% | 17.2% of 84,865 cells |
| hold-repair buffers: at most 3,500, at most 500 on scan links | 3,287, 450 | 3,129, 401 on 392 links |
| spares: every kind per island, 1% to 2%, every flip-flop within 25 um, spare check | 43 islands, 1.27%, 22.3 um | spare check 16 of 16 |
| outline, pins, pin order: unchanged, `[frozen]` passes | 199.26 x 132.84 um | frozen 4 of 4 against release 1.2's floorplan |
| function: flag in the RTL | flag by ECO | bench 16 of 16 and gatesim 24 of 24 at each grade, equivalence proved, faults 8 of 8, coverage 99.7/99.3%, mutants 96.7/95% |
| register-file read and write-back, SS and FF, 667 ps | +164.0 / +65.7, +92.4 / +59.7 ps at 741 ps | read +93.9 / +61.9 ps, write-back +66.1 / +24.8 ps |
| sign-off: PASS for both on one layout, clean checkout, release bars | PASS (v04) | PASS for both without the release bars (s13); the release run has not been made |

## Release 1.3

Release 1.3 adds the status bit `saturated` (the interface's "Saturation
flag") to release 1.2's final layout without changing its base layers: 17
spare cells and 38 nets, no cell added, removed, moved or resized, M8 and M9
as released. Release 1.2's RTL and scripts stay as they are and still build
its database; the change to the RTL, the model and the bench is a patch in
`eco/saturated/`, which `make saturated-src` applies to a copy under
`build/saturated/src`. `make saturated` runs the ECO script
`eco/saturated/saturated.tcl` on release 1.2's final layout, and
`make saturated-layout` finishes it and writes its GDS and views into
`build/saturated/`. `make signoff` and `make release` build both layouts, the
patched sources and their synthesis, run the own checks on each
(`make own-checks-saturated` for the ECO's) and judge both configurations one
after the other. [doc/release.rst](doc/release.rst) gives the changes, the
figures against 1.2, what stays open and how 1.2, 1.1 and 1.0 are rebuilt;
the plan's "ECO for the saturation flag" gives the mapping to spares, and the
integration notes what changes for the chip (the ring field, the chain order,
the spare list). The runs are e03 (the ECO attempts), s09 and s10 (the first
sign-off runs of the ECO), s11 (the clean sign-off) and v04 (the release).
The layout pictures are still release 1.2's (run v03): the ECO moves no cell
and adds only a few short wires.

| target of release 1.3 | release 1.2 | release 1.3 (run v04; s11 the same) |
|---|---|---|
| cells added, removed, moved, resized: 0 each; nets rerouted at most 100; frozen passes | | 0, 0, 0, 0; 38 nets; frozen 23 of 23 |
| function: bench with the new cases on RTL and netlist; equivalence with the patched RTL | bit 86 reads 0 | bench 16 of 16 and gatesim 24 of 24; equivalence proved, 16,045 registers; faults of the flag 2 of 2 caught |
| setup at SS, func: at least +24.1 ps | +28.1 ps | +25.0 ps |
| hold at FF, func and shift: at least +10.0 ps | +10.1 ps | +10.1 ps |
| scan: 16 chains shift, the used spare flip-flops in them | 16 | 16 passed, chains 4, 7 and 10 grow to 1,043 (own checks) |
| spares: the used ones exactly those listed, the rest tied; reach | 1,278 unused | 17 used, spare check 22 of 22; islands 05 and 06 have no buffer left and are named (own checks) |
| power on the workload, TT: below 106.3 mW | 105.5 mW | 105.5 mW, estimate |
| coverage, mutants | 99.7 / 99.3%, 96.7 / 95% | 99.7 / 99.3%, 96.7 / 95% |
| sign-off: PASS for both configurations from one clean checkout, release bars | PASS (v03) | PASS for both (v04) |

Open in release 1.3, none of it a target: setup at SS has 0.9 ps over its
target; the worst path is the input-port path to
`u_passthrough.stage1_data[150]`, whose budget counts from the mean clock
arrival, and the three new flip-flops moved that mean. Two scan pads of the
ECO lie 24.2 and 33.1 um from their flip-flop, past the plan's 25 um, because
the nearer buffers were taken (run e03), and islands 05 and 06 have no
buffer left. A capture requested while a burst is paused keeps `ring_busy`
high until the burst's beats resume (over 67,000 cycles were seen), as the
interface allows. Run s11 was not one uninterrupted run: its first pass
judged the ECO configuration without the patched sources (the make target
lacked them, mended in d83faf5), and the ECO was judged again in the same
build; the release run v04 is uninterrupted.

## Release 1.2

Release 1.2 is commit 2813533, judged by run v03 (`SIGNOFF PASS`, 30 checks
with the release bars). It adds 43 islands of spare cells for metal-only fixes (1,278 cells,
1.27% of the placed standard-cell area, every flip-flop within 22.3 um
of an island that holds every kind), so that a late fix can be built from
gates near the logic it changes once the chip's base layers are fixed. The
spares are checked by `scripts/check_spares.py` in the own checks and by the CI
floorplan check, and `make views` lists them. The functional hold buffers are
split by cause (run b02), and the flow's repairs were set again for the new
layouts (run e02). [doc/release.rst](doc/release.rst) gives the changes, the
figures against 1.1, what stays open and how 1.1 and 1.0 are rebuilt
(commits 0ccb946 and 62f531e, `make release`). The runs are e02 (the layouts
tried), s07 (the first clean sign-off run, which failed the port skew by
0.25 ps, mended by a scripted move in `eco/`), s08 (the clean sign-off run
that wrote the record) and v03 (the release).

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

This table is release 1.2's layout, which release 1.3 keeps as its base, at
741 ps; release 1.4's targets and their state are in the table above;
the ECO's figures are in the release 1.3 table above. Layout figures come
from run s08 (commit b215974, RTL frozen at 19f0207) and the project's own
checks on the same layout; the release runs v03 (commit 2813533) and v04
(release 1.3) and the sign-off run s11 rebuilt the same ECO database and gave
the same figures. Bench figures come from the bench at the current commit. Runs
are recorded in [runs/](runs/), and the figures of the last whole run in
[runs/signoff.csv](runs/signoff.csv). The release 1.2 targets compare with
release 1.1 (run s06).

| target | limit | result | run |
|---|---|---|---|
| core clock, setup at SS (func) | 741 ps, slack >= 0; release 1.2: at least +24.1 ps | +28.1 ps (1.1: +26.2) | s08 |
| hold at FF (func and shift) | slack >= 0; release 1.2: at least +10.0 ps | +10.1 ps in both modes (1.1: +10.5) | s08 |
| shift mode, both clocks at 10 ns | slack >= 0 | setup +283.1 ps, hold +10.1 ps | s08 |
| spare cells | every kind in every island; 1% to 2% of the placed standard-cell area; every flip-flop within 25 um of an island; own check passes | 43 islands, 1,278 cells, 174.0 um2 (1.27%); worst flip-flop 22.3 um from a complete island; own check passed | s08 own checks |
| hold-repair buffers | at most 3,500, at most 500 on scan links | 3,287, 450 on 440 scan links (1.1: 2,708 and 341); functional ones all from skew, none short | s08 own checks; e02, b02 |
| uncertainty 25 / 10 ps, 5% OCV, port budgets | as specified | sdc, constrained, exceptions passed | s08 |
| ring clock, asynchronous | 10 ns | crossings passed | s08 |
| outline | 3:2, wider than tall, 62% at start; die area 26,469 to 26,470 um2 | 199.26 x 132.84 um (26,470 um2), 61.9% at start | s08 |
| signal layers | M2 to M7 | no signal shape on M8 or M9 | s08 |
| static IR drop | 3% per rail | 1.41% on the worst rail (SRAM power as configured, an estimate) | s08 |
| SLVT share | at most 35% | 3.2% of cells | s08 own checks |
| placed cells | about 85,000 (an estimate) | 84,025, of them 1,278 spares | s08 own checks |
| pass-through | exactly two stages | 257 bits through 2 registers each | s08 own checks |
| lane offset cycles | at most 32.0 | 32.000, timed by the bench at each pass start and equal to the status fields (also at one beat every 2.5 cycles) | bench `workload`, `rate25`; w01 |
| candidate latency | at most 1,000 cycles | 863, worst of 25 candidates, from the last response beat in to the result word out | bench `workload`; w01 |
| transform cycles | at most 240 | 225, timed by the bench from first read to last write and equal to the status field | bench `workload`; w01 |
| register file read, write-back | slack at SS and FF | read +164.0 ps setup SS, +65.7 ps hold FF; write-back +92.4 / +59.7 ps | s08 own checks |
| coverage | 90% lines and branches | 99.7%, 99.3% | s08 |
| mutants | 85% and 70% caught | 96.7% and 95%; the survivor (ce_sss_q stuck at 1) is argued equivalent | s08 |
| scan | 16 chains, shift through each | 16 passed | s08 own checks |
| DRC, LVS | no marker beyond a stock block's | passed (the deck ran on a sample of windows; 48,545 markers in rules that stock blocks break) | s08 |
| electrical (slew, capacitance, port buffers) | Liberty and SDC limits | passed | s08 |
| clock slew | 60 ps at registers' clock pins at TT (sign-off's clocks check) | 49.4 ps at TT; own check at every corner and mode, 109.6 ps worst at a buffer input | s08 |
| port skew, clk_core | 5% of the period (37.05 ps) | 34.7 ps at SS (1.1: 28.2; s07: 37.3, failed) | s08 |
| clock skew, clk_core | every register within 37 ps of the mean (own check); release 1.2: latest at most 36.2 ps after it | 223.2 to 289.8 ps around 255.9 ps at SS (latest +33.9 ps, 1.1: +31.1) | s08 own checks |
| power on the workload | release 1.2: below 106.3 mW, with the spares' own share | 105.5 mW at TT (1.1: 105.2; SRAM power as configured, an estimate); the spares leak 0.18 uW | s08 |
| sign-off | SIGNOFF PASS from a clean checkout | PASS, 29 checks (s08); PASS, 30 checks with the release bars (v03) | s08, v03 |

## Closed and open

Closed: the specification, reference model, full RTL at 10 lanes, the
self-checking bench (bit-exact against the model), constraints for both modes,
the flow from synthesis through scan, spare cells, clock trees, routing, the
ECO stage on the routed database, fill and GDS, the hand-off views (LEF,
Liberty at SS, TT and FF, SPEF, SDC, netlist, GDS, the scan chain order and
the spare list), and sign-off of the block inside the frozen outline with its
own checks, from one `make signoff` on a clean checkout (s08 for release
1.2's layout, s11 for both configurations), release 1.0 (v01), release 1.1
(v02), release 1.2 (v03) and release 1.3 (v04). Release 1.3's ring image bit
86 (`saturated`) was a metal-only ECO on the spare cells with its own sign-off
configuration, patch, bench cases, faults and own checks, kept in its commit
d83faf5; from release 1.4 on it is RTL, with the same bench cases and faults.
For release 1.4: the flag in the RTL with bench, faults, coverage and mutants
passing (run f01), both grades' configurations and constraints, the plan's
section on the grade with its review, the gap record m01, the flow runs
g01 to g11 and the clean sign-off of both configurations on one layout (s12),
then the ring and FFT receiver mends with their bench sweeps and faults, the
late-gate rule of the tree (c01) and the clean sign-off of both
configurations on the rebuilt layout (s13).
In
release 1.2 the spare cells are in the flow and met their targets in runs s08
and v03: 43 islands with every kind, 1.27% of the
placed standard-cell area, every flip-flop within 22.3 um of an island, the
spare check in the own checks and the islands in the CI floorplan check; the
functional hold buffers are split by cause (run b02). The design review's findings are each
covered by a run. The RTL was frozen at commit 19f0207 and again, with the
saturation flag, for release 1.4; the outline (199.26 x 132.84 um) is a goal
of the limits of both grades.

Open: release 1.4 (the 1.5 GHz grade), whose state is in its table above.
The release run (`make release` from a clean checkout) and the release notes'
1.4 section have not been made. Hold at FF is +10.2 ps, 0.2 ps over the
target, and the router still reads short gated copies up to about 2.4 ps
better than sign-off (s12), so the margin is thin. The SRAM clock copies that
move up the tree reach far on upper nets: 122.5 ps of slew at the input of
`clk_sram_buffer_7` at SS (registers' worst 43.7 ps; no limit applies there),
and about 9 ps later on every register's mean. The bench's resets run fails
early at 4 lanes ("no point with burst 12 in the source and a response on the
FFT port"), before and after the mends; the layout is built at 10 lanes, and
the new ring sweeps passed at 4 and 16 lanes when run alone. In run s13 the
bench's twelve runs took 61 s in sign-off's build against its 40 s guide (a
note, not a failure), so gatesim and mutants run slower. Nothing
else is open that release 1.3 or 1.2 must reach; release 1.3's thin
margins are listed under "Release 1.3" above. For release 1.2's layout, the thinnest margins
are hold at FF (+10.1 ps, on
`u_sss_soft.high_q[25]`; the router's margin of 11 ps rests on a measured
difference to sign-off of 0.4 ps in the median and at most 2.2 ps, and one
register that sign-off read 0.1 ps short of 10 ps holds by a delay cell from
`eco/`), the port skew (the pass-through stage 1 registers sit late on purpose, since
their inputs need the setup, and one of them holds the limit by a scripted
move in `eco/`) and
the scan links (450 hold buffers against 500). The hold-repair buffers vary
from layout to layout by several hundred (2,230 to 3,506 over the layouts of
run e02), most of it in the functional class: the ingest queue and the peak
unit's held accumulators sit behind clock gates and capture straight copies of
registers on plain leaves, and took 370 to 570 and 200 to 460 buffers. A rule
that lifts such gates found none at the clock-tree step, where they still meet
hold, and was withdrawn. The input-port registers still need 854 hold buffers
(port skew window, run e01). SRAM timing, power and drop rest on typical views
and configured power, so those figures are estimates, and the DRC deck ran on
a sample of windows as the command draws them. The bench times passes and
transforms itself only in its own script's build, since the sign-off command's
bench may not reach inside the design; there the figures come from the status
fields. The bench's runs take about 34 s on a quiet machine against a 40 s
budget, and the sign-off command's slower build notes 68 s. The mutant
survivor is argued equivalent, not proved. The scan chain order changes with
every layout, so a test program must take it from the views of the layout it
tests. The spare check sums the spares' leakage from the state-average
Liberty figure, not for inputs tied low, and does not check their legality,
routing or supply pins, which sign-off's placement, DRC and LVS checks cover.

## Use

| command | what it does |
|---|---|
| `make synth` | synthesis at the slow corner, with a cell count per unit |
| `make place` | floorplan, power grid, scan swap and stitching, placement, spare cells |
| `make route` | clock trees, timing repair, global and detailed routing |
| `make eco` | the ECO stage on the routed database: fixes in `eco/*.tcl`, repair on extracted wires, routing of what changed |
| `make final gds` | fill, final DEF and netlist, GDS |
| `make views` | abstract, Liberty at SS, TT and FF, SPEF, SDC, netlist, GDS, scan chain order and spare list in `build/views` |
| `make picture` | the placed and routed layout pictures in `doc/` |
| `make signoff` | the layout through GDS and views, release 1.2's floorplan as the reference of the frozen pins (`make reference`, from commit 2813533), the 1.5 GHz grade's design description (`make grade-design`), the project's own checks and the whole sign-off run of both grades' configurations one after the other, whose figures go to `runs/signoff.csv` |
| `make release` | the same with the release bars, under which nothing may be open |
| `make ci` | what CI runs (see below) |

The test command is `make ci` (CI calls it through `.ci/run`). It runs the
reference model's self-check, the bench script's own runs (with the probes
that time passes and transforms), the sign-off command's lock, design, bench,
mutation and coverage checks of the 741 ps configuration and the lock check of
the 1.5 GHz one, the flow at full size at 667 ps through detailed routing
and the ECO stage, the early sign-off run on the placed design, the equivalence check of the
routed netlist against the RTL, the layout checks and the floorplan check (spare islands
included), and
ends with a line `ci: N passed, M failed`. It took 35 minutes on the CI
machine for the last landing (17.8 minutes before the flow ran at 667 ps).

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
