m01: release 1.2's layout timed at 667 ps
==========================================

Before the 1.5 GHz grade was planned, we timed release 1.2's final layout (the
database of runs v03 and v04) with the 667 ps constraints: sign-off's slack and
clocks checks of ``signoff/ubedal_cse_1500.toml`` (``--only slack,clocks``),
and ``scripts/gap_report.tcl``, which sorts every endpoint's worst setup path
at SS by class on the router's own extraction and splits the clock tree's
part out of each class's worst path. The layout was built for 741 ps, so this
is the gap that a layout built for 667 ps has to close, not a layout of the
new grade.

Sign-off reads setup at SS, func, at -41.4 ps: 1,295 of 33,182 endpoints miss,
by 21.53 ns in all. Every other slack item passes, hold at FF included
(+10.1 ps).

::

    FAIL  slack        35 of 36 items passed, 902 s
          fail setup/func/SS: -0.041358 ns (at least 0), u_peak.metric[0][0]$_DFF_P_/QN
          to u_peak.g_list[0].entry_valid[2]$_SDFFE_PP0P_/D; 1295 of 33182 endpoints miss,
          by 21.53 ns in all

By class (router extraction, 1,538 endpoints missing by 30.3 ns in all; the
router reads the worst path 4.4 ps worse than sign-off):

.. list-table::
   :header-rows: 1

   * - class
     - missing
     - TNS ps
     - worst ps
     - launch / capture ps
     - skew ps
     - derate ps
   * - input port
     - 32
     - -141
     - -10.8
     - 278.4 / 231.9
     - 21.1
     - 25.5
   * - output port
     - 0
     - 0
     - +35.7
     - 309.4 / 232.1
     - 50.4
     - 15.1
   * - SRAM read
     - 0
     - 0
     - +364.4
     - 241.1 / 227.9
     - -10.3
     - 11.7
   * - SRAM write
     - 0
     - 0
     - +195.5
     - 299.8 / 141.8
     - 136.2
     - 9.9
   * - register-file read
     - 0
     - 0
     - +100.1
     - 280.8 / 200.2
     - 56.6
     - 12.1
   * - register-file write-back
     - 0
     - 0
     - +18.4
     - 268.5 / 222.3
     - 21.8
     - 12.7
   * - clock-gate enable
     - 13
     - -334
     - -38.2
     - 277.0 / 177.5
     - 77.0
     - -11.0
   * - register to register
     - 1,493
     - -29,862
     - -45.8
     - 277.3 / 248.8
     - 2.2
     - 14.5
   * - crossing
     - 0
     - 0
     - +195.7
     - (no latency)
     -
     -

Launch latency is the late arrival at the launching register (for an input
port, at the register that its delay refers to), capture the early arrival at
the capturing one, both with the 5% derate. Skew is their difference with the
derates taken out, and derate is what the 5% costs on the clock paths less
the reconvergence credit of their shared part.

The tree arrives at the registers from 223.2 to 289.8 ps at SS, around a mean
of 255.9 ps (66.5 ps of spread). Of the nine SRAMs, eight are clocked 31 to
59 ps before the mean and one 103 ps before it.

What the record shows:

* The misses are register-to-register paths almost everywhere (1,493 of the
  1,538), in the peak unit, the correlator lanes and the soft-value unit, and
  none misses by more than 46 ps. They are logic paths that met 741 ps with
  25 ps to spare and lose the 74 ps of the shorter period.
* The 5% derate costs a register-to-register path about 14.5 ps net of the
  reconvergence credit, since the two registers share only the root and the
  first levels of a 256 ps tree. A port path gets no credit at all and pays
  25.5 ps, 10% of the insertion delay at both ends. Every 10 ps taken off the
  insertion delay gives a port path about 1 ps back.
* The input-port misses (32, worst -10.8 ps) are the FFT response paths into
  ``u_sss_rx``, whose register is clocked 21 ps before the mean register that
  the input delay counts from.
* Clock-gate enables miss where a gate hangs high in the tree: the gate's
  clock arrives 77 ps before its enable's launch register.
* The register-file write-back keeps 18.4 ps, the read path 100.1 ps, and the
  SRAM paths keep 195 ps or more.
* Sign-off's clocks check reads a port skew of 34.7 ps, over the 1.5 GHz
  grade's limit of 33.35 ps, at three port registers that arrive late, the
  worst ``u_passthrough.stage1_data[157]`` at 290.2 ps against a mean of
  255.5 ps. Release 1.2 kept that register inside its own window of 37.05 ps
  only by a named move. The late side of the window binds as well as the
  early one.

::

    FAIL  clocks       15 of 16 items passed, 3716 s
          fail port_skew/func/SS/clk_core: 0.034744 ns (at most 0.03335),
          u_passthrough.stage1_data[157]$_DFF_P_/CLK at 0.2902, mean 0.2555;
          3 of 1032 port registers over
