p01: register-file paths on the signed-off layout
=================================================

The transform keeps its 128 values in a 128 x 17 register file in four banks
of 32 (``u_fht.u_regfile``). A read passes a bank's 32-to-1 multiplexer and the
bank select into a butterfly's input register. A write-back runs from a
butterfly's register through its adder and the write-data select into every
entry of a bank. Both were timed on the s05 layout (commit 2c4e60d, the layout
that ``make signoff`` built and signed off) with ``scripts/regfile_paths.tcl``,
part of ``make own-checks``, run here alone on the s05 build. It extracts the
routed wires and reports the worst path of each kind at SS and FF, for setup
and for hold.

.. list-table::
   :header-rows: 1

   * - path
     - corner
     - setup slack
     - hold slack
   * - read
     - SS
     - +166.8 ps
     - +117.5 ps
   * - read
     - FF
     - +445.5 ps
     - +34.4 ps
   * - write-back
     - SS
     - +74.0 ps
     - +131.0 ps
   * - write-back
     - FF
     - +358.1 ps
     - +58.5 ps

Worst read, setup at SS
-----------------------

From ``g_bank[3].g_entry[17].entry_q[16]`` to ``u_butterfly0.a_q[16]``. The
first five cells after the flip-flop are the bank's read multiplexer (an
AND-OR tree of OA332, AND3, two AND5 and an inverter), and the last three are
the bank select in ``u_fht``::

    278.7 ^ g_bank[3].g_entry[17].entry_q[16]/CLK (SDFHx1_ASAP7_75t_R)
    376.1 ^ .../QN            97.4
    438.0 ^ u_regfile._4525_  (OA332x1)   61.9
    476.4 ^ u_regfile._4527_  (AND3x1)    38.4
    546.7 ^ u_regfile._4528_  (AND5x1)    70.3
    616.3 ^ u_regfile._4529_  (AND5x1)    69.6
    653.4 v u_regfile._4530_  (INVx1)     37.1
    706.4 v u_fht._3346_      (AO32x1)    53.0
    755.6 v u_fht._3527_      (AO221x1)   49.3
    785.0 v u_fht._3528_      (OR2x2)     29.3
    785.1 v u_butterfly0.a_q[16]/D
    capture clock 243.3 ps, uncertainty 25, setup 19.5
    166.8 slack (MET)

The multiplexer's two AND5 stages take 140 ps of the 506 ps from clock to
data. This path has the widest margin of the four and limits nothing.

Worst write-back, setup at SS
-----------------------------

From ``u_butterfly0.a_q[10]`` to ``g_bank[2].g_entry[18].entry_q[14]``. The
butterfly's adder (OA22, AO32, AO21, AO32, OR3 and a full adder) feeds the
write-data select, whose output drives 20 loads and then a buffer to 13 more,
because every entry of the bank takes the same write data::

    289.2 ^ u_butterfly0.a_q[10]/CLK (SDFHx1_ASAP7_75t_R)
    397.7 ^ .../QN                         108.5
    652.7 v u_butterfly0._321_/SN (FAx1)   adder, 255.0 from QN
    725.6 ^ u_fht._3671_      (AO32x1)
    789.1 ^ u_fht._3672_      (AO221x2)  fanout 20, 113 ps slew, 63.5
    854.2 ^ rebuffer3301      (BUFx3)    fanout 13, 65.1
    858.6 ^ g_bank[2].g_entry[18].entry_q[14]/D
    capture clock 231.1 ps, uncertainty 25, pessimism removal 26.6, setup 41.2
    74.0 slack (MET)

Two things limit it: the write-data net's fanout (128 ps for the select and
its buffer, and a 41 ps setup time at the slow input slew), and the clock,
which reaches the butterfly 58 ps later than this entry. If the figure moved,
we would give the write data one buffer per half-bank in a scripted ECO on
the routed database, which leaves the logic as it is and shortens the slowest
130 ps.

Worst hold at FF
----------------

The read path's hold (+34.4 ps, ``g_bank[2].g_entry[31].entry_q[8]`` to
``u_butterfly1.a_q[8]``) is the short branch of the multiplexer (OA332, NAND2,
AO221, AO21, 58 ps after the clock-to-output), captured 54 ps later than it
was launched. The write-back's hold (+58.5 ps, ``u_butterfly1.a_q[0]`` to
``g_bank[2].g_entry[23].entry_q[0]``) runs through three cells. Neither needed
a hold buffer.

The SRAMs are not on these paths, so none of these figures rests on the
typical-only SRAM views. The full reports, with slew, capacitance and fanout
of every stage, are in ``build/reports/regfile_paths_detail.txt`` of a build.
