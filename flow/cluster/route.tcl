set script_dir [file dirname [file normalize [info script]]]
source $script_dir/settings.tcl
source $script_dir/corners.tcl
set out $::env(CLUSTER_BUILD)
set reports $out/reports
file mkdir $reports

read_lef $::env(LANE_LEF)
read_db $out/cts.odb
set_dont_use $dont_use_cells
set ::clock_tree_built 1
set sdc_file $::env(CLUSTER_SDC)
source $script_dir/../common/constraints.tcl
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# PORT BUFFERS
# Every port that meets anything but a register or buffer gets a buffer of its
# own, as the sign-off command asks of each digital port. The lane scan chains
# run straight from the cluster ports to the lane pins and back.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getIoType] ni {INPUT OUTPUT} || $name in {clk scan_en} || [$port getNet] eq "NULL"} continue
  set net [$port getNet]
  set reaches_logic 0
  foreach pin [$net getITerms] {
    set master [[[$pin getInst] getMaster] getName]
    if {![regexp {^(DFF|SDF|BUF)} $master]} {
      set reaches_logic 1
    }
  }
  if {$reaches_logic} {
    set base [regsub -all {[^A-Za-z0-9]+} $name _]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
      -buffer_name port_buffer_$base -net_name port_buffer_${base}_net
    puts "port buffer: $name"
  }
}
detailed_placement

# GLOBAL ROUTE
# Signals and the clock stay on M2 to M7, since M8 and M9 carry the bump
# straps. Global routing stops with an error on overflow.
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
puts [format "cluster global route: setup %.1f ps (TNS %.1f), hold %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# REPAIR ON GLOBAL ROUTES
# Slew is repaired to 10% inside the limit, as in the lane. Without a margin,
# 12 pins of the scan enable tree came out of extraction up to 2.7 ps over
# 320 ps.
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 12
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

estimate_parasitics -global_routing
set report $reports/global_route_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $report
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "cluster global route, repaired: setup %.1f ps (TNS %.1f), hold %.1f ps" \
  $setup_slack [total_negative_slack -max] $hold_slack]

# Detailed routing starts only on a layout within 2% of the period in setup
# and with hold met.
set period [get_property [get_clocks clk] period]
if {$setup_slack < -0.02 * $period || $hold_slack < 0} {
  error [format "timing on the global routes is too far off to route in detail (period %.1f ps)" $period]
}

# DETAILED ROUTE
check_antennas -report_file $reports/antenna.rpt
detailed_route -top_routing_layer M7 -output_drc $reports/route_drc.rpt -verbose 1

# KEEP-OUT
# The monitor's obstructions cover M1 to M7. Any signal wire found there is an
# error, whatever the router reported.
source $out/bumps.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $keepout_box {expr {round($value * $dbu)}}] kx0 ky0 kx1 ky1
set crossing {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  set shapes [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shapes]} {
    set layer [$shapes getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni $keepout_layers} {
      continue
    }
    if {[$shapes xMax] > $kx0 && [$shapes xMin] < $kx1 && [$shapes yMax] > $ky0 && [$shapes yMin] < $ky1} {
      lappend crossing "[$net getName] ([$layer getName])"
    }
  }
}
if {[llength $crossing]} {
  error "[llength $crossing] signal wires over the keep-out: [lrange $crossing 0 9]"
}
puts "cluster route: no signal wire over the keep-out"

# FILL AND SUPPLIES
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

write_db $out/route.odb
write_def $out/route.def

# ROUTER VIOLATIONS
drt::check_drc -output_file $reports/route_drc_final.rpt
