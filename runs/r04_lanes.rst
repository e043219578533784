r04: lane count from the routed cell count
==========================================

The lane count is the design's sizing parameter, and it is set to the value
that brings the placed cell count nearest 85,000. r02 counted at placement,
where 13 lanes came nearest (85,048). That count leaves out the clock tree,
the hold buffers and the repair after routing, which the r03 run at 12 lanes
showed to be large: 5,627 hold buffers went in after the tree, most of them on
the scan links between neighbouring flip-flops, which have no logic to delay
them. The placed cells that the layout is judged by are those of the routed
design, so 10 and 11 lanes were taken through the same flow to routing
(``make route LANES=N BUILD_DIR=build/lanesN``).

.. list-table::
   :header-rows: 1

   * - lanes
     - synthesized
     - placed
     - after the tree
     - routed
     - routed setup, SS
     - routed hold, FF
   * - 10
     - 72,121
     - 76,286
     - 81,121
     - 84,067
     - +8.8 ps
     - +4.6 ps
   * - 11
     - 74,664
     - 78,787
     - 84,266
     - 87,633
     - +14.1 ps
     - +3.2 ps
   * - 12
     - 78,032
     - 82,194
     - 88,541
     - 91,365
     - +3.3 ps
     - +3.5 ps

Counts leave out tap cells and fill. Slacks are the router's own on extracted
wires. Ten lanes give 84,067 cells, 933 under the target, and the RTL default
is now 10. Each lane costs about 3,600 routed cells.

Ten lanes still score one offset per lane per 32 cycles: they take 10/32 =
0.31 products a cycle, below both the full capture rate (0.5) and one beat
every 2.5 cycles (0.4). A half-frame then takes 61,440 cycles to score, 45 us,
or about 110 times real time instead of 130 at 12 lanes. The bench gives 32.000
cycles per offset at both input rates with 10 lanes (all twelve runs pass in
31.5 s).

Sign-off timing and the grid were not run on these layouts.
