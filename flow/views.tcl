# Hand-off views of the routed ubedal_cse, one session per corner

source [file join [file dirname [info script]] settings design.tcl]
set_thread_count $::env(THREADS)
set extract_args $::env(EXTRACT_ARGS)
set step $::env(VIEW_STEP)
set corner [expr {$step eq "abstract" ? "SS" : [string toupper $step]}]
set views_dir $build_dir/views
file mkdir $views_dir

# Technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macros {fakeram_256x128 fakeram_256x64 fakeram_32x46 fakeram7_128x64}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# Libraries of this corner alone
# A session that holds a second corner gives the fast model the slow
# clock-to-output, which would hide hold misses at the chip level. The SRAMs
# have one view only, and it is read at every corner.
foreach vt {LVT RVT SLVT} {
  foreach family {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Via resistance
# The technology LEF gives the cuts none, and extraction would guess them from
# their size. The platform's RC file sets the values that sign-off uses.
source $platform/setRC.tcl

read_def $build_dir/final/$design.def
set ::clock_tree_built 1

# Abstract and constraints
# The constraints are written as the routed layout resolves them, so the port
# budgets name the reference register that the final tree gives.
if {$step eq "abstract"} {
  write_abstract_lef $views_dir/$design.lef
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extract_args
  read_sdc -mode func constraints/func.sdc
  read_sdc -mode shift constraints/shift.sdc
  write_sdc -mode func $views_dir/$design.sdc
  write_sdc -mode shift $views_dir/${design}_shift.sdc
  exit
}

# Parasitics
# The kit has one set of extraction rules, so the three corners carry the same
# resistances and capacitances. Each file is still written from its own session,
# and the model below is timed on the file as written.
set spef $views_dir/${design}_$step.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef

# Timing model
# The port drivers stay out of the model, because they would add their delay to
# every arc. The SPEF is read again after the constraints, since the output
# loads set there are not timed until it is.
set ::port_drivers 0
read_sdc constraints/func.sdc
read_spef $spef
set_propagated_clock [all_clocks]
report_checks -path_delay max -format slack_only
report_checks -path_delay min -format slack_only
write_timing_model -library_name ${design}_$step -cell_name $design $views_dir/${design}_$step.lib
