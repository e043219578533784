# Slow and fast scenes of both modes, for a session that has sourced flow/setup.tcl

# setup.tcl reads the slow corner alone. The fast libraries are read after it
# and each scene names its own set, so that no scene mixes the two.
proc corner_libraries {corner} {
  global platform
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      lappend files [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram_32x46 fakeram7_128x64} {
    lappend files $platform/lib/NLDM/$macro.lib
  }
  return $files
}

set slow_libraries [corner_libraries SS]
set fast_libraries [corner_libraries FF]
foreach file [lrange $fast_libraries 0 end-4] { read_liberty $file }

set ::clock_tree_built 1
read_sdc -mode func constraints/func.sdc
read_sdc -mode shift constraints/shift.sdc
define_scene func_ss -mode func -liberty $slow_libraries
define_scene func_ff -mode func -liberty $fast_libraries
define_scene shift_ss -mode shift -liberty $slow_libraries
define_scene shift_ff -mode shift -liberty $fast_libraries
