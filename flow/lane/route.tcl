source flow/lane/corners.tcl
read_db build/lane/cts.odb
set_dont_use $dont_use_cells
set ::clock_tree_built 1
set sdc_file constraints/stc_lane_func.sdc
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
file mkdir build/lane/reports

# PORT BUFFERS
# Every input port that reaches logic other than a register or buffer gets a
# buffer of its own, as the sign-off command asks of each digital port.
# Synthesis folds the synchronous reset of the spn_valid pin register into an
# AND gate right at the port.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getIoType] ne "INPUT" || $name in {clk scan_en} || [$port getNet] eq "NULL"} continue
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
# Global routing stops with an error on overflow, and the congestion report
# is left for the floorplan.
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file build/lane/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
puts [format "lane global route: setup %.1f ps (TNS %.1f), hold %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# REPAIR ON GLOBAL ROUTES
# Slew is repaired to 10% inside the limit. Without a margin, 29 pins of the
# scan enable tree came out of extraction up to 8.4 ps over 320 ps.
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 12
detailed_placement
global_route -end_incremental -congestion_report_file build/lane/reports/congestion_repair.rpt

estimate_parasitics -global_routing
set report build/lane/reports/global_route_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $report
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "lane global route, repaired: setup %.1f ps (TNS %.1f), hold %.1f ps" \
  $setup_slack [total_negative_slack -max] $hold_slack]

# Detailed routing starts only on a layout within 2% of the period in setup
# and with hold met.
set period [get_property [get_clocks clk] period]
if {$setup_slack < -0.02 * $period || $hold_slack < 0} {
  error [format "timing on the global routes is too far off to route in detail (period %.1f ps)" $period]
}

# ANTENNAS
# The technology LEF states no antenna rules and the kit has no diode cell, so
# only metal bridges are offered.
repair_antennas -jumper_only
check_antennas -report_file build/lane/reports/antenna.rpt

# DETAILED ROUTE
detailed_route -top_routing_layer M6 -output_drc build/lane/reports/route_drc.rpt -verbose 1

# FILL AND SUPPLIES
# Plain fillers of every threshold flavour, since each row segment takes the
# implant of its neighbours. Decap cells placed after routing can break
# spacing to the wires already there.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

write_db build/lane/route.odb
write_def build/lane/route.def

# ROUTER VIOLATIONS
drt::check_drc -output_file build/lane/reports/route_drc_final.rpt
