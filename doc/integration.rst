Integration notes
=================

``ubedal_cse`` is delivered as a flat ASAP7 hard macro of 199.26 x 132.84 um
with 10 correlator lanes. Ten is the default of ``LANES`` in the RTL frozen at
commit 19f0207, and synthesis takes it as it is. The macro holds nine SRAMs and
84,865 placed cells in release 1.4's layout, runs its core clock at 741 ps
or 667 ps by grade, and was signed off for both grades in run s13. This page covers what the chip level receives and what it must provide.
Port behaviour and the register ring are specified in ``doc/interface.rst``,
and the floorplan, grid and clock tree are derived in ``doc/plan.rst``.

Hand-off views
--------------

``make views`` writes the views into ``build/views/`` from the routed and
filled layout of ``make final`` and then reads each of them back.
``make signoff`` builds them as well.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - corner and mode
     - use at the chip level
   * - layout
     - ``ubedal_cse.gds``
     - 
     - GDS merge, DRC and LVS
   * - abstract
     - ``ubedal_cse.lef``
     - 
     - floorplan and routing (outline, signal and supply pins, obstructions)
   * - timing model
     - ``ubedal_cse_ss.lib``, ``ubedal_cse_tt.lib``, ``ubedal_cse_ff.lib``
     - SS (0.63 V, 100 C), TT (0.7 V, 25 C), FF (0.77 V, 0 C), functional mode
     - timing with the block as one cell (``ubedal_cse`` in library
       ``ubedal_cse_ss`` and so on)
   * - netlist
     - ``ubedal_cse.v``
     - 
     - flat timing, gate-level simulation and equivalence, with the scan chains
       stitched and without fill and tap cells
   * - parasitics
     - ``ubedal_cse_ss.spef``, ``ubedal_cse_tt.spef``, ``ubedal_cse_ff.spef``
     - SS, TT, FF
     - flat timing of the netlist
   * - constraints
     - ``ubedal_cse.sdc``, ``ubedal_cse_shift.sdc``
     - functional and shift mode
     - the block's constraints as resolved on the routed layout, in ps and fF

The abstract and both constraint files are written in one session. Each
corner's model and SPEF come from a session that holds that corner's libraries
alone, because with a second corner loaded the fast model took the slow
clock-to-output, which would hide hold misses at the chip level. A model is
timed from ``constraints/func.sdc`` on the SPEF written beside it, with the
clocks propagated, so its arcs contain the block's clock tree.

The models are timed without port drivers. A driver in the block's constraints
would be counted into every arc, and the chip level brings its own. The views
step therefore sets the Tcl variable ``::port_drivers`` to 0 before it reads
the constraints, and ``constraints/environment.sdc`` then skips its
``set_driving_cell`` line. The output loads (4 fF) stay. The two SDC files keep
the drivers and loads of the block's sign-off, so a chip flow that reads them
as block constraints should replace those lines with the chip's drivers and
loads.

``scripts/check_views.tcl`` reads the views back at the end of ``make views``.
It fails when a view is missing or empty, when a model or a SPEF file does not
parse, when the abstract's signal pins differ from the netlist's ports or lie
outside M2 to M7, when the supply pins are not ``VDD`` and ``VSS`` on M8 and
M9, when the clock-to-output of ``res_valid`` does not fall from SS to TT to
FF, when the setup of ``res_ready`` is the same at every corner, when the three
SPEF files hold different numbers of nets, and when a driver with a load has no
parasitics. The views of run s06 passed the same check. The layout of run
s05 (release 1.0) gave these first table entries (least slew and load, in
ps):

.. list-table::
   :header-rows: 1

   * - corner
     - ``res_valid`` clock-to-output
     - ``res_ready`` setup
   * - SS
     - 459.7
     - 115.9
   * - TT
     - 339.1
     - 67.9
   * - FF
     - 271.3
     - 43.5

Limits of the models
~~~~~~~~~~~~~~~~~~~~

* The SRAMs have a single Liberty view, at the typical corner, which is read at
  all three corners with a 10% derate. SRAM timing in the models, and the
  block's SRAM power and drop, are therefore estimates.
* The setup and hold checks of the models contain the block's 5%
  on-chip-variation derate (10% on the SRAMs), but the clock-to-output arcs do
  not. A derate that the chip level puts on the ``ubedal_cse`` cell adds to the
  one already in the checks.
