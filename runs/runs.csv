run,date,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,area um2
r01_first_synthesis,2026-12-25,placement,9.1,0.0,-11.7,0,,13497
r02_lanes13,2026-12-25,placement,12.3,0.0,-9.7,0,,14014
r03_macro_tracks,2026-12-25,detailed route,6.7,0.0,-12.7,0,0,13539
r04_lanes10,2026-12-25,detailed route,8.8,0.0,4.6,0,0,13476
r04_lanes11,2026-12-25,detailed route,14.1,0.0,3.2,0,0,14156
s01_signoff,2026-12-25,sign-off (GDS),19.1,0.0,4.8,0,0,13476
r05_port_buffers,2026-12-25,final views,6.0,0.0,-2.5,0,0,
r05_port_hold,2026-12-25,final views,6.1,0.0,2.4,0,0,13698
s02_signoff,2026-12-25,sign-off (GDS),11.7,0.0,4.0,0,0,13693
r06_tree_skew48,2026-12-25,clock tree,,,,,,
r06_clone_gates,2026-12-25,clock tree,,,,,,
s03_signoff,2026-12-25,sign-off (GDS),11.7,0.0,4.0,0,0,13693
s04_signoff,2026-12-25,sign-off (GDS),15.4,0.0,6.7,0,0,13800
s05_signoff,2026-12-25,sign-off (GDS),24.1,0.0,8.4,0,0,13832
v01_release,2026-12-25,release (GDS),24.1,0.0,8.4,0,0,13832
b01_hold_buffers,2026-12-26,final netlist (v01),,,,,,
e01_b12,2026-12-26,ECO stage,13.6,,12.4,,0,
e01_b14,2026-12-26,ECO stage,6.2,,12.0,,0,
e01_b15,2026-12-26,ECO stage,20.6,,10.0,,0,
e01_b16,2026-12-26,ECO stage,14.1,,12.5,,0,
e01_b17,2026-12-26,ECO stage,12.0,,12.4,,0,
e01_b18,2026-12-26,ECO stage,12.4,,12.4,,0,
e01_b20,2026-12-26,ECO stage,14.0,,11.2,,0,
e01_b21,2026-12-26,ECO stage,21.9,,11.1,,0,
s06_signoff,2026-12-26,sign-off (GDS),26.2,0.0,10.5,0,0,13368
v02_release,2026-12-26,release (GDS),26.2,0.0,10.5,0,0,13368
e02_a,2026-12-26,ECO stage,21.6,,11.1,,0,
e02_b,2026-12-26,ECO stage,21.4,,11.0,,0,
e02_c,2026-12-26,ECO stage,20.6,,11.1,,0,
e02_d,2026-12-26,ECO stage,22.0,,11.0,,0,
e02_e,2026-12-26,ECO stage,21.5,,11.1,,0,
e02_f,2026-12-26,ECO stage,21.7,,11.2,,0,
e02_g,2026-12-26,ECO stage,26.8,,14.0,,0,
e02_h,2026-12-26,ECO stage,24.2,,15.0,,0,
e02_i,2026-12-26,ECO stage,26.2,,11.2,,0,
e02_j,2026-12-26,ECO stage,14.9,,11.0,,0,
e02_l,2026-12-26,ECO stage,24.7,,11.0,,0,
e02_m,2026-12-26,ECO stage,25.1,,11.5,,0,
e02_n,2026-12-26,ECO stage,25.6,,11.0,,0,
e02_o,2026-12-26,ECO stage,24.8,,11.0,,0,
e02_r,2026-12-26,ECO stage,25.7,,11.0,,0,
s07_signoff,2026-12-26,sign-off (GDS),27.1,0.0,10.1,0,0,13626
s08_signoff,2026-12-26,sign-off (GDS),28.1,0.0,10.1,0,0,13625
v03_release,2026-12-26,release (GDS),28.1,0.0,10.1,0,0,13625
e03_saturated_eco,2026-12-26,ECO on release 1.2 (router),27.7,0.0,11.0,0,0,13625
s09_saturated_signoff,2026-12-26,sign-off of the ECO (GDS),25.0,0.0,10.1,0,0,13625
s10_saturated_signoff,2026-12-26,sign-off of the ECO (GDS),25.0,0.0,10.1,0,0,13625
s11_signoff,2026-12-26,sign-off of release 1.2 (GDS),28.1,0.0,10.1,0,0,13625
s11_signoff_saturated,2026-12-26,sign-off of the ECO (GDS),25.0,0.0,10.1,0,0,13625
v04_release,2026-12-27,release 1.3, both configurations (GDS),25.0,0.0,10.1,0,0,13625
m01_gap_667,2026-12-27,release 1.2's layout timed at 667 ps (slack and clocks),-41.4,-21530,10.1,0,0,13625
g01_grade_flow,2026-12-27,release 1.2's flow at 667 ps (ECO stage),-54.8,-8675,11.1,0,0,
g02_grade_flow,2026-12-27,SLVT after the tree (ECO stage),13.7,0.0,10.9,0,0,
g03_grade_flow,2026-12-27,tree evened out (ECO stage),14.0,0.0,11.0,0,0,
g04_grade_flow,2026-12-27,leaf clusters of 30 (ECO stage),13.8,0.0,11.0,0,0,
g05_grade_flow,2026-12-27,fixed outline (ECO stage),19.8,0.0,11.0,0,0,
g06_grade_flow,2026-12-27,fixed outline without evening (ECO stage),12.5,0.0,11.0,0,0,
g07_grade_flow,2026-12-27,late leaves (ECO stage),11.4,0.0,11.0,0,0,
g08_grade_flow,2026-12-27,chains ordered after setup repair (ECO stage),11.3,0.0,11.0,0,0,
g09_grade_flow,2026-12-27,scan_en slew repair (ECO stage),10.7,0.0,11.0,0,0,
g10_grade_flow,2026-12-27,no SLVT flip-flops from repairs (ECO stage),12.3,0.0,11.0,0,0,
g11_grade_flow,2026-12-27,ECO hold margin 12.5 ps on s12's layout (ECO stage),18.2,0.0,12.5,0,0,
s12_signoff,2026-12-27,sign-off of the 1.5 GHz grade's layout at 741 ps (GDS),51.3,0.0,9.3,0,0,13620
s12_signoff_1500,2026-12-27,sign-off of the same layout at 667 ps (GDS),18.3,0.0,9.3,0,0,13620
c01_late_gates,2026-12-27,late-gate rule variants on the mended RTL's placement (tree step; H through the ECO stage),13.5,0.0,11.0,0,0,
s13_signoff,2026-12-27,sign-off of the rebuilt layout on the mended RTL at 741 ps (GDS),44.6,0.0,10.2,0,0,13664
s13_signoff_1500,2026-12-27,sign-off of the same layout at 667 ps (GDS),8.5,0.0,10.2,0,0,13664
