source flow/common/platform.tcl
read_db build/lane/scan_stitch.odb
set_dont_use $dont_use_cells
set sdc_file constraints/stc_lane_func.sdc
source flow/common/constraints.tcl
source $platform/setRC.tcl

# ELECTRICAL AND SETUP REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup

# LEGALIZATION
detailed_placement
check_placement -verbose

write_db build/lane/legalize.odb
write_def build/lane/legalize.def

# TIMING AT SS
# Slow corner with the SDC's derates and uncertainty, ideal clocks.
file mkdir build/lane/reports
estimate_parasitics -placement
set report build/lane/reports/legalize_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap input_pins fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [format "lane placed: worst slack %.1f ps, total negative slack %.1f ps" [worst_slack -max] [total_negative_slack -max]]
