# Port skew at u_passthrough.stage1_data[157]
# The tree left this pass-through register 37.3 ps after the mean at SS at
# sign-off (run s07), past the port skew limit of 37.05 ps. It moves onto the
# leaf of its neighbour stage1_data[148], 10 um away and about 7 ps earlier,
# which keeps it late enough for the setup of its input.
set block [ord::get_db_block]
set register [$block findInst {u_passthrough.stage1_data\[157\]$_DFF_P_}]
set neighbour [$block findInst {u_passthrough.stage1_data\[148\]$_DFF_P_}]
if {$register eq "NULL" || $neighbour eq "NULL"} { error "eco: a pass-through stage 1 register is missing" }
set clock [$register findITerm CLK]
$clock disconnect
$clock connect [[$neighbour findITerm CLK] getNet]
puts "eco: u_passthrough.stage1_data\[157\] moved onto [[[$neighbour findITerm CLK] getNet] getName]"
