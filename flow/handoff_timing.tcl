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
