set script_dir [file dirname [file normalize [info script]]]
source $script_dir/settings.tcl
source $script_dir/kit.tcl
set out $::env(CLUSTER_BUILD)
file mkdir $out/reports

read_lef $::env(LANE_LEF)
read_liberty $::env(LANE_LIB)
read_db $out/scan_stitch.odb
read_sdc $::env(CLUSTER_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# ELECTRICAL REPAIR
# This also gives scan_en and the long spine nets their buffer trees.
estimate_parasitics -placement
repair_design

# LEGALIZATION
detailed_placement
check_placement -verbose
write_db $out/place.odb
write_def $out/place.def

# TIMING AT SS
# The lanes are timed through their slow timing views, with ideal clocks.
estimate_parasitics -placement
set reports $out/reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/place_timing.rpt
report_checks -path_delay min -group_path_count 5 >> $reports/place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_timing.rpt
report_worst_slack -max -digits 1 > $reports/place_summary.rpt
report_tns -digits 1 >> $reports/place_summary.rpt
report_worst_slack -min -digits 1 >> $reports/place_summary.rpt
report_design_area >> $reports/place_summary.rpt
