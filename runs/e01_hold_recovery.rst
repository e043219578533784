e01: layouts of the hold-buffer recovery, judged at the ECO stage
=================================================================

Release 1.0 carries 7,751 hold-repair buffers (run b01), most of them on scan
links that the chains' order by location sent across clock leaves. The RTL,
the outline, the placement flow and the constraints stayed as they were. Each
layout below was built from the same placement as 1.0 through the clock trees,
routing and the ECO stage, with the changes of its row, and judged there: the
router's slack on extracted wires, the ECO stage's power estimate (every net
switching 10% of the cycles at SS) and ``scripts/hold_buffers.py`` on the
final netlist. The 1.0 layout reads 83.0 mW by the same estimate.

What moved the count
--------------------

*Scan order from the tree.* On 1.0's layout a link between two registers of
one leaf holds at FF by 22.5 ps in the median without a buffer, and 9,004 of
the 16,042 links crossed leaves, where the clock spread takes that away:
3,266 of them would have missed 10 ps without their buffers, against 63 of
the 7,022 inside a leaf.
``flow/scan_order.tcl`` now orders the chains after the tree is built, leaf by
leaf. What is left then depends on the launch register: a link's hold without
a buffer follows its clock-to-output (1.1 ps per ps, 1.6 ps of scatter over the
routed links of run b12), so links launched by LVT, SLVT or strongly driven
registers on a light load leave 9 to 15 ps, and only they still need buffers.
The order therefore prices each link by an estimate of its hold and moves a
nearby register of an earlier leaf in behind a short link where that helps.

*SRAM clocks ahead of their registers.* The SRAM inputs need 50 ps of hold at
every corner and keep over 280 ps of setup at SS. Hanging each SRAM's clock
buffer two levels above its neighbours' leaf clocks the macros 8 to 32 ps
before the register mean at FF.

*Delay cells.* With the kit's HB1 to HB4 cells free for hold repair, the
longest chain of hold cells fell from 7 to 3.

*Hold margin from measured correlation.* With the fast scenes timing every arc
of XOR2 and XNOR2 (see below), the router read the scan links' hold within
0.4 ps of sign-off in the median and at most 2.2 ps better (run b12, 388
links under 16 ps). An ECO margin of 13 or 12.5 ps therefore bought buffers
for nothing; 11 ps left sign-off at +10.5 ps (run b21).

*Port register leaves.* ``flow/port_leaves.tcl`` hangs input-port registers
and the pass-through stage behind them on earlier clock nets, within 33 ps of
the mean at SS. The derates alone put about 15 ps between the reference
register and a register at the mean, and the port buffer and its wire give
11 to 30 ps, so a register at the mean misses hold by up to 55 ps; the skew
window closes part of that, not all. It cut the hold cells by 90 and raised
the router's setup from +14.0 to +21.9 ps (b20 against b21), where the worst
path had been a pass-through input behind hold buffers.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - run
     - change against the previous row
     - setup SS / hold FF (router)
     - power estimate
     - hold cells (scan, SRAM, port, functional, other)
     - scan links with cells
     - scan wire
   * - 1.0 (v01)
     - order by location, margins 5 / 5 / 10 ps
     - +19.6 / +9.2 ps
     - 83.0 mW
     - 7,751 (4,973, 1,122, 1,115, 527, 14)
     - 3,895
     - 30.7 mm
   * - b12
     - tree order by wire and clock risk, SRAM clocks two levels up, fast
       scenes with every arc, ECO margin 13 ps
     - +13.6 / +12.4 ps
     - 82.6 mW
     - 3,614 (903, 439, 1,163, 1,033, 76)
     - 865
     - 30.0 mm
   * - b14
     - hold estimate from clock-to-output, relocation of short links, target
       15 ps, ECO margin 12.5 ps
     - +6.2 / +12.0 ps
     - 82.8 mW
     - 3,505 (646, 428, 1,221, 1,100, 110)
     - 639
     - 37.2 mm
   * - b15
     - target 13 ps
     - +20.6 / +10.0 ps
     - 82.7 mW
     - 3,427 (427, 446, 1,337, 1,168, 49)
     - 410
     - 35.0 mm
   * - b16
     - delay cells free for hold repair
     - +14.1 / +12.5 ps
     - 82.3 mW
     - 3,121 (630, 346, 826, 1,185, 134)
     - 615
     - 35.0 mm
   * - b17
     - order after the clock step's setup repair
     - +12.0 / +12.4 ps
     - 82.8 mW
     - 3,463 (1,025, 332, 825, 1,203, 78)
     - 1,010
     - 33.5 mm
   * - b18
     - b17, ordered again after the routing step's setup repair
     - +12.4 / +12.4 ps
     - 82.8 mW
     - 3,402 (1,055, 323, 779, 1,179, 66)
     - 1,040
     - 33.9 mm
   * - b20
     - b16 order, ECO margin 11 ps
     - +14.0 / +11.2 ps
     - 82.3 mW
     - 2,798 (363, 346, 818, 1,137, 134)
     - 348
     - 35.0 mm
   * - b21
     - b20 with the port register leaves
     - +21.9 / +11.1 ps
     - 82.4 mW
     - 2,708 (341, 317, 796, 1,177, 77)
     - 331
     - 35.3 mm

The scan wire is the sum of the distances between linked registers; the same
sum over 1.0's order on the same placement is 30.7 mm.

Ordering after setup repair (b17, b18) did worse: the routing step's setup
repair on global routes upsizes about 1,500 registers after any order made at
the clock step (1,576 in b17, 492 of them from SDFHx1 to SDFHx4 LVT), and an
order made before the clock step's repair keeps the repair buffers that isolate
the scan input from a critical output. The ECO margin decides the rest:
between 11 and 13 ps lie several hundred links.

Sign-off on b12 and b21
-----------------------

``signoff run --only timing`` on the b12 layout read setup +17.7 ps at SS and
hold +12.2 ps at FF, where the router read +13.6 and +12.4 ps. On b21 it read::

    worst max 0.026184  worst min 0.029377   func SS
    worst max 0.168797  worst min 0.010456   func FF
    worst max 0.521460  worst min 0.010456   shift FF

that is setup +26.2 ps and hold +10.5 ps at FF in both modes, with one
endpoint under 10.5 ps and five under 11 ps. On the 1.0 layout a session of
the router with the slow library linked first read 955 endpoints differently
at FF from a session with the fast corner alone, up to 9 ps optimistic; with
the fast SIMPLE RVT library linked first no endpoint read better than alone,
and setup at SS moved by at most 0.33 ps, pessimistic, on 14 endpoints.

Not judged here
---------------

Power on the workload, DRC, LVS, drop and the own checks come from the clean
``make signoff`` of the chosen layout (b21's flow). The estimate above assumes
one activity for every net, so it compares layouts but is not the workload's
figure.
