source flow/common/platform.tcl
read_db build/lane/scan_swap.odb
set_dont_use $dont_use_cells
set sdc_file constraints/stc_lane_func.sdc
source flow/common/constraints.tcl
source $platform/setRC.tcl

# scan_en gets its own tree at the stitch, so placement must not buffer it.
set_dont_touch [get_nets scan_en]

# FIRST PLACEMENT
# Cells are spread without the ports first, so the pins can follow the logic.
set density 0.65
global_placement -skip_io -density $density

# PORTS
set_io_pin_constraint -region bottom:* -pin_names [get_ports *]
place_pins -hor_layers M4 -ver_layers M5

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -routability_driven -density $density

write_db build/lane/place.odb
write_def build/lane/place.def
