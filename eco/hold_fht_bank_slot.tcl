# Hold at u_fht.b_bank_slot[3]
# Sign-off reads this register's hold at FF 1.1 ps worse than the router, and
# 0.1 ps short of the 10 ps that the block keeps for chip-level timing, so it
# gets a delay cell of its own in front of D.
set pin [get_pins {u_fht.b_bank_slot[3]$_DFF_P_/D}]
set box [[[ord::get_db_block] findInst {u_fht.b_bank_slot\[3\]$_DFF_P_}] getBBox]
set dbu [[ord::get_db_block] getDefUnits]
insert_buffer -load_pins $pin -buffer_cell HB1xp67_ASAP7_75t_R -buffer_name eco_hold_bank_slot \
  -net_name eco_hold_bank_slot_net -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
