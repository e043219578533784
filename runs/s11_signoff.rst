s11: both configurations, make signoff from a clean checkout
=============================================================

The run was made at commit 100b596 (the ECO configuration with its two
faults) in a new clone whose ``build`` was an empty link to a fresh folder,
with one command::

    make signoff

First pass (commit 100b596)
---------------------------

It built release 1.2's flow from synthesis through the ECO stage, fill, GDS
and views, then the ECO of the saturation flag on that layout, its fill, GDS
and views, and ran both sets of own checks and both sign-off runs with
``--record``, one after the other. It took 77 minutes on 15 cores.

* Release 1.2's ECO database has the checksum of runs s08 and v03
  (``18def6d58140bf0803d4624e9d07adca``), so release 1.2 still builds from
  this commit. A second clean clone at 2813533 (release 1.2 itself) ran
  ``make eco`` beside it and wrote the same database (8.5 minutes).
* The saturation ECO's DEF (``894fa744e09149539e74423aa432fe83``) and its
  final DEF (``20558d130a412f90be22455bfa17570f``) equal those of runs s09
  and s10.
* Release 1.2's own checks all passed, and its sign-off run gave::

      PASS  faults       4 of 4 items passed, 161 s
      SIGNOFF PASS ubedal_cse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

  with the figures of s08 (setup +28.1 ps at SS, hold +10.1 ps at FF,
  105.48 mW, port skew 34.7 ps); its rows of ``runs/signoff.csv`` were
  written again unchanged.
* The ECO's own checks failed at the four-state check (``xcheck: no file
  list build/saturated/src/rtl/files.f``), and its sign-off run failed every
  check that reads the design (``there is no file
  build/saturated/src/design.json``). The make target ``signoff`` built the
  ECO layout but not the patched sources or their synthesis, which runs s09
  and s10 had made by hand, and the ECO script does not read them.

Commit d83faf5 makes ``signoff`` (and so ``release``) build the patched
sources and their synthesis first, and ``own-checks-saturated`` the patched
sources.

Second pass (commit d83faf5, same checkout and build)
-----------------------------------------------------

The checkout was brought to d83faf5, and the part that had failed was run in
the same build with the commands of the ``signoff`` target::

    make saturated-synth
    make own-checks-saturated
    signoff run signoff/ubedal_cse_saturated.toml -D build=build -j 8 --out build/signoff_run_saturated --record

Release 1.2's half was not run again: none of its inputs changed. The ECO's
own checks all passed (scan shift of all 16 chains, chains 4, 5, 7, 8, 10,
12 and 13 at 1,043 flip-flops, the rest at 1,042 and the ring chain at 408;
the four-state reset check of the patched RTL; 11 of 11 targets; register
file read +164.1 / +65.6 ps; clock slew 56.0 ps worst at a register at SS;
3,287 hold buffers, 450 on scan links; spare check 22 of 22, 17 spares used
in 7 islands). The sign-off run took 56 minutes::

    PASS  frozen       23 of 23 items passed, 394 s
    PASS  equiv        6 of 6 items passed, 896 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       2 of 2 items passed, 141 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ubedal_cse-saturated: 30 passed; not applicable: antenna, rebuilt, levels, record

Both faults of the flag were caught by the bench (``saturated reads 1,
expected 0``). The 19 rows of the ECO configuration in ``runs/signoff.csv``
were written again unchanged, so the file stays as run s10 left it.

.. list-table::
   :header-rows: 1

   * - figure
     - target of release 1.3
     - s11, ECO configuration
   * - cells added, removed, moved, resized
     - 0 each
     - 0, 0, 0, 0
   * - nets rerouted
     - at most 100
     - 38
   * - bench, gatesim
     - pass with the new cases
     - 16 of 16, 24 of 24
   * - equivalence with the patched RTL
     - proved
     - passed, 16,045 registers
   * - setup at SS, func / shift
     - at least +24.1 ps
     - +25.0 / +282.5 ps
   * - hold at FF, func and shift
     - at least +10.0 ps
     - +10.1 ps
   * - power on the workload, TT (estimate)
     - below 106.3 mW
     - 105.49 mW
   * - coverage, mutants
     - within the limits
     - 99.7 / 99.3%, 96.7 / 95%
   * - port skew, IR drop, clock slew at TT
     - limits
     - 34.7 ps, 1.41%, 49.4 ps

What this run is not: one uninterrupted ``make signoff`` of both
configurations. The first pass built and judged release 1.2 in full, and the
ECO configuration was judged in the second pass on the layout that the first
pass built. The clean ``make release`` of release 1.3 (run v04) is the one
uninterrupted run from a clean checkout.
