e02: layouts with spare cells, judged at the ECO stage
======================================================

Release 1.2 adds 43 islands of spare cells (1,278 cells, 174.0 um2) to the
layout of release 1.1. The RTL, the outline, the constraints and the
placement flow up to the spares are those of 1.1. Each layout below was built
through the clock trees, routing and the ECO stage with the changes of its
row, and judged there as in run e01: the router's slack on extracted wires,
the ECO stage's power estimate (every net switching 10% of the cycles at SS),
and ``scripts/hold_buffers.py`` on the final netlist. Where a layout looked
good enough, ``signoff run --only timing`` (and ``power``) judged it too.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - change against the previous row
     - setup SS / hold FF (router)
     - power estimate
     - hold cells (scan, SRAM, port, functional, other)
     - scan links with cells
     - sign-off
   * - 1.1 (s06)
     - none
     - +21.9 / +11.1 ps
     - 82.4 mW
     - 2,708 (341, 317, 796, 1,177, 77)
     - 331
     - setup +26.2, hold +10.5 ps, 105.2 mW
   * - a
     - spares created after global placement, ahead of placement repair;
       spare clock pins left open
     - +21.6 / +11.1 ps
     - 81.8 mW
     - 4,238 (574, 386, 1,148, 2,111, 19)
     - 551
     -
   * - b
     - spares created after placement repair
     - +21.4 / +11.0 ps
     - 82.5 mW
     - 3,506 (367, 614, 846, 1,660, 19)
     - 347
     -
   * - c
     - SRAM clock copies moved up until they lead their registers by 20 ps
     - +20.6 / +11.1 ps
     - 82.5 mW
     - 3,402 (339, 318, 713, 1,928, 104)
     - 326
     -
   * - d
     - spare clock pins tied low
     - +22.0 / +11.0 ps
     - 81.6 mW
     - 2,597 (354, 31, 788, 1,335, 89)
     - 341
     -
   * - e
     - hold repair of the tree and routing steps keeps nothing in hand
     - +21.5 / +11.1 ps
     - 81.6 mW
     - 2,324 (340, 21, 752, 1,172, 39)
     - 330
     - 56 slew misses; 104.7 mW
   * - f
     - the whole scan_en tree held (placement of e)
     - +21.7 / +11.2 ps
     - 81.7 mW
     - 2,230 (349, 24, 699, 1,155, 3)
     - 338
     - setup +23.7, hold +7.1 ps
   * - g
     - f's routing, ECO margins 24 ps setup and 14 ps hold
     - +26.8 / +14.0 ps
     - 81.8 mW
     - 3,095 (976, 28, 770, 1,311, 10)
     - 957
     -
   * - h
     - f's routing, ECO margins 22 ps setup and 15 ps hold
     - +24.2 / +15.0 ps
     - 81.8 mW
     - 3,253 (1,104, 28, 792, 1,321, 8)
     - 1,089
     -
   * - i
     - f's routing, ECO margins 24 and 11 ps, port registers repaired against
       15 ps of hold uncertainty
     - +26.2 / +11.2 ps
     - 81.7 mW
     - 2,403 (408, 24, 849, 1,116, 6)
     - 397
     - setup +26.2, hold +10.5 ps
   * - j
     - the flow of i from its own placement (clean build)
     - +14.9 / +11.0 ps
     - 82.5 mW
     - 3,240 (274, 74, 847, 1,988, 57)
     - 261
     - setup +17.5, hold +10.0 ps
   * - l
     - setup repair of the tree and routing steps aims 15 ps
     - +24.7 / +11.0 ps
     - 82.9 mW
     - 3,303 (449, 73, 854, 1,913, 14)
     - 439
     - setup +26.6, hold +9.9 ps; 105.5 mW
   * - m
     - l's routing, ECO hold margin 11.5 ps
     - +25.1 / +11.5 ps
     - 82.9 mW
     - 3,429 (535, 73, 856, 1,951, 14)
     - 524
     -
   * - n
     - l's routing, hold misses aimed 1 ps past the margin
     - +25.6 / +11.0 ps
     - 82.9 mW
     - 3,286 (449, 73, 853, 1,897, 14)
     - 439
     - setup +31.9, hold +9.9 ps
   * - o
     - l's routing, one delay cell at ``u_fht.b_bank_slot[3]`` from ``eco/``
     - +24.8 / +11.0 ps
     - 82.9 mW
     - 3,300 (450, 73, 854, 1,908, 15)
     - 440
     - setup +27.1, hold +10.1 ps

Rows f to i kept the placement of e. Holding the whole scan_en tree changes
what placement repair may touch, so the clean build of the same scripts (j)
placed differently, and the layouts after it differ in every class. Rows m to
o kept the routing of l. Layout o is the one that ``make signoff`` rebuilt from
a clean checkout (run s07), to the same ECO database.

What moved the count and the slack
----------------------------------

*Where the spares come in.* Created ahead of placement repair (a), the spares
changed what setup repair did on the whole die (1,224 buffers removed and 530
cones rebuilt, against 381 and 70 in 1.1), and the layout needed 4,238 hold
cells. Created after repair (b), placement repair is the same as in 1.1 and
only legalization moves the cells that the islands displace.

*SRAM clock lead.* Two fixed levels above the neighbours' leaf left the first
capture SRAM 12 ps after the registers that feed it at FF on layout b. Each
copy now moves up one level at a time, at most three more, until its SRAM leads
its input registers by 20 ps at FF. The SRAM class fell from 614 (b) to 318
(c) and then stayed between 21 and 74.

