# Fill and final views of ubedal_cse for sign-off

source [file join [file dirname [info script]] setup.tcl]
read_def $build_dir/eco.def

# Row fill
# Every gap in the rows gets a filler, so that wells and rails run through.
# Plain fillers only: decaps placed after routing can break spacing to wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Supply pins of the fill and of every cell added since the grid
# The rules of the grid step do not travel in the DEF, so they are set again.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

file mkdir $build_dir/final
write_def $build_dir/final/$design.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/final/$design.v
