# Spare cell settings
# Islands on a staggered grid, each with every kind a late metal fix needs.
# Islands in the register-file cluster carry one flip-flop and two NAND2 and
# two NOR2 fewer.
set spare_pitch_x 34.0
set spare_pitch_y 20.0
set spare_offset_y 5.0
set spare_island_width 8.0
set spare_island_rows 4
set spare_reach 25.0
set spare_cells {
  dff   SDFHx1_ASAP7_75t_R  5
  inv   INVx1_ASAP7_75t_R   4
  buf   BUFx2_ASAP7_75t_R   2
  nand2 NAND2x1_ASAP7_75t_R 4
  nor2  NOR2x1_ASAP7_75t_R  4
  ao21  AO21x1_ASAP7_75t_R  2
  oa21  OA21x2_ASAP7_75t_R  2
  ao22  AO22x1_ASAP7_75t_R  1
  oa22  OA22x2_ASAP7_75t_R  1
  xor2  XOR2x2_ASAP7_75t_R  2
  xnor2 XNOR2x2_ASAP7_75t_R 2
}
set spare_cluster_cells {
  dff   SDFHx1_ASAP7_75t_R  4
  inv   INVx1_ASAP7_75t_R   4
  buf   BUFx2_ASAP7_75t_R   2
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2  NOR2x1_ASAP7_75t_R  2
  ao21  AO21x1_ASAP7_75t_R  2
  oa21  OA21x2_ASAP7_75t_R  2
  ao22  AO22x1_ASAP7_75t_R  1
  oa22  OA22x2_ASAP7_75t_R  1
  xor2  XOR2x2_ASAP7_75t_R  2
  xnor2 XNOR2x2_ASAP7_75t_R 2
}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
