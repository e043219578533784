Releases
========

Release 1.3
-----------

Release 1.3 of ``ubedal_cse`` is release 1.2's final layout with one
metal-only change, ring image bit 86, ``saturated`` (the interface's
"Saturation flag"): the host now sees that the ingest clamped a product part
since the last capture. It is built from commit d83faf5. Release 1.2's RTL,
scripts and database are unchanged (its ECO stage still writes the database
of runs s08 and v03, checksum 18def6d5...); the change to the RTL, the model
and the bench is the patch ``eco/saturated/saturated.patch``, and the ECO
script ``eco/saturated/saturated.tcl`` builds it from 17 spare cells and 38
rerouted nets. One ``make release`` from a clean checkout of d83faf5 (run v04)
built both layouts, passed every own check of both and gave, with the
release bars::

    SIGNOFF PASS ubedal_cse: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS ubedal_cse-saturated: 31 passed; not applicable: antenna, rebuilt, levels

The run before it, s11 (a clean ``make signoff --record`` of 100b596, with
the ECO configuration judged again after d83faf5 in the same build), gave
the same figures and left ``runs/signoff.csv`` as runs s08 and s10 had
written it.

What changed
~~~~~~~~~~~~

* Function: ring image bit 86 reads ``saturated``, set by a clamp of either
  part of a product, taken and cleared by a capture, cleared by a core reset,
  kept by a ring reset alone. A clamp in a capture's own cycle goes to the
  next capture. Bits 95:87 still read 0. The design review's rows E1 to E8
  give the cases and the runs that cover them.
* RTL (in the patch): ``part_clamp`` in ``cse_ingest``, ``saturated`` and
  ``saturated_frozen`` in ``cse_config``, and the clamp wired from the ingest
  to the configuration registers; the model reports clamps and the flag, and
  the bench checks bit 86 on every capture of every run, with directed cases
  in ``cfg2`` and ``resets``.
* Layout: 17 spares in islands 02, 04, 05, 06, 07, 10 and 13 (three
  flip-flops, one OA21, one AO21, two NOR2, three inverters, seven buffers);
  38 nets changed, each named in the ECO configuration's ``[frozen]`` table;
  no cell added, removed, moved or resized, fill included; M8 and M9 as
  released. The three new flip-flops are spliced into chains 4, 7 and 10.
  The plan's "ECO for the saturation flag" gives the mapping, and run e03 the
  attempts, the spares' places and the new paths' slack.
* Sign-off: the configuration ``signoff/ubedal_cse_saturated.toml`` judges the
  ECO's layout against the patched design, with the same locked limits and
  modes (``signoff/ubedal_cse_common.toml`` holds what both configurations
  share), release 1.2's layout as the frozen start, and two faults of the
  flag that the bench catches.
