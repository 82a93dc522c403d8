set period 10000
set scan_enable 1
set input_budget 3000
set output_budget 3000

source [file join [file dirname [info script]] stc_cluster_common.sdc]
