# Power grid of ubedal_cse

source [file join [file dirname [info script]] setup.tcl]
read_def $build_dir/floorplan.def

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M1 and M2 rails under the rows, M5 and M6 straps over rows and macros, M7
# straps that join M6 to M8 (both horizontal), and M8 and M9 straps that are the
# block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7 M8 M9} {
  set strap [set strap_[string tolower $layer]]
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset] -extend_to_core_ring
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias above M6 get a wider cut pitch. The default arrays break the via
# spacing rules of V6 and the GDS wire check on V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supplies
# The macros bring VDD and VSS as M4 stripes across their whole width. Each
# SRAM draws its current through a few square microns, so it gets M5 straps of
# its own at five times the core's density, tied to the M6 straps above.
define_pdn_grid -name sram -macro -default -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid sram -layer M5 -width [dict get $strap_sram_m5 width] -spacing [dict get $strap_sram_m5 spacing] \
  -pitch [dict get $strap_sram_m5 pitch] -offset [dict get $strap_sram_m5 offset]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Resistance of the top layers
# The platform leaves M8 and M9 without resistance, which stops the drop
# analysis. These are the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

write_def $build_dir/pdn.def
