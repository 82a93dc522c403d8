set script_dir [file dirname [file normalize [info script]]]
source $script_dir/cluster/kit.tcl
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)

if {$level eq "lane"} {
  foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
    read_lef $platform_dir/lef/$macro.lef
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
} else {
  read_lef $::env(HANDOFF_LANE_VIEWS)/stc_lane.lef
  read_liberty $::env(HANDOFF_LANE_VIEWS)/stc_lane_$corner.lib
}
# The database, parasitics and lane views that the manifest ships beside this SDC.
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# ARRIVALS AS NUMBERS
# The port budgets count from the mean clock arrival at the registers. It is
# taken on the extracted tree of this corner and written out, so the hand-off
# SDC needs nothing but a timer.
set ::clock_tree_built 1
set sdc_file constraints/stc_${level}_$mode.sdc
source $script_dir/common/constraints.tcl
set_propagated_clock [all_clocks]
set written $::env(HANDOFF_SDC).written
write_sdc -digits 3 $written

# UNITS
# The written file takes its units from the libraries, so they are stated at
# its top for a timer whose first library uses others.
set source [open $written]
set sdc [open $::env(HANDOFF_SDC) w]
puts $sdc "set_units -time ps -capacitance fF"
puts -nonewline $sdc [read $source]
close $source
close $sdc
file delete $written
