set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../cluster/kit.tcl
set out $::env(LANE_VIEWS)
set sdc_dir $out/sdc/$corner
file mkdir $sdc_dir

foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
  read_lef $platform_dir/lef/$macro.lef
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_db $::env(LANE_DB)

# CONSTRAINTS
# The views come from copies of the lane SDC without set_driving_cell. The
# model would otherwise fold the port driver into every arc, and the top would
# count it a second time behind its own spine registers.
foreach sdc [glob $::env(LANE_SDC_DIR)/stc_lane_*.sdc] {
  set source [open $sdc]
  set copy [open $sdc_dir/[file tail $sdc] w]
  foreach line [split [read $source] \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $copy $line
    }
  }
  close $source
  close $copy
}
read_sdc $sdc_dir/stc_lane_func.sdc

# PARASITICS
source $platform_dir/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/stc_lane_$corner.spef
  read_spef $out/stc_lane_$corner.spef
} else {
  estimate_parasitics -placement
}

# VIEWS
# One corner is loaded per session. With several, every view takes the slow
# clock-to-output and hides hold at the top.
write_timing_model -library_name stc_lane_$corner -cell_name stc_lane $out/stc_lane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/stc_lane.lef
}
