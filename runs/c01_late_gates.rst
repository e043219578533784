c01: late clock gates on the mended RTL's placement
===================================================

The mended ring and FFT receiver (commit 182de8b) changed the netlist by a few
gates, and placement came out different from run s12's. The tree step then
failed by far: setup at SS was -352 ps after the tree step's repair, against
+10.7 ps at placement with ideal clocks, and hold at FF -375 ps.

The cause was the rule that moves a late clock gate one level up the tree.
The tree builder had hung the register file's entry gates (17 registers each)
on sub-leaves below one leaf net, ``clknet_leaf_49_clk_core_trunk1``, which
drove 16 sinks spread over the register file. Their registers arrived 251 to
257 ps against a mean of 228.9 ps at SS, just past the rule's 25 ps margin.
The first pass moved 17 gates onto that net. The added load made every other
register beneath it later, so the second pass found 72 gates late and moved
them up again, and the third another 70. The register file ended up to 180 ps
after the mean::

    cts: u_fht.u_regfile.g_bank\[2\].g_entry\[9\].u_entry_gate.u_icg moved onto
         clknet_leaf_10_clk_core_trunk1, its registers 421.1 to 423.0 ps against
         a mean of 242.5 ps

The variants below were run on the same placement (``place_detail.def`` of
commit 182de8b) through the whole tree step, at 4 threads. Latencies are the
tree report's at the end of the step, on placement parasitics.

.. list-table::
   :header-rows: 1

   * - variant
     - rule
     - setup after the tree step (ps)
     - registers at SS, min to max around the mean (ps)
   * - old rule
     - margin 25 ps, up to three passes, no limit
     - -225.2 after the setup repair, -380.9 after hold repair
     - up to 423 around 242.5
   * - A
     - a gate moves once, latest first, a net keeps at most 30 sinks, a move
       that brings no register earlier is taken back
     - stopped after the gate moves: the second pass found the rest of the
       register file at 304 ps
     -
   * - B
     - A and at most four moved gates a net
     - +10.3
     - 217.2 to 282.0 around 238.2
   * - D
     - B with the margin at 5% of the period less 5 ps (28.35 ps)
     - +6.9
     - 217.2 to 294.8 around 239.2
   * - E
     - A with the margin of D
     - +5.6
     - 193.2 to 340.0 around 241.7
   * - F
     - D and the net's driver sized up to the root buffer
     - +9.2
     - 217.1 to 288.8 around 238.4
   * - G
     - B and the net's driver sized up to the root buffer
     - +8.8
     - 216.8 to 279.9 around 237.9

B (commit a5587ac) still left the register file about 44 ps after the mean
at SS on the final layout (210.1 to 276.9 ps around 232.1 ps by the own
checks, 40 ps at FF), past the own checks' window of 33.35 ps. A probe of the
tree step at each rule showed where the register file lost its time: 255.9 ps
before the rule, 272.0 ps once four gates had moved onto the leaf net, then
about 5 ps more from the SRAM copies moved up the tree. The four moved gates
were ICGx8DC cells, whose clock pins take 5.94 fF each, on a net of 16 sinks
spread over the register file.

H hangs each late gate on a buffer of its own instead: a BUFx4 SLVT (input
0.54 fF) beside the buffer above the gate's driver and fed from that buffer's
input, so the gate skips its driver's stage as before and the net above the
new buffer takes one small pin. With the same limits as B:

.. list-table::
   :header-rows: 1

   * - point in the tree step (H)
     - mean (ps)
     - latest register (ps)
     - register file bank 1 entry 9 (ps)
   * - before the rule
     - 228.9
     - 273.0
     - 255.9
   * - after the gates
     - 228.7
     - 273.9
     - 258.1
   * - after the late leaves
     - 228.4
     - 261.8
     - 261.3
   * - after the SRAM copies
     - 237.1
     - 266.0
     - 265.5
   * - end of the step
     - 237.0
     - 266.3
     - 265.9

At the end of H's tree step every register lies within 29.3 ps of the mean at
SS (207.8 to 266.3 ps) and 28.0 ps at FF (134.4 to 183.5 ps around 155.5 ps),
and setup stands at +13.5 ps against +10.3 ps for B. H went into
``flow/cts.tcl``; a first copy of the tree buffer itself (BUFx12f, 2.34 fF)
in place of the BUFx4 made the register file 9 ps later after the gates, since
four such inputs loaded a net of three sinks. The SRAM copies' move up the
tree shifts the mean by about 9 ps, which every register shares, and was left
as it is.
