r03: macros on the routing tracks
=================================

The first attempt to take the 12-lane placement through the clock tree and
routing stopped in the detailed router::

    [ERROR DRT-0073] No access point for u_sss_rx.u_sram1.u_macro/rd_out[0] (fakeram_256x64).
    1410 pins have none ... 1410 pins of blocks lie on no track of their layer

The floorplan had set the macro locations straight in the database, so their
M4 pins fell between the M4 tracks. The macros are now placed with
``place_macro``, which snaps each one onto the tracks. Snapping moved a stacked
macro up by up to 48 nm, and the next run left three M4 spacing markers where
stacked macros touched, so stacked macros now keep a 1 um gap
(``macro_stack_gap``).

.. list-table::
   :header-rows: 1

   * - run
     - router markers
     - placement worst setup
     - routed worst setup
     - routed worst hold
   * - macros set in the database
     - pin access error, no route
     - +9.1 ps
     -
     -
   * - ``place_macro``, stacked macros abutting
     - 3 (M4 spacing)
     - +5.4 ps
     - +10.5 ps
     - +5.6 ps
   * - ``place_macro``, 1 um between stacked macros
     - 0
     - +6.7 ps
     - +3.3 ps
     - +3.5 ps

The routed figures are the router's own, on extracted wires at the slow corner.
The floorplan check passed all 32 items and the placed design has 82,194
cells. Sign-off timing, the fast corner and the grid checks were not run.
