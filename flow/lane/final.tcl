source flow/lane/corners.tcl
read_db build/lane/eco.odb
set ::clock_tree_built 1
set sdc_file constraints/stc_lane_func.sdc
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db build/lane/final.odb
write_def build/lane/final.def
write_verilog build/lane/final.v

# PARASITICS
# The kit has one set of extraction rules, read for each corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/lane/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner build/lane/final.spef
}

# FINAL TIMING
# Setup at SS, hold at FF and SS.
file mkdir build/lane/reports
set report build/lane/reports/final_timing.rpt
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

puts [format "lane final: setup %.1f ps at SS (TNS %.1f)" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
foreach corner {slow fast} {
  puts [format "lane final: hold %.1f ps at %s" [worst_slack -min -corner $corner] $corner]
}
