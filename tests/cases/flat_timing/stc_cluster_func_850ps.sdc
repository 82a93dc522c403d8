# The functional constraints with an 850 ps period, which the routed lane does
# not meet, so flat setup at SS must fail.
set period 850
set scan_enable 0
set input_budget 360
set output_budget 450

source constraints/stc_cluster_common.sdc

# SCAN OUTPUTS
# scan_out carries chain data only while scan_en is high, and shift mode times
# it against 10 ns. In functional mode the chip's test controller ignores these
# pins, so only their setup check is dropped here and hold stays.
set_false_path -setup -to [get_ports scan_out*]

# SCAN INPUTS
# scan_in reaches only the SI pins of the first chain flops in the lanes and the
# top, which ignore it while scan_en is low. Its setup check is dropped here for
# the same reason, hold stays, and shift mode times it against 10 ns.
set_false_path -setup -from [get_ports scan_in*]
