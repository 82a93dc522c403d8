source flow/lane/corners.tcl
read_db build/lane/k5/repair.odb
set ::clock_tree_built 1
set sdc_file constraints/stc_lane_func.sdc
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db build/lane/k5/final.odb
write_def build/lane/k5/final.def
write_verilog build/lane/k5/final.v

# PARASITICS
# The kit has one set of extraction rules, read for each corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/lane/k5/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner build/lane/k5/final.spef
}

# FINAL TIMING
# Setup at SS, hold at FF and SS.
file mkdir build/lane/k5/reports
set report build/lane/k5/reports/final_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report
report_checks -path_delay min -corner slow -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
foreach corner {slow fast} {
  report_clock_latency -corner $corner -digits 1 >> $report
  report_clock_skew -setup -corner $corner -digits 1 >> $report
}

puts [format "lane k5 final: setup %.1f ps at SS (TNS %.1f)" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
foreach corner {slow fast} {
  puts [format "lane k5 final: hold %.1f ps at %s" [worst_slack -min -corner $corner] $corner]
}

# PATHS THROUGH THE NEW CELLS
set report build/lane/k5/reports/final_eco_paths.rpt
set new_pins [get_pins -quiet eco_k5_*/*]
foreach register {u_ctrl.pend* u_ctrl.next* u_lane_in.read_ptr* u_lane_in.count* u_lane_in.spn_credit*} {
  set new_pins [concat $new_pins [get_pins -quiet $register/D]]
}
report_checks -path_delay max -corner slow -to [get_pins -quiet *u_ctrl.*/D] -group_path_count 5 -digits 1 > $report
report_checks -path_delay max -corner slow -to [get_pins -quiet *u_lane_in.*/D] -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -corner fast -to [get_pins -quiet *u_ctrl.*/D] -group_path_count 5 -digits 1 >> $report
