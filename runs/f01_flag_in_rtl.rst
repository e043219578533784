f01: function checks with the saturation flag in the RTL
=========================================================

Release 1.3's patch of the RTL, model and bench was applied to the tree, which
then equalled the locked copy (``signoff lock``: 0 of 85 locked files missing
or changed). The function checks of sign-off ran on the RTL alone, without a
layout:

.. list-table::
   :header-rows: 1

   * - configuration
     - checks
     - result
   * - ``ubedal_cse`` (741 ps)
     - lock, design, bench, faults
     - passed: bench 16 of 16, faults 6 of 6 (the four of release 1.2 and the
       flag's two, now planted in ``rtl/``)
   * - ``ubedal_cse`` (741 ps)
     - coverage, mutants
     - passed: lines 99.7%, branches 99.3%, mutants 96.7% and 95% of the
       control ones, with the survivor of release 1.2
       (``u_sss_rx.ce_sss_q`` stuck at 1)
   * - ``ubedal_cse-1500`` (667 ps)
     - design, bench
     - passed: bench 16 of 16 with the bench's clock at 667 ps, the same cycle
       figures (lane offset 32, candidate latency 863, transform 225)

The reference model's self-check (``model/check_model.py``) passed. The bench
took 103 s in sign-off's build, against 99 s for release 1.3's, so gate
simulation and mutants stay slow as noted there.

Not run here: gate simulation, equivalence and the four-state reset check,
which need the new layout's netlist and run in the sign-off run of that
layout.
