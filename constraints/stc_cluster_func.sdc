set period 909
set scan_enable 0
set input_budget 360
set output_budget 450

source [file join [file dirname [info script]] stc_cluster_common.sdc]