* Exceptions written with ``-to`` or ``-through`` do not reach the models. The
  false path to ``scan_out`` is missing, for example, so the models time
  ``scan_out`` in functional mode, where it carries no defined value. Those
  written with ``-from`` do reach them. ``scan_in`` has no arcs, and each reset
  pin has a setup arc but no hold arc.
* The models describe the functional mode. Shift mode is handed over as
  ``ubedal_cse_shift.sdc`` alone, to be applied to the netlist with its SPEF.
* The kit has one set of extraction rules, so the three SPEF files carry the
  same resistances and capacitances, apart from small differences in a few
  hundred coupling entries. They are still written one per corner so that the
  chip level reads each with its corner.
* The written constraints give each port budget a reference pin, the clock pin
  of the register nearest the mean clock arrival at SS. Sign-off resolves the
  source constraints again at each corner and can pick a neighbouring register.
* The GDS holds the standard cells and leaves the nine SRAMs as empty cells,
  because the kit gives them as LEF and Liberty views only. The block's DRC and
  LVS treated them as black boxes, and the chip's GDS merge must do the same or
  fill them.

Outline and pins
----------------

The outline is a 3:2 rectangle, wider than tall, fixed at RTL freeze. The core
sits 1.08 um inside the die edge on each side. There are 899 signal pins, each
0.024 um wide on a routing track. Pins on the south and north edges are on M5,
and pins on the east and west edges are on M4. Signals inside the block use M2
to M7, and M8 and M9 carry only the supply straps.

The positions below are those of the s05 layout, measured along the edge from
the south-west corner. Release 1.1 keeps the floorplan and the pins. The LEF gives the exact position of each pin.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - span (um)
   * - south
     - ``cap_*`` (111 pins)
     - M5
     - x 2.5 to 55.0
   * - south
     - ``pt_in_data``, ``pt_in_valid`` (257 pins, one every 0.144 um)
     - M5
     - x 81.1 to 118.0
   * - north
     - ``pt_out_data``, ``pt_out_valid`` (257 pins), each straight above its
       ``pt_in_*`` bit
     - M5
     - x 81.1 to 118.0
   * - east
     - ``fft_*`` (133 pins), ``cand_*`` (32 pins)
     - M4
     - y 18.1 to 44.5
   * - west
     - ``res_*`` (66 pins)
     - M4
     - y 4.6 to 27.3
   * - west
     - ``clk_core``, ``clk_ring``, ``rst_core_n``, ``rst_ring_n``
     - M4
     - y 56.9, 33.1, 31.7, 32.7
   * - west
     - ``ring_*`` (6 pins)
     - M4
     - y 2.9 to 92.3
   * - west
     - ``scan_en``, ``scan_in`` (16), ``scan_out`` (16)
     - M4
     - y 47.8, 0.8 to 131.3, 36.1 to 38.2

Supply pins and feed
--------------------

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins are the top
straps of its grid, with a VDD and a VSS strap in every 10.8 um on both layers.
The first VSS strap is centred 2.58 um from the die's south-west corner (in x
on M9, in y on M8), the others follow at a 10.8 um pitch, and each VDD strap
lies 2.6 um beyond its VSS strap.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - straps
     - length
   * - M9
     - vertical
     - 1.6 um
     - 18 VDD, 19 VSS
     - y 1.07 to 131.77 um
   * - M8
     - horizontal
     - 1.6 um
     - 12 VDD, 12 VSS
     - x 1.08 to 198.18 um

Below them, M7 straps join M8 to M6, and M6 and M5 straps reach the M1 and M2
rails and the SRAMs' M4 supply stripes (``doc/plan.rst``, "Power grid"). The
chip grid connects to the M9 straps from above.

The block's static drop was analysed with each rail fed along the whole length
of all its M9 straps, since the sign-off configuration gives no feed points.
With 4 mW per 256x128, 3 mW per 256x64 and 1 mW per smaller SRAM, run s06 gave
1.43% on VDD and 1.37% on VSS, against 3% per rail. The chip's drop down to the
M9 straps adds to these figures, and feed points spaced wider than the straps
also raise the block's own drop. If the 3% is to hold from the chip's supply,
the chip level has about 1.5% left on VDD and 1.6% on VSS. The block drew
105.2 mW at TT on the sustained workload in the same run. Both figures rest on
the configured SRAM power and are estimates.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - what the chip provides
   * - ``clk_core``
     - 741 ps in functional mode and 10 ns in shift mode, running during
       either reset
   * - ``clk_ring``
     - 10 ns in both modes, asynchronous to ``clk_core``, running during either
       reset
   * - ``rst_core_n``, ``rst_ring_n``
     - asynchronous and active low, each held low for at least 80 ns
       (8 ``clk_ring`` cycles) with both clocks running
   * - ``scan_en``
     - 0 during functional operation and resets, 1 for the whole of a shift

