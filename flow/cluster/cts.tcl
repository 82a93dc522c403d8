set script_dir [file dirname [file normalize [info script]]]
source $script_dir/settings.tcl
source $script_dir/corners.tcl
set out $::env(CLUSTER_BUILD)
set reports $out/reports
file mkdir $reports

read_lef $::env(LANE_LEF)
read_db $out/place.odb
set_dont_use $dont_use_cells
set sdc_file $::env(CLUSTER_SDC)
source $script_dir/../common/constraints.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# LANE INSERTION DELAY
# The tree builder balances each lane clock pin against the top registers with
# the lane's own tree delay added, as the view states it in its clock tree path
# arcs. A routed lane's view gives that delay against the slew at its clk pin,
# read here at the 40 ps that the tree's leaves come to.
set lane_pin_slew 40.0
proc view_insertion {lib_file slew} {
  set text [read [open $lib_file]]
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([-0-9.,]+)"\)} \
      $text -> template values]} {
    error "$lib_file: no clock tree path on the clock pin"
  }
  set values [split $values ,]
  if {$template eq "scalar"} {
    return [lindex $values 0]
  }
  set start [string first "lu_table_template($template)" $text]
  if {$start < 0 || ![regexp -start $start {index_1\("([-0-9.,]+)"\)} $text -> index]} {
    error "$lib_file: no index for template $template"
  }
  set index [split $index ,]
  for {set i 1} {$i < [llength $index]} {incr i} {
    set low [lindex $index [expr {$i - 1}]]
    set high [lindex $index $i]
    if {$slew <= $high} {
      set fraction [expr {($slew - $low) / ($high - $low)}]
      set before [lindex $values [expr {$i - 1}]]
      return [expr {$before + $fraction * ([lindex $values $i] - $before)}]
    }
  }
  return [lindex $values end]
}
set lane_insertion [dict create \
  slow [view_insertion $::env(LANE_LIB) $lane_pin_slew] \
  fast [view_insertion [string map {_slow.lib _fast.lib} $::env(LANE_LIB)] $lane_pin_slew]]
puts "clock tree: lane view insertion delay $lane_insertion ps (slow, fast)"

# TREE
# The spine runs 550 um from the clk pin at the west edge, so the root buffer
# is strong and the leaves are kept small, as in the lane.
set buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# Extraction added about 6 ps to the 25 ps that the builder was held to, past
# the 27 ps register skew target, so the top's bound is 20 ps.
set clock_skew_limit 20
set clock_sink_slew 60
set clock_tree_options [list -buf_list $buffers -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_size 24 -sink_clustering_max_diameter 20]
set extraction_rules $platform_dir/rcx_patterns.rules
source tools/clock_tree.tcl

set before [llength [[ord::get_db_block] getInsts]]
clock_tree_synthesis {*}$clock_tree_options
puts "clock tree: [expr {[llength [[ord::get_db_block] getInsts]] - $before}] cells added"
report_cts -out_file $reports/cts_tree.rpt

# PORT BUDGETS ON THE BUILT TREE
set ::clock_tree_built 1
source $script_dir/../common/constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TREE REPORT
# Each lane pin is held against the mean arrival at the top registers, the
# reference of the port budgets, with the view's insertion delay added.
proc late_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

set report [open $reports/cts_lanes.rpt w]
foreach corner {slow fast} {
  set mean [mean_clock_arrival clk $corner]
  puts $report [format "%s: mean top register arrival %.1f ps" $corner $mean]
  foreach lane [lsort [lmap cell [get_cells u_lane_*] {get_full_name $cell}]] {
    set arrival [late_arrival [get_pins $lane/clk] $corner]
    set inside [dict get $lane_insertion $corner]
    puts $report [format "%s: %s/clk %.1f ps, with the lane tree %.1f ps, %+.1f ps from the mean" \
      $corner $lane $arrival [expr {$arrival + $inside}] [expr {$arrival + $inside - $mean}]]
  }
}
close $report

foreach corner {slow fast} {
  puts "clock tree at $corner:"
  report_clock_latency -corner $corner -digits 1
  report_clock_latency -corner $corner -include_internal_latency -digits 1
  report_clock_skew -setup -corner $corner -digits 1
  report_clock_skew -hold -corner $corner -digits 1
}
puts [read [open $reports/cts_lanes.rpt]]

report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -digits 1 \
  > $reports/cts_hold_before.rpt
report_checks -path_delay min -corner slow -group_path_count 20 -endpoint_path_count 1 -digits 1 \
  >> $reports/cts_hold_before.rpt
puts [format "cluster clock tree, before repair: setup %.1f ps (TNS %.1f), hold %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# REPAIR
# Hold is padded 12 ps past zero at both corners. With 5 ps, extraction left
# a scan input of the result pin registers at 0.0 ps at FF.
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 12

detailed_placement
check_placement -verbose

write_db $out/cts.odb
write_def $out/cts.def

# TIMING AFTER THE TREE
estimate_parasitics -placement
set report $reports/cts_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report
report_checks -path_delay min -corner slow -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [format "cluster clock tree: setup %.1f ps (TNS %.1f), hold %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
