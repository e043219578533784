b02: causes of the functional hold buffers, 1.0 and 1.1
=======================================================

Release 1.1 cut the hold-repair buffers from 7,751 to 2,708, but the class
that protects functional data pins rose from 527 (1.0, run v01) to 1,177 (1.1,
run s06). ``scripts/hold_causes.tcl`` now times, for every endpoint of such a
buffer, the worst hold path at FF in functional mode on the final layout, and
``scripts/hold_buffers.py --causes`` splits the class by it:

* skew: the capture register is clocked later than the launch register, and
  the path would meet hold at equal clock arrivals without its hold cells;
* short: the path without its hold cells is shorter than the hold time even
  at equal arrivals.

Both layouts were timed with the router's extraction, and 1.1 also with
sign-off's FF SPEF of run s06, which gave the same split.

.. list-table::
   :header-rows: 1

   * - unit
     - 1.0 skew / short
     - 1.1 skew / short
   * - ``u_ingest``
     - 218 / 0
     - 487 / 0
   * - ``u_peak``
     - 203 / 0
     - 401 / 0
   * - ``u_correlator``
     - 59 / 0
     - 173 / 0
   * - ``u_config``
     - 3 / 0
     - 33 / 0
   * - ``u_passthrough``
     - 3 / 0
     - 28 / 0
   * - ``u_sss_soft``
     - 11 / 0
     - 25 / 0
   * - ``u_fht``
     - 16 / 0
     - 18 / 0
   * - others
     - 14 / 0
     - 12 / 0
   * - total
     - 527 / 0
     - 1,177 / 0

No endpoint is short. On every path the capture clock arrives 12 to 58 ps
after the launch clock, and the shortest launch-to-D delay without hold cells
is 32 ps at FF against hold requirements of 16.7 ps at most::

    # ... the cause is skew when slack_without + skew >= 0, else short
    u_sss_soft.low_q[25]$_DFF_P_/D u_sss_soft.subcarrier_q[144]$_DFF_P_/QN 155.30 176.74 10.62 215.58 28.21 13.76 21.44 14.45 skew
    endpoints 972 skew 972 short 0

The clock tree did not cause the rise, though. The 446 endpoints that gained
buffers in 1.1 had a median skew of 24.8 ps in 1.0 and 25.6 ps in 1.1, and in
1.0 they met hold at FF by 22.7 ps in the median with no buffer. Counted from
each stage's netlist, the functional buffers came from the stages as follows:

.. list-table::
   :header-rows: 1

   * - stage
     - 1.0
     - 1.1
   * - clock tree
     - 154
     - 171
   * - routing (repair on global routes)
     - 195
     - 748
   * - ECO
     - 178
     - 258

The routing step's hold repair aims 5 ps over zero but also keeps slack in
hand at ends that already meet that. It added 1,312 such buffers in 1.0 and
1,323 in 1.1. In 1.0, 817 of them went to scan links; with the chains ordered
from the tree in 1.1, 731 went to functional pins instead. Just before that
repair in 1.1, 550 of its 748 functional buffers went to endpoints that already
had 11 ps or more of hold at FF. Run again on 1.1's own clock-tree database
with nothing kept in hand at such ends, the routing step added 36 hold buffers
in place of 1,359. On the final 1.1 layout, 623 of the 1,177 functional
buffers (293 of 527 in 1.0) protect only endpoints that would keep 11 ps of
hold without any hold cell.

Fix: the clock-tree and routing steps now repair hold with nothing kept in
hand (the ``HOLD_REPAIR`` hook), and the ECO stage, which repairs on extracted
wires with the full 11 ps margin, is unchanged. Run e02 gives the effect on the
layouts with spare cells.

Each check was seen to fail on bad inputs: a missing endpoint list, layout or
SPEF, an endpoint listed twice or without buffers, a hold cell that is not in
the layout, a SPEF cut short (67,643 drivers without parasitics), a causes
table cut short, cut mid-line, missing an endpoint, with an unknown cause, with
a count line that disagrees, or from the other release's netlist. Only shift
mode and the slow corner were not judged for the cause, since the split is
asked at FF in functional mode.
