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
