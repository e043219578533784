g01 to g11: a flow for 667 ps
==============================

The first layout of the 1.5 GHz grade, g01, was release 1.2's flow run with
the 667 ps constraints on the new RTL (the saturation flag included). Runs g02
to g07 changed one thing or two at a time, each on the synthesis of g01 and,
where only the tree changed, on the placement of the run before. Each was
judged at the ECO stage with the router's extraction and then by the own
checks; g01, g05 and g07 were also sorted by ``scripts/gap_report.tcl``.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup SS ps
     - hold FF ps
     - hold buffers
     - SLVT
     - tree at SS, ps
   * - g01
     - release 1.2's flow at 667 ps
     - -54.8
     - +11.1
     - 2,711
     - 5.9%
     - 231 to 306, mean 264
   * - g02
     - SLVT in the repairs after the tree, SLVT tree buffers, port window
       from the period, ECO setup margin 10 ps
     - +13.7
     - +10.9
     - 3,453
     - 16.5%
     - 205 to 275, mean 236
   * - g03
     - g02 and the tree evened out by skew
     - +14.0
     - +11.0
     - 2,550
     - 15.7%
     - 213 to 273, mean 237
   * - g04
     - g02 and leaf clusters of 30 sinks within 25 um
     - +13.8
     - +11.0
     - 3,411
     - 18.1%
     - 193 to 252, mean 223
   * - g05
     - the RTL freeze's outline, clusters and evened tree
     - +19.8
     - +11.0
     - 2,863
     - 15.9%
     - 205 to 274, mean 227
   * - g06
     - as g05 without evening the tree
     - +12.5
     - +11.0
     - 3,038
     - 15.5%
     - 203 to 273, mean 226
   * - g07
     - g05 and late leaves moved one level up
     - +11.4
     - +11.0
     - 3,120
     - 15.3%
     - 198 to 258, mean 225
   * - g08
     - g07 with the chains ordered after the tree step's setup repair
     - +11.3
     - +11.0
     - 2,913
     - 15.6%
     - 199 to 256, mean 226
   * - g09
     - g08 and the scan_en tree's slew repaired at the ECO stage
     - +10.7
     - +11.0
     -
     -
     -
   * - g10
     - g09 with no repair making a flip-flop SLVT
     - +12.3
     - +11.0
     - 2,380
     -
     -
   * - g11
     - run s12's layout with the ECO stage's hold margin at 12.5 ps
     - +18.2
     - +12.5
     - 2,988
     -
     -

Hold buffers are the cells that hold repair named, counted in the final
layout. The tree figures are the own checks' latencies of the registers,
midway between early and late arrival.

What decided each step:

* g01 missed by 54.8 ps. The repair after the tree could not use SLVT and left
  908 endpoints failing (-50.4 ps). Placement had met 667 ps with ideal clocks
  (+14.2 ps), so the loss lay in the tree and the repairs after it. By class,
  652 register paths missed by up to 37 ps and 22 input-port paths by up to
  56 ps. The worst, ``fft_tag[0]`` into ``u_sss_rx.fft_ready_q``, paid 26.8 ps
  of derate on a 265 ps tree with no reconvergence credit.
* With SLVT allowed after the tree (g02) the same placement met the tree
  step's 15 ps aim. The SLVT tree buffers took 28 ps off the mean insertion
  delay. The outline of g01 and g02 had grown to 200.50 x 133.65 um, because
  the floorplan sized the die from the new netlist's area. From g05 on it is
  fixed at the RTL freeze's 199.26 x 132.84 um.
* Evening the tree (g03) took 900 buffers off hold repair. Smaller leaf
  clusters (g04) gave the earliest and narrowest tree. g05 takes both, and
  kept 2,863 hold buffers against 3,038 without the evening (g06).
* g05 failed the own window check: three leaves of the soft-value gate
  ``u_sss_soft._02207_`` (87 registers) arrived 47 ps after the mean at SS and
  44 ps at FF. The rule added in g07 moves a leaf up one level when all its
  registers arrive more than 25 ps late and its earliest stays within 25 ps
  of the mean. Seven leaves moved, 43 to 57 ps earlier, and every register
  then lies within 33 ps of the mean at SS and FF.
* g07 kept 3,120 hold buffers in all, but 829 of them on scan links, over the
  bound of 500. Ordering the chains after the tree step's setup repair (g08)
  changed little (820). By launch flip-flop, half of the links launched by an
  SLVT flip-flop had a hold buffer (408 of 866 ``SDFHx1`` and 157 of 175
  ``SDFHx4``), against 1.2% of those launched by RVT ones, and the repairs had
  made 1,454 flip-flops SLVT, most of them in the correlator lanes. With no
  repair allowed to do that (g10) the chains need 375 buffers on 362 links,
  and setup still met the tree step's aim (+16.4 ps) and closed at +12.3 ps.
* Sign-off's electrical check on g07 (run t07) read 485 ps of slew at the test
  enable of ``u_correlator.u_window_gate`` against Liberty's 320 ps, with 23
  pins over on one branch of the scan_en tree. Placement's setup repair had
  left a chain of inverters there, and since scan_en is constant in both
  modes no repair saw its slew. The ECO stage now repairs it with the case
  analysis lifted: 13 buffers on 12 nets in g09. The same sign-off run found
  setup at SS met at 667 ps on g07, so the pending row for it was removed.
* g11 took the ECO stage alone again on run s12's layout with the hold
  margin raised from 11 to 12.5 ps, because sign-off had read one endpoint at
  +9.3 ps (see run s12). The router then read +12.5 ps, but 702 of the 2,988
  hold buffers sat on scan links, over the bound of 500, so the margin went
  back to 11 ps.
* A first g02 own check failed the pass-through stages on a clock inverter
  (``CKINVDCx16``) that the repair had used as a data inverter. The check now
  counts it as an inverter.

g07 by class at SS (router extraction): no endpoint misses at 667 ps. The
tightest are the FFT response into ``u_sss_rx`` (+15.5 ps), register paths
(+24.6 ps) and clock-gate enables (+34.0 ps). The register-file read keeps
+115.6 ps at SS and +60.7 ps of hold at FF, the write-back +81.8 ps and
+37.0 ps.

Sign-off's own checks on g07 at 667 ps (run t07: slack, clocks and electrical
of ``ubedal_cse-1500``; run p07: power; run t09: electrical on g09):

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup at SS, func
     - +15.1 ps (the router read +11.4 ps)
   * - hold at FF, func and shift
     - +10.3 ps
   * - port skew, clk_core, func
     - 25.4 ps at SS, 25.0 ps at TT, 25.9 ps at FF (at most 33.35 ps)
   * - clock slew at the registers, TT
     - 38.1 ps (at most 60 ps)
   * - mean clock arrival at SS
     - 225.9 ps
   * - electrical
     - failed on g07 (the scan_en branch, 23 pins over), passed on g09 with
       the ECO stage's repair (13 of 13)

Power on g07 at 667 ps (run p07, sign-off's power check alone, the workload
at TT): 116.9 mW against the goal of 123 mW, of it 1.4 mW leakage, 60.6 mW in
the SRAMs as configured and 12.5 mW in the clock tree; an estimate, since the
SRAM views are typical only. A first power run (p04, on g04) was refused
because the bench ran at 741 ps; the 1.5 GHz configuration now reads a design
description at 667 ps. Not checked in these runs: the whole sign-off, which
run s12 makes on g10's flow from a clean checkout.
