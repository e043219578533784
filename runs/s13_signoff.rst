s13: clean sign-off of the rebuilt layout on the mended RTL, both configurations
================================================================================

One ``make signoff`` (with ``--record``) of commit ad12576 from a clean
checkout: the ring and FFT receiver mends (commit 182de8b), the tree step's
rule for late gates (commits a5587ac and 718ba33, run c01), the two bench
sweeps with their fault patches, and otherwise release 1.4's flow at 667 ps.
The same clone had built the layout stages at commit 4d452bd, whose flow,
constraints and RTL equal ad12576's, so ``make`` found them up to date by
content and went on with the views' check, the own checks and the whole
sign-off run of ``ubedal_cse`` (741 ps) and then of ``ubedal_cse-1500``
(667 ps) on that layout, netlist and GDS. The final DEF equals the one that
the preview of run c01 (variant H) built from the tree step on, byte for
byte.

.. list-table::
   :header-rows: 1

   * - figure
     - ``ubedal_cse``, 741 ps
     - ``ubedal_cse-1500``, 667 ps
     - s12, 667 ps
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - setup at SS, func
     - +44.6 ps (``pt_in_data[167]`` into stage 1)
     - +8.5 ps (``fft_tag[1]`` into ``u_sss_rx.beat_index_q[5]``)
     - +18.3 ps
   * - hold at FF, func and shift
     - +10.2 ps (``u_sss_soft.subcarrier_q[8]`` to ``high_q[0]``)
     - +10.2 ps (the same endpoint)
     - +9.3 ps
   * - port skew, clk_core, SS / TT / FF
     - 21.8 / 19.4 / 18.9 ps (at most 37.05)
     - 21.8 / 19.4 / 18.9 ps (at most 33.35)
     - 28.3 / 22.9 / 20.3 ps
   * - clock slew at the registers, TT
     - 37.9 ps
     - 37.9 ps
     - 41.6 ps
   * - power on the workload, TT (estimate)
     - 107.9 mW
     - 116.7 mW (goal at most 123)
     - 117.3 mW
   * - IR drop
     - 1.35%
     - 1.49%
     - 1.65%
   * - coverage, mutants
     - 99.7 / 99.3%, 96.7 / 95%
     - 99.7 / 99.3%, 96.7 / 95%
     - 99.7 / 99.3%, 96.7 / 95%
   * - faults
     - 8 of 8
     - 8 of 8; frozen 4 of 4
     - 6 of 6

The own checks passed: 16 chains shift (1,042 or 1,043 flip-flops, 16,045 in
all), the four-state reset check, targets 11 of 11 (outline 199.26 x
132.84 um, 62.7% at start, SLVT 17.2% of 84,865 cells, 257 pass-through bits
through two registers, every register within 33.35 ps of the mean: 201.2 to
260.9 ps around 230.8 ps at SS, 130.9 to 179.4 ps around 151.9 ps at FF),
the register-file paths at 667 ps (read +93.9 ps setup at SS and +61.9 ps hold
at FF, write-back +66.1 and +24.8 ps), clock slew at every corner and mode
(43.7 ps worst at a register or macro, 122.5 ps at the input of
``clk_sram_buffer_7``), hold buffers 3,129 with 401 on 392 scan links, and the
spare check (16 of 16).

What it shows:

* Both grades pass sign-off on the rebuilt layout, with the mended RTL proved
  equal to the netlist and its bench passing on RTL and gates at each grade.
* The two new faults are caught by sign-off's bench without the RTL probes:
  ``ring_reset_image_cleared`` by the resets run (every configuration field
  read back as 0, "ring reset 94 core cycles after the last beat, at a
  capture waiting behind a cut one") and ``fft_stray_beat_response`` by the
  fft_reset run (the receiver's assertion that SRAM reads and writes never
  share a cycle).
* Hold at FF is +10.2 ps on both grades, on a functional path of the soft
  value unit. At 667 ps the worst setup path is now an FFT input port into
  the receiver's beat counter (+8.5 ps), through the tag compare that the
  mend puts in front of ``in_response``; s12's worst was a pass-through input
  (+18.3 ps).
* The bench's twelve runs took 61 s in sign-off's build; the command notes
  that over 40 s slows gatesim and mutants, and judges nothing on it. The
  bench script's own build, which run_bench.sh times, took 42.0 s for the
  twelve runs one after another on this machine at 22:20, when the build of
  commit 182de8b that had taken 29.3 s at 19:14 took 19.6 s for three of its
  runs against 14.3 s then; the machine was slower, and the budget was not
  judged on a quiet one.

::

    SIGNOFF PASS ubedal_cse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS ubedal_cse-1500: 30 passed; not applicable: antenna, rebuilt, levels, record
    setup/func/SS 0.044597 ns (at least 0), pt_in_data[167] to u_passthrough.stage1_data[167]$_DFF_P_/D   (741 ps)
    setup/func/SS 0.008486 ns (at least 0), fft_tag[1] to u_sss_rx.beat_index_q[5]$_SDFFE_PP0P_/D     (667 ps)
    hold/func/FF 0.010233 ns (at least 0), u_sss_soft.subcarrier_q[8]$_DFF_P_/QN to u_sss_soft.high_q[0]$_DFF_P_/D
    port_skew/func/SS/clk_core 0.021771 ns (at most 0.03705), u_passthrough.stage2_data[146]$_DFF_P_/CLK at 0.2523, mean 0.2306

Not run here: the release bars (``make release``), and a CI run beside it.
