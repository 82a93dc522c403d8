# Shift runs at 100 MHz and gives the tester 3 ns on each side of the lane.
set period 10000
set scan_enable 1
set input_budget 3000
set output_budget 3000

source [file join [file dirname [info script]] stc_lane_common.sdc]