Each reset pin goes to a reset synchronizer in the domain of its clock
(``u_rst_core`` on ``clk_core``, ``u_rst_ring`` on ``clk_ring``), two flip-flops
and an output register, and from there acts as a synchronous reset. Nothing is
reset asynchronously, so a reset does nothing until its clock runs. Either pin
can be asserted and released at any time and in either order, because the
synchronizers align each edge to their clock.

At power-up the flip-flops start unknown. We expect the chip to bring the block
up as follows:

#. Hold both resets low until both clocks run, and then for at least 80 ns.
#. Release them in either order. The streaming ports open by the fifth
   ``clk_core`` edge after ``rst_core_n`` rises, and ``ring_busy`` stays high
   until both domains have left reset (``doc/interface.rst``, "Resets").
#. The FFT answers the flush request that the engine sends first. No candidate
   request goes out before that response.
#. The host loads the reference memory over the ring while ``ring_busy`` is
   low, one word an update, and then writes the configuration. The reference
   memory has no reset, so it must be loaded before the first burst.

A core reset alone puts the configuration registers back to their reset values,
so the host writes them again. The references and the ring chain stay as they
were. The pass-through has no reset. ``pt_out_*`` follows ``pt_in_*`` two
``clk_core`` cycles later as soon as the clock has run for two cycles, whatever
the resets do, so the demodulator loses no word when the engine alone is reset.

``clk_core`` enters at the west edge and drives a root buffer near the middle
of the correlator lanes. In release 1.4's layout (run s13) its registers see
the clock 201.2 to 260.9 ps after the pin at SS (mean 230.8 ps) and 130.9 to
179.4 ps after it at FF (mean 151.9 ps). The models include this insertion delay in their arcs. The
SRAM clock pins hang on the register tree two levels above their neighbours'
leaf, so the macros are clocked before the flip-flops that feed them. ``clk_ring`` gets a separate small tree.

Port budgets
------------

The block leaves the budgets of ``doc/interface.rst`` ("Port timing") to the
outside, counted from the mean clock arrival at the block's registers. A
neighbour that times its side against the ``clk_core`` pin must therefore add
the mean insertion delay above. In s13 the clock skew at the port registers was
21.8 ps at SS, against a limit of 5% of the period (37.05 ps at 741 ps,
33.35 ps at 667 ps). The input-port
registers are clocked up to that much before the mean, which saves hold
buffers behind the port buffers. Each switching
port has a buffer at its pin. The block assumes that a neighbour meets it through a register and a small
buffer a few tens of microns away, which its constraints model as a BUFx2
driving each input and 4 fF on each output.

Scan
----

.. list-table::
   :header-rows: 1

   * - ports
     - chains
     - clock in shift
     - flip-flops per chain
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - 0 to 14
     - ``clk_core``
     - 1,042 or 1,043
   * - ``scan_in[15]``, ``scan_out[15]``
     - 15
     - ``clk_ring``
     - 408
   * - ``scan_en``
     - all 16
     - both
     - 16,042 in all

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. In shift mode
``scan_en`` is 1 and both clocks run at 10 ns. ``scan_en`` selects the scan
input of each of the 16,042 flip-flops and opens each clock gate through its
test enable, over a buffer tree of 1,092 buffers. Both modes take ``scan_en``
as a constant, so no path from it is timed in the block, and the chip has to
time its changes itself. The constraints define the functional and shift modes
only, and no capture mode.

