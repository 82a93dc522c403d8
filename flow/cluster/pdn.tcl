set script_dir [file dirname [file normalize [info script]]]
source $script_dir/settings.tcl
source $script_dir/kit.tcl
set out $::env(CLUSTER_BUILD)

read_lef $::env(LANE_LEF)
read_db $out/floorplan.odb
source $out/bumps.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set x0 [ord::dbu_to_microns [$core xMin]]
set y0 [ord::dbu_to_microns [$core yMin]]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMP ROWS AND COLUMNS
# M8 and M9 pairs, VDD first, run at a sixth of the bump pitch, with one pair
# centred on every bump row (M8) and column (M9), so each bump lands on a strap
# of its own net. One pair a bump pitch gave 4.5% of drop. The offsets wrap to
# the die edge so that the edge rows get straps too.
set columns {}
set rows {}
foreach bump $bump_sites {
  lassign $bump net x y
  lappend columns $x
  lappend rows $y
}
set columns [lsort -real -unique $columns]
set rows [lsort -real -unique $rows]
set pair_offset [expr {($bump_strap_width + $bump_strap_spacing) / 2.0}]
set m9_offset [expr {fmod([lindex $columns 0] - $x0 - $pair_offset, $bump_strap_pitch)}]
set m8_offset [expr {fmod([lindex $rows 0] - $y0 - $pair_offset, $bump_strap_pitch)}]

# SPINE AND TOP GRID
# The spine rails climb straight to M7 in stacked vias. Straps on M5 or M6 would
# run into the lanes' blockages and be dropped.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch -offset 1.0 \
  -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width $bump_strap_width -spacing $bump_strap_spacing \
  -pitch $bump_strap_pitch -offset $m8_offset -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $bump_strap_width -spacing $bump_strap_spacing \
  -pitch $bump_strap_pitch -offset $m9_offset -extend_to_boundary

# LANE CENTRE STRAPS
# The regular M7 pitch of 10 um does not divide the lane pitch, so some lanes
# have no strap of a net within 4 um of their centre line, where the densest
# multipliers draw and where the drop analysis takes each lane pin's current.
# Each net gets one more strap there unless the regular pitch already puts one
# within a micron.
set m7_straps {}
foreach net {VDD VSS} first [list $x0 [expr {$x0 + $m7_pitch / 2.0}]] {
  for {set x [expr {$first + 1.0}]} {$x < [ord::dbu_to_microns [$core xMax]]} {set x [expr {$x + $m7_pitch}]} {
    lappend m7_straps [list $net $x]
  }
}
proc centre_strap {net centre straps gap} {
  foreach strap $straps {
    lassign $strap other x
    if {$other eq $net && abs($x - $centre) <= 1.0} {
      return {}
    }
  }
  foreach shift {-0.372 0.372 -0.744 0.744 -1.116 1.116 -1.488 1.488} {
    set x [expr {$centre + $shift}]
    set clear 1
    foreach strap $straps {
      lassign $strap other other_x
      if {$other ne $net && abs($other_x - $x) < $gap - 0.001} {
        set clear 0
      }
    }
    if {$clear} {
      return $x
    }
  }
  error "no room for a $net strap near $centre"
}
# A north lane and the south lane below it share a centre line.
set centres {}
foreach lane [get_cells -filter "ref_name == $lane_cell" *] {
  set box [[[ord::get_db_block] findInst [get_full_name $lane]] getBBox]
  lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
}
set lane_straps {}
foreach centre [lsort -integer -unique $centres] {
  set centre [ord::dbu_to_microns $centre]
  foreach net {VDD VSS} {
    set x [centre_strap $net $centre [concat $m7_straps $lane_straps] [expr {$m7_width + 0.2}]]
    if {$x ne {}} {
      lappend lane_straps [list $net $x]
      puts [format "pdn: %s M7 strap at %.3f um, %.3f um from a lane centre" $net $x [expr {$x - $centre}]]
    }
  }
}
foreach strap $lane_straps {
  lassign $strap net x
  add_pdn_stripe -grid top -layer M7 -width $m7_width -nets $net -offset [expr {$x - $x0}] \
    -pitch $m7_pitch -number_of_straps 1 -extend_to_boundary
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# LANES
# The top's M7 straps cross each lane's M6 supply pins.
define_pdn_grid -name lanes -macro -cells $lane_cell -grid_over_boundary
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

pdngen

# Every spine cell and every lane must reach both nets through the grid.
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/pdn.odb
write_def $out/pdn.def