* Make: ``make signoff`` and ``make release`` build release 1.2's layout,
  then the patched sources, their synthesis and the ECO, run both sets of own
  checks, and judge both configurations one after the other (one whole run
  peaked at 43.5 GB, so two side by side do not fit this machine's 47 GB).

Figures against 1.2
~~~~~~~~~~~~~~~~~~~

The figures of 1.3 are the ECO configuration's in run v04; run s11 gave the
same.

.. list-table::
   :header-rows: 1

   * - figure
     - target of release 1.3
     - release 1.2
     - release 1.3
   * - cells added, removed, moved, resized; nets rerouted
     - 0 each; at most 100
     - none
     - 0, 0, 0, 0; 38 (``frozen`` 23 of 23)
   * - function
     - bench with the new cases on RTL and netlist; equivalence with the
       patched RTL
     - bit 86 reads 0
     - bench 16 of 16, gatesim 24 of 24; equivalence proved (16,045
       registers)
   * - setup at SS, func / shift
     - at least +24.1 ps
     - +28.1 / +283.1 ps
     - +25.0 / +282.5 ps
   * - hold at FF, func and shift
     - at least +10.0 ps
     - +10.1 ps
     - +10.1 ps
   * - scan
     - 16 chains shift, the used spare flip-flops in them
     - 16 chains, 16,042 flip-flops
     - 16 chains shift, 16,045 flip-flops; chains 4, 7 and 10 grow to 1,043
   * - spares
     - the used ones exactly those listed, the rest tied
     - 1,278 unused
     - 17 used, 1,261 tied; spare check 22 of 22; islands 05 and 06 have no
       ``BUFx2`` left
   * - power on the workload, TT
     - below 106.3 mW
     - 105.48 mW (estimate)
     - 105.49 mW (estimate)
   * - coverage, mutants
     - within the limits
     - 99.7 / 99.3%; 96.7 / 95%
     - 99.7 / 99.3%; 96.7 / 95% (patched RTL and bench)
   * - port skew, clock slew, IR drop, SLVT
     - 37.05 ps, 60 ps, 3%, 35%
     - 34.7 ps, 49.4 ps, 1.41%, 3.2%
     - 34.7 ps, 49.4 ps, 1.41%, 3.2%
   * - bench figures
     - 32.0, 1,000, 240 cycles
     - 32.000, 863, 225
     - 32.000, 863, 225

Release 1.2's own figures in the same run equal s08's.

What stays open
~~~~~~~~~~~~~~~

* Setup at SS has 0.9 ps over its target. The worst path is the input-port
  path to ``u_passthrough.stage1_data[150]``; the port budgets count from the
  mean clock arrival, and the three new flip-flops moved that mean. A fix
  would move a pass-through register, which the metal-only rule forbids.
* Two scan pads lie 24.2 and 33.1 um from their flip-flop, past the plan's
  25 um, because island 05's buffers were taken (run e03). Islands 05 and 06
  have no buffer left for a later fix.
* A capture requested while a burst is paused keeps ``ring_busy`` high until
  the burst's beats resume, as the interface allows.
* The limitations of releases 1.0 to 1.2 below still hold.

Rebuilding 1.2, 1.1 and 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each earlier release stays buildable from its commit::

    git checkout 2813533    # release 1.2; 0ccb946 for 1.1, 62f531e for 1.0
    ln -s /path/to/an/empty/folder build
    make release

The 1.3 release run builds release 1.2's database itself, and it had the
checksum of s08 and v03 (18def6d58140bf0803d4624e9d07adca). A clean checkout
of 2813533 ran ``make eco`` beside run s11 and wrote the same database.
Commits 0ccb946 and 62f531e were last rebuilt beside the 1.2 release run
(their ECO databases 5d4628787b8f... and d76329f732d0...); they were not run
again for 1.3.

Release 1.2
-----------

Release 1.2 of ``ubedal_cse`` is the layout of release 1.1 with 43 islands of
spare cells for metal-only fixes, built from commit 2813533. The RTL (frozen
at 19f0207, 10 lanes), the outline, the constraints, the bench and the port
budgets are those of 1.1, and the final netlist, spares included, is proved
equal to the RTL. One ``make release`` from a clean checkout of 2813533 (run
v03) passed every own check and gave, with the release bars::

    SIGNOFF PASS ubedal_cse: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its ECO database equals that of run s08 (a clean ``make signoff --record`` of
commit b215974, which wrote ``runs/signoff.csv``). The run before s08 (s07,
commit 42c04c2) had failed the port skew by 0.25 ps at
``u_passthrough.stage1_data[157]``, which ``eco/port_skew_stage1.tcl`` mended.

What changed
~~~~~~~~~~~~

* A placement step after repair (``flow/spares.tcl``) places 43 islands of
  spare cells on a staggered grid, 1,278 cells and 174.0 um2 in all, each
  island with scan flip-flops, inverters, buffers, NAND2, NOR2, AO21, OA21,
  AO22, OA22, XOR2 and XNOR2, every input tied low through its own TIELO and
  every output open. The plan's "Spare cells" gives the kinds, the grid and how
  a fix uses them, and the integration notes give the names.
* ``make own-checks`` runs ``scripts/check_spares.py`` on the final netlist and
  DEF, the CI floorplan check holds the islands' places, and ``make views``
  writes the list of islands and spares.
* The hold-buffer count splits the functional class by cause
  (``scripts/hold_causes.tcl``, run b02).
* The hold repair of the clock-tree and routing steps keeps nothing in hand,
  and their setup repair aims 15 ps. The ECO stage aims 24 ps of setup and
  repairs the input-port registers' hold against 15 ps of uncertainty.
* Each SRAM clock copy moves up the tree until the SRAM leads its input
  registers by 20 ps at FF.
* Every buffer of the scan_en tree is held from placement on.
* ``eco/hold_fht_bank_slot.tcl`` puts one delay cell in front of
  ``u_fht.b_bank_slot[3]``.

The spares themselves call for the first two items only. The others came from
the layouts with spares (run e02): each new layout moved the clock tree and
the hold repair enough to miss a target that 1.1 had met, and the record gives
the miss and the fix for each.

Figures against 1.1
~~~~~~~~~~~~~~~~~~~

The figures of 1.2 are those of run s08, and run v03 gave the same.

.. list-table::
   :header-rows: 1

   * - figure
     - limit or target
     - release 1.1
     - release 1.2
   * - spare cells
     - every kind in every island; 1% to 2% of the placed standard-cell area;
       every flip-flop within 25 um of an island
     - none
     - 43 islands, 1,278 cells, 1.27% of the placed standard-cell area; worst flip-flop 22.3 um
   * - hold-repair buffers, all / on scan links
     - at most 3,500 / 500
     - 2,708 / 341
     - 3,287 / 450 (on 440 links)
   * - hold at FF, func and shift
     - at least +10.0 ps
     - +10.5 ps
     - +10.1 ps
   * - setup at SS, func / shift
     - at least +24.1 ps
     - +26.2 / +300.6 ps
     - +28.1 / +283.1 ps
   * - latest ``clk_core`` register after the mean, SS
     - at most 36.2 ps
     - 31.1 ps
     - 33.9 ps
   * - power on the workload, TT
     - below 106.3 mW
     - 105.2 mW (estimate)
     - 105.5 mW (estimate); the spares' own leakage 0.18 uW
   * - placed cells
     - about 85,000
     - 81,909 (SLVT 3.2%)
     - 84,025 with 1,278 spares (SLVT 3.2%)
   * - static drop, VDD / VSS
     - 3% per rail
     - 1.43% / 1.37% (estimate)
     - 1.41% (worst rail, estimate)
   * - port skew, clock slew
     - 37.05 ps, 60 ps
     - 28.2 ps at SS, 45.5 ps at TT
     - 34.7 ps at SS, 49.4 ps at TT
   * - coverage, mutants
     - 90%; 85% / 70%
     - 99.7 / 99.3%; 96.7 / 95%
     - 99.7 / 99.3%; 96.7 / 95%

The hold-repair buffers are the router's ``hold<N>`` cells. The delay cell
from ``eco/`` (``eco_hold_bank_slot1``) comes on top. Of the 3,287, 1,899
protect functional data pins, all of them because the capture register is
clocked later than the launch register (run b02 splits 1.0 and 1.1 the same
way).

What stays open
~~~~~~~~~~~~~~~

* The port skew holds its limit at one pass-through stage 1 register by a
  scripted move in ``eco/``: these registers sit late on purpose, since their
  inputs need the setup, and the port leaves of the clock-tree step move
  registers only earlier.
* Hold at FF has 0.1 ps over the target, and the scan links 50 hold buffers
  inside their bound.
* The hold-buffer count varies by several hundred from layout to layout (run
  e02), most of it at the ingest queue and the peak unit's held accumulators,
  both behind clock gates.
* The limitations of releases 1.0 and 1.1 below still hold.

Rebuilding 1.1 and 1.0
~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 stays buildable from its commit, and 1.0 from its own::

    git checkout 0ccb946    # release 1.1; 62f531e for release 1.0
    ln -s /path/to/an/empty/folder build
    make release

Beside the release run of 1.2, a clean checkout of 0ccb946 was built through
the ECO stage (``make eco``) and gave the ECO database of runs s06 and v02
again (checksum 5d4628787b8f600ac1b0c0460bb34424), the third clean checkout
to do so. Commit 62f531e gave that of v01 (d76329f732d0353f48720c5c67125bf9)
from its release run and again beside v02. Neither whole ``make release`` was
run again for 1.2.

Release 1.1
-----------

Release 1.1 of ``ubedal_cse`` is the layout of release 1.0 with most of its
hold-repair buffers taken out, built from commit 0ccb946. The RTL (frozen at
19f0207, 10 lanes), the outline, the constraints, the bench and the port
budgets are those of 1.0, and the final netlist is proved equal to the RTL as
before. One ``make release`` from a clean checkout built and judged it (run
v02 in ``runs/``)::

    SIGNOFF PASS ubedal_cse: 30 passed; not applicable: frozen, antenna, rebuilt, levels

What changed
~~~~~~~~~~~~

* The scan chains are ordered again once the clock tree stands: leaf by leaf,
  with a nearby, earlier-clocked flip-flop moved in behind a fast launch
  flip-flop. Release 1.0 stitched them by location across leaves.
* Each SRAM's clock buffer hangs two levels above its neighbours' leaf, so the
  macros are clocked before the flip-flops that feed them.
* The input-port registers and the pass-through stage behind them hang on
  earlier leaves, within the port skew limit.
* Hold repair may use the kit's delay cells (HB1 to HB4).
* The flow's fast-corner timing links the fast SIMPLE RVT library, so that it
  times every arc of XOR2 and XNOR2 as sign-off does; its hold margin after
  routing is 11 ps, set from the measured difference to sign-off.
* ``make own-checks`` counts the hold-repair buffers by what they protect and
  by unit (``scripts/hold_buffers.py``), and fails above 3,500 of them or
  above 500 on scan links.

Figures against 1.0
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - limit or target
     - release 1.0
     - release 1.1
   * - hold-repair buffers, all / on scan links
     - at most 3,500 / 500
     - 7,751 / 4,973
     - 2,708 / 341
   * - hold at FF, func and shift
     - at least +10.0 ps
     - +8.4 ps
     - +10.5 ps
   * - setup at SS, func / shift
     - at least +24.1 ps
     - +24.1 / +278.6 ps
     - +26.2 / +300.6 ps
   * - latest ``clk_core`` register after the mean, SS
     - at most 36.2 ps
     - 36.2 ps
     - 31.1 ps
   * - power on the workload, TT
     - below 106.3 mW
     - 106.3 mW (estimate)
     - 105.2 mW (estimate)
   * - placed cells
     - about 85,000
     - 86,351 (SLVT 2.9%)
     - 81,909 (SLVT 3.2%)
   * - static drop, VDD / VSS
     - 3% per rail
     - 1.50% / 1.36%
     - 1.43% / 1.37% (estimate)
   * - port skew, clock slew
     - 37.05 ps, 60 ps
     - 27.3 ps at SS, 45.5 ps at TT
     - 28.2 ps at SS, 45.5 ps at TT
   * - coverage, mutants
     - 90%; 85% / 70%
     - 99.7 / 99.3%; 96.7 / 95%
     - 99.7 / 99.3%; 96.7 / 95%
   * - scan wire between linked registers
     - none
     - 30.7 mm
     - 35.3 mm

The layout figures of 1.1 come from run s06 and equal the release run's. Of
the 2,708 hold buffers, 796 protect input-port registers, 317 SRAM inputs and
1,177 functional data pins (``build/reports/hold_buffers.txt`` lists them by
unit).

What stays open
~~~~~~~~~~~~~~~

* Hold at FF has 0.5 ps over the target, on scan links. The flow's hold
  margin rests on the difference to sign-off measured on one layout.
* The input-port registers still need 796 hold buffers: the port skew limit
  keeps their clocks from closing the derate's 15 ps and the margin.
* The hold buffers at functional data pins rose from 527 to 1,177, and their
  causes were not split.
* The scan chain order now follows the clock tree, so it changes with each
  layout, and the chip's test program must take it from the views.
* The limitations of release 1.0 below still hold, except the two thin margins
  it names.

Rebuilding 1.0
~~~~~~~~~~~~~~

Release 1.0 stays buildable from its commit::

    git checkout 62f531e
    ln -s /path/to/an/empty/folder build
    make release

The flow of that commit, rebuilt from a clean checkout through the ECO stage
alongside release 1.1, wrote an ECO database with the checksum of run v01
(d76329f732d0353f48720c5c67125bf9), so it gives 1.0's layout. The whole
``make release`` of 1.0 was not run again.

Release 1.0
-----------

Release 1.0 of ``ubedal_cse`` is the flat ASAP7 hard macro built from commit
62f531e, with the RTL frozen at commit 19f0207 and 10 correlator lanes. It was
built and judged from a clean checkout by one ``make release``, which ran the
flow from synthesis through the ECO stage, fill and GDS, wrote and read back
the hand-off views, ran the project's own checks and then the sign-off command
with the release bars (run v01 in ``runs/``)::

    SIGNOFF PASS ubedal_cse: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Views
~~~~~

``make views`` writes every view into ``build/views``. None of them is
committed, since each is rebuilt from the committed flow.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``ubedal_cse.gds``
     - layout, with the SRAMs as empty cells to be filled or black-boxed at
       chip level
   * - ``ubedal_cse.lef``
     - abstract, 199.26 x 132.84 um, signal pins on M4 and M5, supply pins on
       M8 and M9
   * - ``ubedal_cse_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing models of the functional mode, one corner each
   * - ``ubedal_cse.v``
     - signed-off netlist
   * - ``ubedal_cse_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics of the routed layout
   * - ``ubedal_cse.sdc``, ``ubedal_cse_shift.sdc``
     - constraints of the functional and the shift mode
   * - ``ubedal_cse_scan_chains.txt``
     - order and inversion count of the 16 scan chains

``doc/integration.rst`` says what each view is for, how it was checked, and
what the chip must provide.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.0
   * - setup at SS, func / shift
     - slack >= 0
     - +24.1 ps / +278.6 ps
   * - hold at FF, both modes
     - slack >= 0
     - +8.4 ps
   * - outline
     - 26,469 to 26,470 um2
     - 199.26 x 132.84 um, 26,470 um2
   * - placed cells
     - about 85,000
     - 86,351 (SLVT 2.9%)
   * - static drop, VDD / VSS
     - 3% per rail
     - 1.50% / 1.36% (estimate)
   * - power on the workload
     - recorded
     - 106.3 mW at TT (estimate)
   * - lane offset, candidate latency, transform
     - 32.0, 1,000, 240 cycles
     - 32.000, 863, 225 cycles
   * - coverage, lines / branches
     - 90%
     - 99.7% / 99.3%
   * - mutants, all / control
     - 85% / 70%
     - 96.7% / 95%
   * - port skew, clock slew
     - 37.05 ps, 60 ps
     - 27.3 ps at SS, 45.5 ps at TT

The register file's worst read and write-back paths are in run p01, and the
workload's figures, timed by the bench itself, in run w01.

Limitations
~~~~~~~~~~~

* SRAM timing, power and drop rest on the kit's typical-only SRAM views and on
  the SRAM power that the specification gives, so those figures are
  estimates.
* The DRC deck ran on 56 of the die's 280 windows, as the sign-off command
  draws them, and
  markers in rules that stock blocks also break were not judged.
* One mutant (``ce_sss_q`` stuck at 1) survives. It is argued equivalent, not
  proved.
* The bench times passes and transforms itself only in the bench script's own
  build, which carries probes into the design. The sign-off command's bench
  may not reach inside the design, so its figures, and the goals on them, come
  from the status fields, checked there only by a window on the port timing.
* The bench's twelve runs take about 34 s together on a quiet machine, against
  the 40 s budget, and more beside other jobs. The sign-off command's own
  build takes longer and notes it.
* The timing models carry the block's 5% derate in their setup and hold checks
  but not in their clock-to-output arcs, timing exceptions written with
  ``-to`` or ``-through`` do not reach them, and they cover the functional mode
  only. The three SPEF files come from one set of extraction rules.
* Margins are thin in two places: hold at FF (+8.4 ps) and the project's own
  skew bound, where the latest ``clk_core`` register arrives 36.2 ps after the
  mean against 37 ps.
