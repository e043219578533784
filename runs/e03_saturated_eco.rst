e03: the saturation flag as a metal-only ECO, attempts a to f
==============================================================

Release 1.3 adds ring image bit 86, ``saturated``, to release 1.2's final
layout (the ECO stage's DEF of runs s08 and v03, checksum 18def6d5...) from
spare cells and new wires. Each attempt ran ``eco/saturated/saturated.tcl``
as it then stood on a copy of v03's build, with 4 threads, in about four
minutes. The router's own figures come from its extraction after the route;
``frozen`` is ``signoff run --only frozen`` against the release 1.2 layout.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - change against the previous row
     - worst hold at FF
     - nets that differ
     - what it showed
   * - a
     - first script: nearest spare of each kind, nearest net of the
       ``clk_core`` leaf pattern, splice into the nearest link of a short
       chain
     - -3.4 ps
     - 105 (``frozen``)
     - The flag's flip-flop hung on ``clknet_leaf_107``, a net that feeds only
       clock gates and arrives about 30 ps early, and its QN reached
       ``u_ingest.desc_wr_ptr[1]``'s SI across 45 ps of skew. The router took
       out all 155,708 fillers (``base_layers`` failed), and moved 74
       neighbouring nets.
   * - b
     - splice only into links whose clocks lie within 8 ps of the spare's
       leaf (late arrivals), and a ``BUFx2`` in front of ``saturated_frozen``
       (its hold had been 10.8 ps)
     - 4.7 ps
     - 87
     - The early-late spread at FF across leaves (about 20 ps) is not in a
       late-to-late comparison: ``beat_context[1]``'s SI still came short.
   * - c
     - a leaf must clock flip-flops
     - 4.7 ps
     - 79
     - ``saturated`` moved to ``clknet_leaf_163``. Its link from
       ``status_frozen[81]``, on the gated status clock, came short.
   * - d
     - links on the spare's own leaf first; otherwise both flip-flops within
       15 ps of its leaf, with a spare ``BUFx2`` padding each side that
       crosses leaves; every filler put back under its name and place
     - 11.0 ps
     - 91 (``frozen``)
     - ``base_layers`` passed, with 0 cells added, removed, moved or resized.
       The new links read 16.8 to 61.1 ps of hold. 53 neighbouring nets were
       moved by the router.
   * - e
     - the three nets of the long clamp wire held to M6 and M7
     - 11.0 ps
     - 96
     - More neighbours moved, not fewer. Dropped.
   * - f
     - every net but the ECO's own held as a special net while the router
       works (instead of e)
     - 11.0 ps
     - 38
     - Exactly the ECO's own nets differ. A full check of the routed design
       by the router found 0 violations and 0 wiring faults, as for d.

Attempt f is the script as committed.

Spares and paths of attempt f
-----------------------------

.. list-table::
   :header-rows: 1

   * - spare
     - role
     - distance to its logic
   * - ``spare_07_inv_2``, ``spare_13_nor2_2``
     - ``written & ~fits``
     - 10.6, 10.9 um
   * - ``spare_07_dff_3``
     - ``u_ingest.part_clamp``, ``clknet_leaf_119_clk_core_trunk1``
     - 9.8 um
   * - ``spare_02_buf_1``, ``spare_10_buf_0``
     - repeaters of the clamp wire, a third and two thirds of the way
     - 13.4, 13.1 um
   * - ``spare_05_oa21_0``, ``spare_05_nor2_2``
     - set, hold and reset terms of the flag
     - 6.8, 7.2 um
   * - ``spare_05_dff_4``
     - ``u_config.saturated``, ``clknet_leaf_163_clk_core_trunk1``
     - 7.7 um
   * - ``spare_05_inv_2``, ``spare_05_buf_1``
     - data of the captured flag, with its hold buffer
     - 9.2, 9.5 um
   * - ``spare_05_dff_3``
     - ``u_config.saturated_frozen``, ``clknet_leaf_1_u_config__0519_``
     - 8.4 um
   * - ``spare_05_inv_1``, ``spare_05_ao21_0``
     - ``chain[86]``'s new data term
     - 7.4, 8.6 um
   * - ``spare_05_buf_0``, ``spare_06_buf_0``
     - scan pads into and out of ``spare_05_dff_4``
     - 0.9, 23.3 um
   * - ``spare_06_buf_1``, ``spare_04_buf_1``
     - scan pads into and out of ``spare_05_dff_3``
     - 24.2, 33.1 um

Two of the scan pads lie beyond the plan's 25 um, because island 05's two
buffers were already taken and the pads only add delay: their wire is part
of what they are there for. Islands 05 and 06 are left without a buffer.

The splices: ``spare_07_dff_3`` into chain 7 between ``u_ingest.round_real``
and ``round_imag`` (same leaf), ``spare_05_dff_4`` into chain 4 between
``u_config.status_frozen[81]`` and ``[82]``, ``spare_05_dff_3`` into chain 10
between ``u_config.pass_count[0]`` and ``[1]``. Chains 4, 7 and 10 grow from
1,042 to 1,043 flip-flops.

New paths, by the router's extraction (setup at SS, hold at FF, functional
mode; shift mode reads the same hold):

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup
     - hold
   * - ``part_clamp`` D (range check)
     - +88.8 ps
     - +102.8 ps
   * - ``saturated`` D (from ``part_clamp``, 150 um)
     - +345.5 ps
     - +59.8 ps
   * - ``saturated_frozen`` D
     - +470.9 ps
     - +48.7 ps
   * - ``chain[86]`` D (``clk_core`` to ``clk_ring``, bound 741 ps)
     - +487.7 ps
     - +55.8 ps
   * - SI of the three spares
     - over +470 ps
     - +38.5, +16.8, +61.1 ps

The design's worst setup at SS read +27.7 ps against +28.1 ps before the
ECO, and its worst hold at FF stayed at +11.0 ps, on paths the ECO does not
touch.

Not covered here: sign-off of the ECO's layout, which comes with the
configuration ``signoff/ubedal_cse_saturated.toml`` in its own run.
