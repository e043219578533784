s09: first whole sign-off of the ECO configuration
===================================================

A copy of v03's build (release 1.2, ECO database 18def6d5...) took
``make saturated-src saturated-synth saturated-layout`` at commit 928fc71,
which is attempt f of run e03, and then one whole run of
``signoff/ubedal_cse_saturated.toml`` with ``-j 8``, without ``--record``. The
patch then held the RTL alone: the bench was release 1.2's, so bit 86 was
read by no bench case yet. 58 minutes::

    SIGNOFF FAIL ubedal_cse-saturated (not signed off): 29 passed; failed: record;
    not applicable: antenna, rebuilt, levels, faults

``record`` failed because ``runs/signoff.csv`` had no row for the
configuration yet, which only a run with ``--record`` writes.

.. list-table::
   :header-rows: 1

   * - figure
     - target of release 1.3
     - release 1.2 (s08)
     - s09
   * - cells added, removed, moved, resized
     - 0 each
     - 
     - 0, 0, 0, 0
   * - nets rerouted
     - at most 100
     - 
     - 38
   * - ``frozen``
     - passes
     - 
     - 23 of 23 (ports, pins, pin order, outline, base layers, M1 to M9, V1 to V8)
   * - equivalence with the patched RTL
     - proved
     - 
     - 16,045 registers, 357 outputs, 760 macro inputs
   * - setup at SS, func
     - at least +24.1 ps
     - +28.1 ps
     - +25.0 ps
   * - hold at FF, func and shift
     - at least +10.0 ps
     - +10.1 ps
     - +10.1 ps
   * - power on the workload, TT (estimate)
     - below 106.3 mW
     - 105.5 mW
     - 105.5 mW
   * - port skew
     - at most 37.05 ps
     - 34.7 ps
     - 34.7 ps
   * - IR drop, clock slew at TT
     - 3%, limits
     - 1.41%, 49.4 ps
     - 1.41%, 49.4 ps
   * - coverage, mutants
     - limits
     - 99.7 / 99.3%, 96.7 / 95%
     - passed, 96.7 / 95%

The worst setup path is now the input-port path from ``pt_in_data[150]`` to
``u_passthrough.stage1_data[150]``. Port budgets count from the register
nearest the mean clock arrival, and the three new flip-flops moved that mean
and the register it picks, so the input-port paths lost about 3 ps. No path
of the ECO comes near: its own paths read over +88 ps of setup at SS in run
e03.

The crossing check found the captured flag by its output net,
``qualified/u_config.saturated_frozen_n: 1 crossings``. The own checks on the
ECO's layout (``make own-checks-saturated``) passed in full: 16 chains
shifted, 3 of them at 1,043 flip-flops; the four-state reset check of the
patched RTL; 11 of 11 targets with 84,025 placed cells; and the spare check
with its 17 used spares, 22 of 22.

Not covered: the bench cases of the flag itself, which came later, and the
fault patches, of which this configuration lists none.
