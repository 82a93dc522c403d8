source flow/lane/corners.tcl
read_db build/lane/k5/route.odb
set_dont_use $dont_use_cells
set ::clock_tree_built 1
set sdc_file constraints/stc_lane_func.sdc
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set block [ord::get_db_block]
set work build/lane/k5

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $work/route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $work/route.spef
}

proc eco_slacks {stage} {
  puts [format "eco k5 %s: setup %.1f ps at SS (TNS %.1f), hold %.1f ps at SS, %.1f ps at FF" $stage \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
}
eco_slacks before

# NEW LOGIC ONLY
# The cones come from synthesis at unit sizes. Every cell of the release stays
# dont_touch, so the repair sizes and buffers the new logic alone. The setup
# margin is the release's own, kept for the flat timing under the top. Hold is
# repaired only where it fails, with a margin just under zero, since the
# router's repair otherwise pads thousands of narrow hold paths of the release.
set added [dict create]
set names_file [open $work/added_cells.txt]
foreach name [split [string trim [read $names_file]] \n] {
  dict set added $name 1
}
close $names_file
set start_cells {}
set start_status [dict create]
set start_location [dict create]
set start_master [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set start_status $name [$inst getPlacementStatus]
  dict set start_location $name [$inst getLocation]
  dict set start_master $name [[$inst getMaster] getName]
  if {![dict exists $added $name] && [[$inst getMaster] getType] eq "CORE"} {
    lappend start_cells $inst
  }
}
foreach inst $start_cells {
  $inst setDoNotTouch 1
}

global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup -setup_margin 45
if {[worst_slack -min -corner slow] < 0 || [worst_slack -min -corner fast] < 0} {
  repair_timing -hold -hold_margin -0.001
}
eco_slacks repaired

foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && ![dict exists $added [$inst getName]] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
foreach inst $start_cells {
  $inst setDoNotTouch 0
}
check_placement -verbose

# ROUTING
# Nets of the cells that the repair added or moved, and nets that it left
# without wires, are routed again.
set rerouted [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name] && [dict get $start_location $name] eq [$inst getLocation] &&
      [dict get $start_master $name] eq [[$inst getMaster] getName]} continue
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set rerouted [$net getName] $net
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco k5 repair: [dict size $rerouted] nets routed again"
global_route -end_incremental -congestion_report_file $work/reports/congestion_repair.rpt
detailed_route -top_routing_layer M6 -output_drc $work/reports/repair_drc.rpt -verbose 1

# FILL AND SUPPLIES
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

set added_now 0
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    incr added_now
  }
}
puts "eco k5 repair: $added_now cells added by the repair, fill aside"
write_db $work/repair.odb
