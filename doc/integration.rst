Integration notes
=================

``ubedal_cse`` is delivered as a flat hard macro with 10 correlator lanes. This
page lists what the chip level must provide and what it can rely on. Port
behaviour and the register ring are specified in ``doc/interface.rst``.

Views
-----

``make gds`` writes the layout and netlist under ``build/final/``. The GDS holds
the standard cells as instances and leaves the nine SRAM macros as empty cells
to be filled from the kit at the chip level. The constraints are
``constraints/func.sdc`` and ``constraints/shift.sdc``, in ps and fF.

Hand-off views
--------------

``make views`` writes the views that the chip level reads into
``build/views/``, from the routed and filled layout of ``make final``. It ends
with a read-back check, and ``make signoff`` runs it too.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``ubedal_cse.lef``
     - abstract with the outline, the signal pins on M4 and M5, the supply pins
       ``VDD`` and ``VSS`` as the M8 and M9 straps, and obstructions
   * - ``ubedal_cse_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model of the block at each corner, library ``ubedal_cse_ss`` and
       so on, cell ``ubedal_cse``
   * - ``ubedal_cse_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - extracted parasitics of the routed block at each corner
   * - ``ubedal_cse.sdc``, ``ubedal_cse_shift.sdc``
     - functional and shift constraints as resolved on the routed layout
   * - ``ubedal_cse.v``, ``ubedal_cse.gds``
     - copies of the routed netlist and the layout from ``build/final/``

Each corner's model is written in a session that holds that corner's libraries
alone, because with a second corner loaded the fast model took the slow
clock-to-output, which would hide hold misses at the chip level. The model is
timed on the extracted parasitics that are handed over with it, with the clocks
propagated, so every arc contains the block's own clock tree. The SRAMs have
one Liberty view, which is used at every corner.

The models leave out the port drivers of ``constraints/environment.sdc``, since
a driver in the block's constraints would be counted into every arc and the
chip level brings its own. The views step sets the Tcl variable
``::port_drivers`` to 0 before it reads the constraints, and every other reader
gets the drivers as before. The output loads (4 fF) stay.

Some points to note when the views are used:

* The setup and hold checks of the models already contain the block's 5%
  on-chip-variation derate (10% on the SRAMs), while the clock-to-output arcs
  do not. A chip-level derate on the ``ubedal_cse`` cell adds to the first.
* Exceptions written with ``-to`` or ``-through`` do not reach the models. The
  false path to ``scan_out`` and the bounds into the synchronizers are
  therefore missing from them, so the models are tighter there than the block.
* The kit has one set of extraction rules, so the three SPEF files carry the
  same resistances and capacitances. They are still written one per corner so
  that the chip level reads each with its own corner.
* The written constraints give each port budget a reference pin, the clock pin
  of the register nearest the mean clock arrival at SS. Sign-off resolves the
  source constraints again at each corner and can pick a neighbouring register.

The check reads every view back. It fails when a view is missing or empty,
when a model or a SPEF file does not parse, when the abstract's signal pins
differ from the netlist's ports or lie outside M2 to M7, when the
clock-to-output of ``res_valid`` does not fall from SS to TT to FF, when the
setup of ``res_ready`` is the same at every corner, when the three SPEF files
hold different numbers of nets, and when a driver with a load has no
parasitics. As an example, the layout of run s04 gives these first table
entries (least slew and load, in ps):

.. list-table::
   :header-rows: 1

   * - corner
     - ``res_valid`` clock-to-output
     - ``res_ready`` setup
   * - SS
     - 459.5
     - 115.9
   * - TT
     - 338.9
     - 67.9
   * - FF
     - 271.2
     - 43.5

Outline and pins
----------------

The macro is a 3:2 rectangle, wider than tall (199.26 x 132.84 um at 10 lanes).
Signal pins lie on M4 (horizontal edges) and M5 (vertical edges):

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - south
     - ``cap_*``, ``pt_in_*``
   * - north
     - ``pt_out_*``, each bit straight above its ``pt_in_*`` bit
   * - east
     - ``fft_*``, ``cand_*``
   * - west
     - ``res_*``, ``ring_*``, ``clk_core``, ``clk_ring``, ``rst_*``, ``scan_*``

Signals use M2 to M7 only. M8 and M9 carry the supply straps, which are the
block's power pins; the chip grid connects to them from above.

Clocks and resets
-----------------

``clk_core`` runs at 741 ps and ``clk_ring`` at 10 ns, asynchronous to each
other. Both must run during a reset. Each reset pin is asynchronous and must be
held low for at least 80 ns (8 ``clk_ring`` cycles). The core reset leaves the
pass-through stream untouched, so the demodulator never loses a word when the
engine alone is reset.

Neighbours
----------

* The capture source sends at most one beat every two cycles, marks the first
  beat of each burst on ``cap_tuser[0]`` with the burst number in
  ``cap_tuser[8:1]``, and ends each burst with ``cap_tlast``.
* The FFT answers requests in the order it accepted them, echoes each request's
  tag, sends 254 beats for a candidate and one beat for a flush request, and
  sends a flush response only for a flush request.
* The host shifts the register ring only while ``ring_busy`` is low, and loads
  the reference memory at boot, one word an update.
* A candidate's result leaves within 1,000 cycles of its last subcarrier only
  while the result stream is drained; a held ``res_ready`` stalls the decoder.

Port timing
-----------

The block leaves the outside the budgets of ``doc/interface.rst`` ("Port
timing"), counted from the mean clock arrival at the block's registers. The
chip's clock tree should deliver ``clk_core`` to the pin with the latency that
its neighbours' budgets assume.

Test
----

Scan has 16 chains: 0 to 14 on ``clk_core`` and 15 on ``clk_ring``. In shift
mode ``scan_en`` is 1 and both clocks run at 10 ns. The flip-flops of the scan
cells give only an inverted output, so each chain inverts a pattern an odd or
even number of times; ``build/scan/chains.txt`` lists the order and the
inversions of every chain.

Power
-----

For IR analysis each SRAM is taken at 4 mW (256x128), 3 mW (256x64) or 1 mW
(smaller), and the static drop is held within 3% per rail inside the block.
The chip level adds its own drop on top of this.
