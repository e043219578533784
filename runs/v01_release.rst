v01: release 1.0 from a clean checkout
======================================

``make release`` runs ``make signoff`` with the sign-off command's release
bars, under which nothing may be open and the figures are compared with
``runs/signoff.csv``. It was run in a new clone whose ``build`` was an empty
link to a fresh folder.

First attempt
-------------

At commit e293cf5 the target passed ``--record`` with ``--release``. The flow,
views and own checks ran (21 minutes), and the sign-off command then stopped
before any check::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release may not rewrite the record it is judged against. The target now
passes ``--release`` alone (commit 62f531e), and the record stays the one that
run s05 wrote.

Release run
-----------

At commit 62f531e, one command in a new clone::

    make release

It built the flow from synthesis through the ECO stage (the ECO DEF has the
same checksum as s05's), fill and GDS, wrote the views and read them back
(``views: every view reads back``), ran the own checks and then ``signoff run
signoff/ubedal_cse.toml -D build=build -j 8 --out build/signoff_release
--release``. It took 69 minutes::

    SIGNOFF PASS ubedal_cse: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Against s05, two more checks ran. ``faults`` caught all four of the project's
faults (``pass_33_cycles``, ``long_burst_kept``, ``ring_reset_while_shifting``
and ``pass_count_high``, each in the bench), and ``record`` found all 21
recorded figures within 2% of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - README (s05)
     - v01
   * - setup SS / hold FF, func
     - +24.1 / +8.4 ps
     - +24.1 / +8.4 ps
   * - setup SS, shift
     - +278.6 ps
     - +278.6 ps
   * - static drop VDD / VSS
     - 1.50% / 1.36%
     - 1.50% / 1.36%
   * - power on the workload
     - 106.3 mW
     - 106.3 mW
   * - port skew at SS / clock slew at TT
     - 27.3 / 45.5 ps
     - 27.3 / 45.5 ps
   * - coverage, lines / branches
     - 99.7% / 99.3%
     - 99.7% / 99.3%
   * - mutants, all / control
     - 96.7% / 95%
     - 96.7% / 95%
   * - placed cells, die area
     - 86,351, 26,470 um2
     - 86,351, 26,470 um2
   * - lane offset, candidate latency, transform (cycles)
     - 32.000, 863, 225
     - 32, 863, 225
   * - own checks
     - all passed
     - all passed (16 chains, reset check, 11 of 11 targets, register file,
       clock-path slew)

The layout figures equal those of s05 because the flow rebuilt the same
database. The bench differs from s05's: it now holds the long burst and the
full ring-reset sweep, its ring clock runs at 0.5, 0.9, 1.1 and 10 ns (so also
faster than the core), and its runs took 69 s in the sign-off command's build
(noted there as over 40 s).

Not run or not judged
---------------------

The DRC deck ran on 56 of the die's 280 windows, as the command draws them,
and 48,163 markers in 13 rules that stock blocks also break were not judged.
SRAM timing, power and drop rest on typical-only views and the configured SRAM
power, so those figures are estimates. The mutant survivor (``ce_sss_q`` stuck
at 1) is argued equivalent, not proved.
