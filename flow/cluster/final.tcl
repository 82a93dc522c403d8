set script_dir [file dirname [file normalize [info script]]]
source $script_dir/settings.tcl
source $script_dir/corners.tcl
set out $::env(CLUSTER_BUILD)
set reports $out/reports
file mkdir $reports

read_lef $::env(LANE_LEF)
read_db $out/route.odb
set ::clock_tree_built 1
set sdc_file $::env(CLUSTER_SDC)
source $script_dir/../common/constraints.tcl
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# PARASITICS
# The kit has one set of extraction rules, read for each corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/final.spef
}

# FINAL TIMING
# Setup at SS, hold at SS and FF. The lanes are timed through their views.
set report $reports/final_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report
report_checks -path_delay min -corner slow -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
foreach corner {slow fast} {
  report_clock_latency -corner $corner -digits 1 >> $report
  report_clock_latency -corner $corner -include_internal_latency -digits 1 >> $report
  report_clock_skew -setup -corner $corner -digits 1 >> $report
  report_clock_skew -hold -corner $corner -digits 1 >> $report
}

foreach corner {slow fast} {
  puts [format "cluster final: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f) at %s" \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner] $corner]
}
