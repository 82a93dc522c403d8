source flow/lane/corners.tcl
read_db build/lane/legalize.odb
set_dont_use $dont_use_cells
set sdc_file constraints/stc_lane_func.sdc
source flow/common/constraints.tcl
source $platform/setRC.tcl

# The tree is routed on M4 to M6 and mostly on M5, which has under half the
# resistance that the platform gives clock wires.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir build/lane/reports

# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well ahead
# of the registers that feed them. Their pins are taken off the clock for the
# build and hung on a register leaf after it.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] ne "CLOCK" || [$pin getNet] eq "NULL"} continue
    lappend macro_pins [list $pin [[$pin getNet] getName]]
    $pin disconnect
  }
}
puts "clock tree: [llength $macro_pins] macro clock pins taken off the clock"

# TREE
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# Small leaf clusters keep each leaf buffer near its registers. The skew and
# register slew limits are passed to the tree builder by the tool layer.
set buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_skew_limit 25
set clock_sink_slew 60
# No tree wire runs further than 45 um between two cells. Left to itself the
# builder drove one 117 um wire from the root buffer to the middle of the
# lane, 19 ps that stay the same from SS to FF while cell delay falls to 0.55.
# That much wire in every lane register's path makes the lane's insertion
# scale less between corners than the top registers' latency, which moves
# every lane pin late at FF against the top.
set clock_tree_options [list -buf_list $buffers -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_size 24 -sink_clustering_max_diameter 20 -distance_between_buffers 45]
set extraction_rules $platform/rcx_patterns.rules
source tools/clock_tree.tcl
clock_tree_synthesis {*}$clock_tree_options

set tree_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend tree_cells $inst
  }
}
puts "clock tree: [llength $tree_cells] cells added"

# REGISTER LEAVES
# A leaf is a net of the ungated tree, reached from the root through buffers
# alone, that drives register clock pins.
proc output_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      return [$pin getNet]
    }
  }
  return NULL
}

proc register_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set drives_registers 0
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal] && [[$pin getMTerm] getSigType] ne "CLOCK"} continue
      set master [[$pin getInst] getMaster]
      set name [$master getName]
      if {[string match BUF* $name]} {
        set next [output_net [$pin getInst]]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      } elseif {[string match *DFF* $name] || [string match SDF* $name]} {
        set drives_registers 1
      }
    }
    if {$drives_registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc pin_location {pin} {
  set box [$pin getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  error "leaf net [$net getName] has no driver"
}

# A macro clock pin loads 25 fF, as much as a whole leaf of registers. Each
# macro therefore gets a buffer of its own beside the nearest register leaf
# buffer, fed from the same parent net, so it is clocked at the leaf level.
set macro_buffer BUFx12f_ASAP7_75t_L
set leaf_drivers {}
set macro_nets {}
foreach entry $macro_pins {
  lassign $entry pin root
  set macro [[$pin getInst] getName]
  if {![dict exists $macro_nets $macro]} {
    if {![dict exists $leaf_drivers $root]} {
      set found {}
      foreach net [register_leaves [$block findNet $root]] {
        lappend found [list [driver_of $net] {*}[pin_location [driver_of $net]]]
      }
      if {![llength $found]} {
        error "clock $root has no register leaf"
      }
      dict set leaf_drivers $root $found
    }
    lassign [pin_location $pin] pin_x pin_y
    set nearest ""
    foreach leaf [dict get $leaf_drivers $root] {
      lassign $leaf driver x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 1]} {
        set nearest [list $driver $distance]
      }
    }
    lassign $nearest driver distance
    set leaf_buffer [$driver getInst]
    set parent [[$leaf_buffer findITerm A] getNet]

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_buffer] clkmacro_$macro]
    lassign [$leaf_buffer getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clkmacro_${macro}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    dict set macro_nets $macro $net
    lappend tree_cells $buffer
    puts [format "clock tree: %s beside %s, %.1f um from the macro clock pin" \
      [$buffer getName] [$leaf_buffer getName] [expr {double($distance) / $dbu}]]
  }
  $pin connect [dict get $macro_nets $macro]
}

# SPREAD THE TREE
# Leaf buffers cluster over the multiplier rows, where the cell density and the
# current are highest. Two free sites each side keep them apart.
proc abutting_pairs {cells} {
  set boxes {}
  foreach inst $cells {
    set box [$inst getBBox]
    lappend boxes [list [$box yMin] [$box xMin] [$box xMax]]
  }
  set pairs 0
  set previous {}
  foreach box [lsort -integer -index 1 [lsort -integer -index 0 $boxes]] {
    lassign $box y x0 x1
    if {[llength $previous] && [lindex $previous 0] == $y && [lindex $previous 2] >= $x0} {
      incr pairs
    }
    set previous $box
  }
  return $pairs
}
set packed [abutting_pairs $tree_cells]

set_placement_padding -instances $tree_cells -left 2 -right 2
detailed_placement
set_placement_padding -instances $tree_cells -left 0 -right 0
puts "clock tree: [llength $tree_cells] tree cells, $packed abutting pairs as built, [abutting_pairs $tree_cells] after spreading"

# PORT BUDGETS ON THE BUILT TREE
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report build/lane/reports/cts_tree.rpt
report_cts -out_file $report
foreach corner {slow fast} {
  puts "clock tree at $corner:"
  report_clock_latency -corner $corner -digits 1
  report_clock_skew -setup -corner $corner -digits 1
  report_clock_skew -hold -corner $corner -digits 1
}

set report build/lane/reports/cts_hold_before.rpt
report_checks -path_delay min -corner fast -group_path_count 5000 -endpoint_path_count 1 -format end > $report
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $report

# REPAIR
# Hold is padded 12 ps past zero at both corners. Extraction takes 2 to 4 ps
# off the estimate, and flat timing of the cluster reads hold inside the lane
# 4 to 6 ps worse than the lane alone.
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 12

detailed_placement
check_placement -verbose

write_db build/lane/cts.odb
write_def build/lane/cts.def

# TIMING AFTER THE TREE
estimate_parasitics -placement
set report build/lane/reports/cts_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report
report_checks -path_delay min -corner slow -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [format "lane clock tree: setup %.1f ps (TNS %.1f), hold %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
