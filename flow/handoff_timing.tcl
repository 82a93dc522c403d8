set script_dir [file dirname [file normalize [info script]]]
source $script_dir/cluster/kit.tcl
set handoff $::env(HANDOFF)
set level $::env(READBACK_LEVEL)
set mode $::env(READBACK_MODE)

# NETLIST AND PARASITICS
# The netlist, parasitics and lane views come from the hand-off folder, and
# only the kit's cells and memories from the platform.
if {$level eq "lane"} {
  foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
    read_lef $platform_dir/lef/$macro.lef
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
} else {
  read_lef $handoff/stc_lane.lef
  read_liberty $handoff/stc_lane_$corner.lib
}
read_verilog $handoff/stc_$level.v
link_design stc_$level
read_spef $handoff/stc_$level.spef

# CONSTRAINTS
# Every query of the SDC must match, as in the flow.
set sdc_file $handoff/stc_${level}_${mode}_$corner.sdc
source $script_dir/common/constraints.tcl

# REFERENCE REGISTER
# The SDC's port delays count from its reference register, the register whose
# clock arrival is nearest the mean. Both are taken again here on the shipped
# netlist and SPEF, by the same procedure as the flow's SDC, and must agree.
set sdc_text [read [set handle [open $sdc_file]]]
close $handle
set written [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $sdc_text]]
if {[llength $written] != 1} {
  puts "readback: FAIL stc_${level}_${mode}_$corner.sdc names [llength $written] reference registers, not one"
  exit 1
}
regexp {\{([^\}]+)\}} [lindex $written 0] -> written
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set sinks [::clock_arrival::sinks clk]
if {[dict size $sinks] != 1} {
  puts "readback: FAIL stc_${level}_${mode}_$corner: clock arrivals for [dict size $sinks] corners, not one"
  exit 1
}
set arrivals {}
dict for {pin latency} [lindex $sinks 1] {
  dict set arrivals [get_full_name $pin] $latency
}
set mean [mean_clock_arrival clk]
set again [get_full_name [lindex [at_mean_arrival clk] end]]
if {![dict exists $arrivals $written]} {
  puts "readback: FAIL stc_${level}_${mode}_$corner.sdc: reference $written is no register of the shipped netlist"
  exit 1
}
puts [format "readback: stc_%s %s %s: reference %s at %.3f ps, mean %.3f ps over %d registers; recomputed %s at %.3f ps" \
  $level $mode $corner $written [dict get $arrivals $written] $mean [dict size $arrivals] \
  $again [dict get $arrivals $again]]
if {$written ne $again} {
  puts "readback: FAIL stc_${level}_${mode}_$corner.sdc: reference $written differs from $again on the shipped netlist and SPEF"
  exit 1
}

# SLACK
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_tns [total_negative_slack -max]
puts [format "readback: stc_%s %s %s: setup %.1f ps (TNS %.1f), hold %.1f ps, %d instances" \
  $level $mode $corner $setup $setup_tns $hold [llength [get_cells *]]]

# An SDC that times nothing gives slack without bound.
if {abs($setup) > 1e6 || abs($hold) > 1e6} {
  puts "readback: FAIL stc_${level}_${mode}_$corner.sdc constrains no path"
  exit 1
}