*Spare clock pins.* ``flow/spares.tcl`` had tied only pins of signal type, and
the flip-flops' CLK is a clock pin, so all 204 were open on layouts a to c. The
spare check fails on that::

    FAIL  netlist: spare inputs on their island's tie net alone, outputs open: 204
            netlist: spare_00_dff_0/CLK on no net, not on spare_00_tie_low

*Hold kept in hand.* Run b02 found that the routing step's hold repair puts
buffers at ends that already meet its margin, most of them at functional
pins. With nothing kept in hand (e), the routing step added 57 hold cells
instead of about 2,100, and the ECO stage, which repairs with the full margin,
left 2,324 in all.

*Slew on the scan enable.* On layout e sign-off failed the slew limit at 56
clock-gate test enables (0.497 ns against 0.32 ns). The clock-tree step's hold
repair had sized a buffer that placement repair added to the scan_en tree down
to a delay cell (``rebuffer319``, BUFx3 to HB1xp67). Every buffer of that tree
is now held, not only the tree's own (f passed the slew checks).

*Input-port registers.* With no hold in hand before the ECO stage, the ports
became the thinnest hold paths, and the router reads them better than
sign-off::

    0.0071 Startpoint: cap_tdata[12] (input port clocked by clk_core) Endpoint: u_ingest.beat_data[12]$_DFF_P_
    u_ingest.beat_data[12]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  178.47  189.69   11.22 (MET)

(sign-off, then the router, on layout f). A hold margin of 14 or 15 ps for the
whole design (g, h) put 600 to 750 more cells on scan links, past the bound of
500. The ECO stage now repairs only the input-port registers against 15 ps of
hold uncertainty, 5 ps over the clock's, and takes it off again after the
repair (i: hold +10.5 ps at sign-off with 408 cells on scan links).

*Setup.* The worst setup paths of these layouts are port inputs into
``u_sss_rx`` (``fft_tag``, ``fft_last``, ``cand_ready``), whose 370 ps input
delay leaves about 330 ps for their logic. The ECO stage's setup margin went
from 20 to 24 ps after f missed the target by 0.4 ps. On the clean build j the
ECO stage started at +6.6 ps and recovered only to +14.9 ps (+17.5 ps at
sign-off, ``fft_last`` to ``u_sss_rx.beat_index_q[4]``), so the setup repairs
of the tree and routing steps now aim 15 ps as well (l).

*The last register.* On l one register read 9.9 ps of hold at FF at sign-off
and 11.0 ps by the router::

    0.0099 u_fht.r_bank_slot[3]$_DFF_P_ u_fht.b_bank_slot[3]$_DFF_P_

A hold margin of 11.5 ps for the whole design (m) took the scan links past 500
again, and aiming the misses 1 ps past the margin (n) did not reach it, since
the router saw no miss there. ``eco/hold_fht_bank_slot.tcl`` gives that
register one delay cell ahead of the repair (o), which left hold at +10.1 ps,
now on ``u_sss_soft.high_q[25]``. The delay cell is named
``eco_hold_bank_slot1`` and is not counted among the hold-repair buffers,
which are the repair's ``hold<N>`` cells.

*Tried and withdrawn.* A rule that moves a clock gate one level up where most
of its 32 or more registers miss the hold margin at FF found no such gate at
the clock-tree step, where the ingest queue and the held accumulators still
met the margin, and its layout equalled j. The functional class stays the
largest and the most variable one: the ingest queue entries and the peak
unit's held accumulators, both behind clock gates and capturing straight
copies of registers on plain leaves, took 370 to 570 and 200 to 460 cells on
these layouts.

The scan shift check failed once, on layout i, with 88 of 200 bits wrong on
chain 0: the chain file in that build had been written by another clock-tree
run than the routed database, as the layouts f to i reused e's and f's
databases. With the chain file of its own clock-tree run all 16 chains
passed. Builds from a clean checkout write both in the same run.

After run s07
-------------

Run s07 rebuilt layout o from a clean checkout and failed sign-off's port
skew by 0.25 ps: ``u_passthrough.stage1_data[157]`` at 37.3 ps after the mean
at SS. Two scripted moves of late port registers in ``eco/``, ahead of the ECO
repair, were tried on s07's routed database and stopped before sign-off. The
first (p) took every port register over 30 ps late onto the net of a nearby
register at the mean, and picked the gated leaves of ``u_peak.held_acc``,
which would have changed the function; it would also have taken 34 ps of
setup from ``pt_in_data[213]``, the worst setup path (+27.1 ps, 33.7 ps after
the mean). The second (q) moved only ungated registers over 35 ps late, to
nets 25 to 34 ps late, and found ``stage1_data[241]`` at +35.5 ps but not
``stage1_data[157]``, which the router's timing ahead of the repair put under
35 ps. Neither was committed.

The fix that went in (r) names the register: ``eco/port_skew_stage1.tcl``
moves ``u_passthrough.stage1_data[157]`` onto the leaf of its neighbour
``stage1_data[148]``, 10 um away and 6.7 ps earlier by the router (+29.5 ps
against +36.2 ps), which leaves its input 22.5 ps of setup before the ECO
repair, and the repair then aims 24 ps as everywhere. On s07's routed
database:

.. list-table::
   :header-rows: 1

   * - layout
     - setup SS / hold FF (router)
     - hold cells (scan, SRAM, port, functional, other)
     - latest register after the mean (own check)
     - sign-off
   * - o (s07)
     - +24.8 / +11.0 ps
     - 3,300 (450, 73, 854, 1,908, 15)
     - +36.1 ps
     - setup +27.1, hold +10.1 ps, port skew 37.3 ps
   * - r
     - +25.7 / +11.0 ps
     - 3,287 (450, 73, 852, 1,899, 13)
     - +33.9 ps
     - setup +28.1, hold +10.1 ps
