set period 909
set scan_enable 0

# A lane port path runs from a spine register to a lane pin register. The
# 882 ps left after setup uncertainty are split evenly between the two levels.
set input_budget 440
set output_budget 440

source [file join [file dirname [info script]] stc_lane_common.sdc]