Chains do not mix clocks, and all their flip-flops take the rising edge, so no
lockup latches are needed. The scan flip-flops give only an inverted output, so
a chain of n flip-flops inverts a pattern n times. The flow writes the order
and inversion count of each chain to ``build/scan/chains.txt``, and ``make
views`` copies it to ``build/views/ubedal_cse_scan_chains.txt`` for the chip's
test program. The order follows the clock tree, leaf by leaf, so that few links
need hold buffers (see the plan's "Scan order"). It changes with every
layout, so the test program must take it from the views of the layout it
tests. A synchronizer's first stage is
never the last flip-flop of a chain, so ``scan_out`` does not show a register
that may be metastable.

In s06, shift mode met setup by 300.6 ps and hold by 10.5 ps, and a shift
simulation through each of the 16 chains passed on the routed netlist.

Spare cells
-----------

The block carries 43 islands of spare cells for metal-only fixes, spread over
its standard-cell area so that every flip-flop lies within 25 um (Manhattan) of
an island that holds every kind. The plan's "Spare cells" gives the kinds, the
grid and how a fix uses them.

.. list-table::
   :header-rows: 1

   * - object
     - name
     - example
   * - island
     - ``spare_NN``, numbered row by row from the south-west
     - ``spare_07``
   * - spare cell
     - ``spare_NN_KIND_K``, with KIND one of ``dff``, ``inv``, ``buf``,
       ``nand2``, ``nor2``, ``ao21``, ``oa21``, ``ao22``, ``oa22``, ``xor2``,
       ``xnor2``
     - ``spare_07_nand2_3``
   * - tie cells
     - ``spare_NN_tielo_0``, ``spare_NN_tiehi_0``
     - ``spare_07_tielo_0``
   * - tie net
     - ``spare_NN_tie_low``
     - ``spare_07_tie_low``

Every input of a spare is on its island's tie net, and every output, the
``TIEHIx1``'s included, is open. The spares are fixed cells in the netlist, the
DEF, the SPEF (their tie nets) and the GDS of the views, and the abstract and
the timing models do not show them, since they have no path to a port.
``make views`` writes ``build/views/ubedal_cse_spares.txt``, the list of the
islands with their centres and cells, which the project's spare check writes
from the final netlist and DEF and which fails on a layout whose spares are
missing, moved or connected. An unused spare flip-flop is in no scan chain and
has no clock, so the chip's clock and scan checks see neither.

Release 1.3
-----------

Release 1.3 is release 1.2's layout with one metal-only change: ring image
bit 86, ``saturated``, which reports that the ingest clamped a product part
since the last capture (see the interface's "Saturation flag"). No cell was
added, removed, moved or resized, and M8 and M9 are as released. For the chip
the change shows in three places.

* The ring image. Bit 86 reads the flag after a capture, bits 95:87 still
  read 0, and an update ignores them as before. The ports, their budgets and
  the timing models are those of 1.2, because the new logic has no path to a
  port.
* The scan chains. Chains 4, 7 and 10 each take one more flip-flop and
  invert once more, so every chain has 1,042 or 1,043 flip-flops and 16,045 in
  all. ``make saturated-layout`` writes the ECO's views into
  ``build/saturated/views/``, and the chip's test program must take the chain
  order from ``build/saturated/views/ubedal_cse_scan_chains.txt``, not from
  release 1.2's.
* The spares. 17 spares are now in use, listed with their roles in
  ``build/saturated/eco/spares_used.txt``, and the spare list of the views
  marks them. Islands 05 and 06 have no ``BUFx2`` left, so a later fix near
  them takes its buffers from the next island.

Release 1.4: the 1.5 GHz grade
------------------------------

Release 1.4 is one new layout that serves both speed grades. The chip takes
it in place of release 1.3 without a change of its floorplan: the outline, the
pins, their shapes and their order are release 1.2's, and sign-off of the
1.5 GHz configuration holds them against release 1.2's floorplan.

* The grades. The core clock runs at 741 ps (1.35 GHz) or at 667 ps (1.5 GHz)
  at SS, and every core-clock port budget keeps its share of the period
  (``doc/interface.rst``, "Port timing"). The ring and scan ports keep their
  4 ns at 10 ns. The written SDC of the views is that of the 1.5 GHz grade,
  which the flow closes, and a chip at 1.35 GHz reads the same constraints
  with the period and budgets of its grade (``constraints/grade.sdc``).
* The flag. Ring image bit 86, ``saturated``, is now RTL, with the behaviour
  that release 1.3 gave it by ECO. Its two faults and its crossing into the
  ring are judged as for every other status field.
* Power. The workload at TT took 107.9 mW at 741 ps and 116.7 mW at 667 ps
  in run s13 (estimates, with typical-only SRAM views and their configured
  power), against the goal of 123 mW at 667 ps.
* The scan chains and the spares. The layout is new, so the chain order and
  the spare list are new too, and the test program and any later metal fix
  must take them from this layout's views (``ubedal_cse_scan_chains.txt``,
  ``ubedal_cse_spares.txt``), not from release 1.3's. The chains keep their
  count, ports and balance (1,042 or 1,043 flip-flops on each core chain,
  16,045 in all), and every spare is unused again.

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
  while the result stream is drained. A held ``res_ready`` stalls the decoder.
