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
# The lane view gives the lane's own tree as min and max clock tree path arcs,
# tabled by the slew at its clk pin. As in the port budgets, the midpoint of the
# two stands for the lane's register arrival. The tree builder reads the arcs
# itself.
set view_texts {}
proc view_insertion {lib_file type slew} {
  if {![dict exists $::view_texts $lib_file]} {
    set channel [open $lib_file]
    dict set ::view_texts $lib_file [read $channel]
    close $channel
  }
  set text [dict get $::view_texts $lib_file]
  set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\((\w+)\) \{\s*values\("([-0-9.,]+)"\)}]
  if {![regexp $pattern $text -> template values]} {
    error "$lib_file: no $type arc on the clock pin"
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
    if {$slew <= $high || $i == [llength $index] - 1} {
      set fraction [expr {($slew - $low) / ($high - $low)}]
      set before [lindex $values [expr {$i - 1}]]
      return [expr {$before + $fraction * ([lindex $values $i] - $before)}]
    }
  }
}
set lane_views [dict create slow $::env(LANE_LIB) fast [string map {_slow.lib _fast.lib} $::env(LANE_LIB)]]
proc lane_insertion {corner slew} {
  set view [dict get $::lane_views $corner]
  expr {([view_insertion $view min_clock_tree_path $slew] + [view_insertion $view max_clock_tree_path $slew]) / 2.0}
}
puts [format "clock tree: lane view insertion delay at 20 ps %.1f ps (slow), %.1f ps (fast)" \
  [lane_insertion slow 20.0] [lane_insertion fast 20.0]]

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
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc pin_slew {pin corner} {
  with_output_to_variable text [list report_slews -scenes $corner -digits 3 $pin]
  if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> low high]} {
    error "no rising slew at [get_full_name $pin]"
  }
  return $high
}

# Registers as the clock tree targets count them: neither macros, lanes nor
# clock gates.
proc register_mean {corner} {
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} continue
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {1 in [lmap output $outputs {sta::is_clock $output}]} continue
    set total [expr {$total + [clock_arrival $pin $corner]}]
    incr count
  }
  expr {$total / $count}
}

proc lane_offset {lane corner} {
  set pin [get_pins $lane/clk]
  set inside [lane_insertion $corner [pin_slew $pin $corner]]
  expr {[clock_arrival $pin $corner] + $inside - [dict get $::register_means $corner]}
}

set lanes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $lane_cell} {
    lappend lanes [$inst getName]
  }
}
set lanes [lsort $lanes]
set register_means [dict create slow [register_mean slow] fast [register_mean fast]]
set report [open $reports/cts_lanes.rpt w]
foreach corner {slow fast} {
  puts $report [format "%s: mean top register arrival %.1f ps" $corner [dict get $register_means $corner]]
  foreach lane $lanes {
    puts $report [format "%s: %s/clk %.1f ps, with the lane tree %+.1f ps from the mean" \
      $corner $lane [clock_arrival [get_pins $lane/clk] $corner] [lane_offset $lane $corner]]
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
