source flow/lane/corners.tcl
read_db build/lane/route.odb
set ::clock_tree_built 1
set sdc_file constraints/stc_lane_func.sdc
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# PARASITICS
file mkdir build/lane/eco
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/lane/eco/route.spef
foreach corner {slow fast} {
  read_spef -corner $corner build/lane/eco/route.spef
}

proc lane_slacks {stage} {
  puts [format "lane eco %s: setup %.1f ps at SS (TNS %.1f), hold %.1f ps at SS, %.1f ps at FF" $stage \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
}
lane_slacks before

# SETUP MARGIN BY VT SWAP
# Timed flat under the top, the accumulate paths read 20 ps worse than in the
# lane alone, where the top's tree and the lane's own leaves meet. Cells on
# paths under the margin take a faster Vt of the same footprint, so no wire
# moves and the routed database needs no new routing.
set setup_margin 45
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -match_cell_footprint

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
    incr swapped
  }
}
puts "lane eco: $swapped cells swapped to another Vt"
lane_slacks after

# NETS LEFT WITHOUT WIRES
# The repair takes the detailed wires off a net that it changes in any other
# way than the swap (on one build, the scan net behind a swapped flop, while
# it tried a hold cell). Such nets are routed again from their guides, since
# extraction stops on an open net.
proc unwired_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend names [$net getName]
  }
  return $names
}
set unwired [unwired_nets]
puts "lane eco: [llength $unwired] nets without wires after the repair [lrange $unwired 0 9]"
if {[llength $unwired]} {
  detailed_route -top_routing_layer M6 -output_drc build/lane/reports/eco_drc.rpt -verbose 1
  set unwired [unwired_nets]
  if {[llength $unwired]} {
    error "lane eco: [llength $unwired] nets still without wires: [lrange $unwired 0 9]"
  }
}

write_db build/lane/eco.odb
