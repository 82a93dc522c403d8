# A lane port path runs from a spine register at the top to a lane pin register.
# 909 ps less 27 ps of setup uncertainty leaves 882 ps, which is split evenly, so
# 440 ps are left outside the lane on every input and output.
set period 909
set scan_enable 0
set input_budget 440
set output_budget 440

source [file join [file dirname [info script]] stc_lane_common.sdc]
