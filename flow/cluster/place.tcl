set script_dir [file dirname [file normalize [info script]]]
source $script_dir/settings.tcl
source $script_dir/kit.tcl
set out $::env(CLUSTER_BUILD)

read_lef $::env(LANE_LEF)
read_liberty $::env(LANE_LIB)
read_db $out/scan_swap.odb
read_sdc $::env(CLUSTER_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# GLOBAL PLACEMENT
# The rows exist only in the spine, so the top cells spread along it and the
# lanes and channels stay empty.
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

write_db $out/global_place.odb
write_def $out/global_place.def
