set period 10000
set scan_enable 1

# The tester gets 3 ns on each side of the lane.
set input_budget 3000
set output_budget 3000

source [file join [file dirname [info script]] stc_lane_common.sdc]
