s12: clean sign-off of the 1.5 GHz grade's layout, both configurations
=====================================================================

One ``make signoff`` (with ``--record``) from a clean checkout of commit
92adebb: synthesis, the flow at 667 ps, GDS and views, release 1.2's floorplan
as the frozen reference (``make reference`` from 2813533), the own checks, and
the whole sign-off run of ``ubedal_cse`` (741 ps) and then of
``ubedal_cse-1500`` (667 ps) on the same layout, netlist and GDS.

.. list-table::
   :header-rows: 1

   * - figure
     - ``ubedal_cse``, 741 ps
     - ``ubedal_cse-1500``, 667 ps
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - setup at SS, func
     - +51.3 ps (``pt_in_data[94]`` into stage 1)
     - +18.3 ps (``pt_in_data[94]`` into stage 1)
   * - hold at FF, func and shift
     - +9.3 ps (``u_ingest.beat_data[37]`` to ``prev_data[37]``)
     - +9.3 ps (the same endpoint)
   * - port skew, clk_core, SS / TT / FF
     - 28.3 / 22.9 / 20.3 ps (at most 37.05)
     - 28.3 / 22.9 / 20.3 ps (at most 33.35)
   * - clock slew at the registers, TT
     - 41.6 ps
     - 41.6 ps
   * - power on the workload, TT (estimate)
     - 108.4 mW
     - 117.3 mW (goal at most 123)
   * - IR drop
     - 1.49%
     - 1.65%
   * - coverage, mutants
     - 99.7 / 99.3%, 96.7 / 95%
     - 99.7 / 99.3%, 96.7 / 95%
   * - faults
     - 6 of 6
     - 6 of 6; frozen 4 of 4

The own checks passed: 16 chains shift (1,042 or 1,043 flip-flops, 16,045 in
all), the four-state reset check, targets 11 of 11 (outline 199.26 x
132.84 um, 62.8% at start, SLVT 17.6% of 84,422 cells, 257 pass-through bits
through two registers, every register within 33.35 ps of the mean: 204.4 to
251.8 ps around 224.6 ps at SS, 133.6 to 169.7 ps around 146.0 ps at FF), the
register-file paths at 667 ps (read +134.2 ps setup at SS and +43.0 ps hold at
FF, write-back +43.5 and +59.4 ps), clock slew at every corner and mode (46.3
ps worst at a register), hold buffers 2,564 with 358 on scan links, and the
spare check (16 of 16).

What it shows:

* Both grades pass sign-off on one layout, and the 1.5 GHz configuration's
  frozen table (ports, pins, pin order, outline against release 1.2's
  floorplan) passes.
* Hold at FF is +9.3 ps, under the release's +10.0 ps. The router had it at
  +11.3 ps on that endpoint. Timed by the router against sign-off, the 283
  endpoints under 14 ps differ by 0.47 ps in the mean, 0.45 ps on scan links,
  and up to 2.43 ps on the ingest's gated copies (``u_ingest.prev_data``
  behind ``u_prev_gate`` from ``beat_data`` behind ``u_beat_gate``). A margin
  of 12.5 ps for every endpoint (run g11, the ECO stage alone on this layout)
  gave +12.5 ps by the router but 702 hold buffers on scan links, over the
  bound of 500, so it was taken back. The fix has to be a rule for such
  short functional copies, and is open.

::

    SIGNOFF PASS ubedal_cse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS ubedal_cse-1500: 30 passed; not applicable: antenna, rebuilt, levels, record
    hold/func/FF 0.009302 ns (at least 0), u_ingest.beat_data[37]$_DFF_P_/QN to u_ingest.prev_data[37]$_DFF_P_/D
    port_skew/func/SS/clk_core 0.028262 ns (at most 0.03335), u_passthrough.stage1_data[138]$_DFF_P_/CLK at 0.2524, mean 0.2242

Not run here: the release bars (``make release``), which wait for the hold
fix.
