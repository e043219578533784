s10: sign-off of the ECO configuration with the bench cases, recorded
======================================================================

The same build as run s09 (a copy of v03's build with the ECO of attempt f of
run e03), with the patch of commit b71d89c, which adds the model and the
bench cases of the flag to the RTL patch. ``make saturated-src`` applied it;
synthesis and the ECO were not redone, since the RTL and the ECO's inputs
were unchanged. One whole run of ``signoff/ubedal_cse_saturated.toml`` with
``-j 8 --record``, beside a CI run, took 48 minutes::

    SIGNOFF PASS ubedal_cse-saturated: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It wrote the configuration's 19 rows of ``runs/signoff.csv``. It is not a
clean checkout: the build is a copy of v03's, and the paths of the patched
copy were absolute.

.. list-table::
   :header-rows: 1

   * - figure
     - target of release 1.3
     - s10
   * - cells added, removed, moved, resized
     - 0 each
     - 0, 0, 0, 0
   * - nets rerouted
     - at most 100
     - 38
   * - ``frozen``
     - passes
     - 23 of 23
   * - bench
     - passes with the new cases, bit-exact
     - 16 of 16 items; gatesim 24 of 24 on the synthesized and the final
       netlist
   * - equivalence with the patched RTL
     - proved
     - passed
   * - setup at SS, func
     - at least +24.1 ps
     - +25.0 ps
   * - hold at FF, func and shift
     - at least +10.0 ps
     - +10.1 ps
   * - power on the workload, TT (estimate)
     - below 106.3 mW
     - 105.5 mW
   * - coverage, mutants
     - within the limits
     - 99.7 / 99.3%, 96.7 / 95% (survivor: ``u_sss_rx.ce_sss_q`` stuck at 1,
       as in release 1.2)
   * - port skew, IR drop, clock slew at TT
     - limits
     - 34.7 ps, 1.41%, 49.4 ps
   * - bench figures
     - 32.0, 1,000, 240
     - 32.000, 863, 225

The sign-off command's bench build notes 68 s for the twelve runs; the bench
script's build took 36.6 s on a quiet machine against the 40 s budget. The own
checks on the ECO's layout are those of run s09, since the layout is the same.

Not covered: a clean ``make signoff --record`` of both configurations and
the clean ``make release`` of release 1.3.
