Release 1.0
===========

Release 1.0 of ``ubedal_cse`` is the flat ASAP7 hard macro built from commit
62f531e, with the RTL frozen at commit 19f0207 and 10 correlator lanes. It was
built and judged from a clean checkout by one ``make release``, which ran the
flow from synthesis through the ECO stage, fill and GDS, wrote and read back
the hand-off views, ran the project's own checks and then the sign-off command
with the release bars (run v01 in ``runs/``)::

    SIGNOFF PASS ubedal_cse: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Views
-----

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
-------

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
-----------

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
