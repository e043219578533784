s04: sign-off of the layout with the moved clock gate
=====================================================

The project's own skew check failed on the s02 layout, where 106 registers of
the soft-value unit arrived up to 41.7 ps after the mean clock arrival of
250.2 ps at SS (bound 37 ps). Their clock gate (``u_sss_soft.u_partial_gate``)
drives about 400 registers through two buffer levels. Two tree builds from the
same placement (a looser skew limit, and copies of the clock gates) left the
spread at 74 ps, see s02. The third attempt treats the cause directly: after
the tree is built, a gate whose registers arrive more than 25 ps after the mean
is moved one level up the tree, unless its earliest register would then come
more than 25 ps early. At the tree step this moved the partial-sum gate::

    cts: u_sss_soft.u_partial_gate.u_icg moved onto clknet_2_2__f_clk_core_trunk1,
      its registers 282.3 to 312.8 ps against a mean of 259.7 ps

and the tree's estimate went from 241.7 to 314.3 ps to 241.7 to 293.4 ps.

The layout was built with the flow of commit 1e00447 and judged by a whole run
(``signoff run signoff/ubedal_cse.toml -D build=build/t -j 8 --record``) with
an empty ``signoff/pending``. It took 40 minutes on 8 cores::

    SIGNOFF PASS ubedal_cse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

CI built the same routing DEF from a clean checkout (same checksum).

.. list-table::
   :header-rows: 1

   * - item
     - s02 and s03
     - s04
   * - setup SS / hold FF, func
     - +11.7 / +4.0 ps
     - +15.4 / +6.7 ps
   * - setup SS, shift
     - +259.2 ps
     - +278.7 ps
   * - static drop VDD / VSS
     - 1.53% / 1.26%
     - 1.63% / 1.36%
   * - power on the workload
     - 105.7 mW
     - 106.2 mW
   * - port skew at SS, clk_core
     - 27.1 ps
     - 27.3 ps (limit 37.05)
   * - clock slew at TT
     - 44.7 ps
     - 45.5 ps (limit 60)
   * - own skew check, clk_core at SS
     - 231.8 to 291.9 ps, mean 250.2
     - 231.8 to 286.6 ps, mean 250.4
   * - placed cells
     - 85,639
     - 85,924
   * - SLVT share
     - 4.0%
     - 2.9%

The own checks of ``make signoff`` all passed on this layout: 16 scan chains,
the four-state reset check, the eleven targets, the register file (read
+166.8 ps setup at SS and +34.4 ps hold at FF, write-back +74.0 ps and
+58.5 ps) and the clock-path slew (96.3 ps at worst at a buffer input, 52.6 ps
at a register).

What the run leaves open: the latest register sits 36.2 ps after the mean
against 37 ps, so the own skew bound has little room. The DRC deck ran on 56 of
the die's 280 windows, as the command draws them, and 48,141 markers in 13
rules that stock blocks also break were not judged. SRAM timing, power and drop
rest on typical views and configured power, so they are estimates.
