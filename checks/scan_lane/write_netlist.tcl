read_db $env(SCAN_DB)

# Taps and fillers have no function.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $env(SCAN_NETLIST)
