v04: release 1.3, one make release from a clean checkout
========================================================

Release 1.3 is commit d83faf5: release 1.2's layout with the metal-only ECO
of ring image bit 86 (``saturated``), as run s11 judged it, with the make fix
that s11 called for. The run was made in a new clone of d83faf5 whose ``build`` was
an empty link to a fresh folder, with one command::

    make release

It built release 1.2's flow from synthesis through the ECO stage, fill, GDS
and views, then the patched sources, their synthesis and the saturation ECO
on that layout with its fill, GDS and views, ran the own checks of both
layouts and then both sign-off runs with the release bars, one after the
other. It took 160 minutes on 15 cores; CI of the same commit ran beside it
for its first 17 minutes (``ci: 11 passed, 0 failed``). The sign-off command
was version 1.6d::

    PASS  faults       4 of 4 items passed, 234 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ubedal_cse: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  frozen       23 of 23 items passed, 409 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       2 of 2 items passed, 166 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ubedal_cse-saturated: 31 passed; not applicable: antenna, rebuilt, levels

Databases: release 1.2's ECO stage wrote ``18def6d58140bf0803d4624e9d07adca``
(as s08, v03 and s11), the saturation ECO ``894fa744e09149539e74423aa432fe83``
and its final DEF ``20558d130a412f90be22455bfa17570f`` (as s09, s10 and s11),
so every figure equals s11's.

Own checks, all passed in the same run, on both layouts:

* release 1.2's layout: spares 16 of 16 (43 islands, 1,278 cells, 1.267%),
  scan shift of all 16 chains, the four-state reset check, 11 of 11 targets,
  the register-file paths, clock slew, 3,287 hold buffers with 450 on scan
  links; the figures of v03.
* the ECO's layout: scan shift of all 16 chains (chains 4, 7 and 10 grow to
  1,043 flip-flops, 16,045 in all), the four-state reset check of the patched
  RTL, 11 of 11 targets, register file read +164.1 ps setup at SS and +65.6 ps
  hold at FF, clock slew 56.0 ps worst at a register at SS, 3,287 hold
  buffers with 450 on scan links, and the spare check 22 of 22 with the 17
  spares of ``build/saturated/eco/spares_used.txt`` connected and every other
  spare on its tie net.

Figures of the ECO configuration against release 1.2, from the release
run's report; ``record`` found all 21 compared figures within 2% of
``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - figure
     - target of release 1.3
     - release 1.2 (v03)
     - release 1.3 (v04)
   * - cells added, removed, moved, resized; nets rerouted
     - 0 each; at most 100
     - none
     - 0, 0, 0, 0; 38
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
     - 105.48 mW
     - 105.49 mW
   * - coverage, mutants
     - within the limits
     - 99.7 / 99.3%; 96.7 / 95%
     - 99.7 / 99.3%; 96.7 / 95%
   * - port skew, IR drop, clock slew at TT
     - 37.05 ps, 3%, 60 ps
     - 34.7 ps, 1.41%, 49.4 ps
     - 34.7 ps, 1.41%, 49.4 ps

Not run here: the whole ``make release`` of 1.1 or 1.0 again, and new layout
pictures (the ECO moves no cell; the pictures stay those of v03).
