# Synthesis of ubedal_cse at the slow corner (gatesyn)

set platform $::env(PLATFORM_DIR)
set out_dir $::env(SYNTH_DIR)
set lib_dir $platform/lib/NLDM

set_thread_count $::env(THREADS)

# Libraries
# LVT comes first and so sets the units (ps, fF). The macros come last.
foreach vt {LVT RVT SLVT} {
  foreach family {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram_32x46 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# Barred cells
# DFFHQx4 has no scan twin, and the scan flops go in after the floorplan.
# The fractional drive strengths crowd pins, as in the platform's own list.
set_dont_use {DFFHQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Sources
set sources {}
set list_file $::env(RTL_FILES)
set channel [open $list_file]
foreach line [split [read $channel] "\n"] {
  set line [string trim [regsub {//.*} $line ""]]
  if {$line eq ""} continue
  if {![file exists $line]} { set line [file join [file dirname $list_file] $line] }
  lappend sources $line
}
close $channel
set parameters {}
if {$::env(LANES) ne ""} { lappend parameters -parameter LANES=$::env(LANES) }
read_rtl -top ubedal_cse {*}$parameters {*}$sources

# Registers kept as written, for the equivalence and RTL checks of sign-off
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units keep their borders, so every cell's name starts with its unit. The
# netlist is still written flat.
set_keep_hierarchy -all -min_size 100

link_design ubedal_cse

# Clock gates of the RTL stay, the always-enabled ones too.
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*x*}]

read_sdc -read_dir /opt/signoff constraints/func.sdc

synthesize -stages $out_dir/stages
write_netlist -flat -paths $out_dir/ubedal_cse.v
report_cell_usage
report_design_area
report_checks -path_count 5
