set script_dir [file dirname [file normalize [info script]]]
source $script_dir/kit.tcl
set out $::env(CLUSTER_VIEWS)
set sdc_dir $out/sdc/$corner
file mkdir $sdc_dir

read_lef $::env(LANE_LEF)
read_liberty [file join [file dirname $::env(LANE_LEF)] stc_lane_$corner.lib]
read_db $::env(CLUSTER_DB)

# CONSTRAINTS
# As for the lane, the views come from copies of the SDC without
# set_driving_cell, which the model would fold into every arc.
foreach sdc [glob constraints/stc_cluster_*.sdc] {
  set source [open $sdc]
  set copy [open $sdc_dir/[file tail $sdc] w]
  foreach line [split [read $source] \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $copy $line
    }
  }
  close $source
  close $copy
}
set ::clock_tree_built 1
set sdc_file $sdc_dir/stc_cluster_func.sdc
source $script_dir/../common/constraints.tcl
set_propagated_clock [all_clocks]

# PARASITICS
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $sdc_dir/stc_cluster.spef
read_spef $sdc_dir/stc_cluster.spef

# VIEWS
# One corner a session, as for the lane. The lanes inside are timed through
# their own views of the same corner.
write_timing_model -library_name stc_cluster_$corner -cell_name stc_cluster $out/stc_cluster_$corner.lib
if {$corner eq "slow"} {
  # The grid reaches the boundary only as slivers, which the abstract would
  # give as the supply pins. The die's bumps land on the M8 and M9 straps, so
  # those straps become supply pins too, in this session's copy alone.
  set block [ord::get_db_block]
  foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ni {M8 M9}} {
          continue
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
        $pin setPlacementStatus FIRM
      }
    }
  }
  write_abstract_lef -bloat_occupied_layers $out/stc_cluster.lef
}
