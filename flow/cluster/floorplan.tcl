set script_dir [file dirname [file normalize [info script]]]
source $script_dir/settings.tcl
source $script_dir/kit.tcl
set out $::env(CLUSTER_BUILD)

# DESIGN
read_lef $::env(LANE_LEF)
read_liberty $::env(LANE_LIB)
read_verilog $::env(CLUSTER_NETLIST)
link_design stc_cluster

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$tech getDbUnitsPerMicron]

proc gcd {a b} {
  while {$b != 0} {
    set t $b
    set b [expr {$a % $b}]
    set a $t
  }
  return $a
}

proc lcm {values} {
  set result 1
  foreach value $values {
    set result [expr {$result / [gcd $result $value] * $value}]
  }
  return $result
}

proc snap {value step} {
  return [expr {round(double($value) / $step) * $step}]
}

proc snap_up {value step} {
  return [expr {int(ceil(double($value) / $step)) * $step}]
}

proc microns {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

# PLACEMENT GRID
# Lane origins sit on the rows' site grid and, in x, on the tracks of every layer
# that carries a lane signal pin, so the pins land on the top's tracks in both
# orientations. Those pins are all on vertical layers, so y only follows the rows.
set site [[$db findMaster $tap_master] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set lane_master [$db findMaster $lane_cell]
set x_pitches [list $site_width]
foreach mterm [$lane_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      lappend x_pitches [[$shape getTechLayer] getPitch]
    }
  }
}
set x_step [lcm [lsort -unique -integer $x_pitches]]
set y_step $row_height

# OUTLINE
set lane_width [$lane_master getWidth]
set lane_height [$lane_master getHeight]
set margin_x [snap [expr {$edge_margin * $dbu}] $x_step]
set margin_y [snap [expr {$edge_margin * $dbu}] $y_step]
set lane_step [snap_up [expr {$lane_width + $channel_width * $dbu}] $x_step]
set south_y $margin_y
set north_y [snap [expr {$south_y + $lane_height + $spine_height * $dbu}] $y_step]
set spine_y0 [expr {$south_y + $lane_height}]
set spine_y1 $north_y
set die_width [snap_up [expr {$margin_x + ($lane_columns - 1) * $lane_step + $lane_width + $margin_x}] $x_step]
set die_height [snap_up [expr {$north_y + $lane_height + $margin_y}] $y_step]

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
  -core_area [list [microns $margin_x] [microns $margin_y] \
    [microns [expr {$die_width - $margin_x}]] [microns [expr {$die_height - $margin_y}]]]
source $platform_dir/openRoad/make_tracks.tcl

# LANES
# Lanes 0 to 3 form the north row and 4 to 7 the south row, west to east. The
# south row is mirrored so that every lane faces the spine with its pin edge.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane_cell} {
    continue
  }
  regexp {(\d+)$} [$inst getName] -> index
  set column [expr {$index % $lane_columns}]
  set x [expr {$margin_x + $column * $lane_step}]
  if {$index < $lane_columns} {
    set y $north_y
    set orient $north_orient
  } else {
    set y $south_y
    set orient $south_orient
  }
  place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# ROWS
# Top cells live in the spine alone, so every row outside it is removed.
set row_y0 [expr {$spine_y0 + round($lane_row_halo * $dbu)}]
set row_y1 [expr {$spine_y1 - round($lane_row_halo * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $row_y0 || [$box yMax] > $row_y1} {
    odb::dbRow_destroy $row
  }
}

# BUMP SITES
# Bumps alternate VDD and VSS on a 50 um grid. One bump row runs along the
# middle of the spine, so that the keep-out can take a site there. Across, the
# grid takes whichever of the two phases about the die centre fits more columns.
set centre_x [expr {$die_width / 2}]
set centre_y [expr {($spine_y0 + $spine_y1) / 2}]
set pitch [expr {round($bump_pitch * $dbu)}]
set inside [expr {round($edge_margin * $dbu)}]
set first_y [expr {$centre_y - ($centre_y - $inside) / $pitch * $pitch}]
set first_x [expr {$centre_x - ($centre_x - $inside) / $pitch * $pitch}]
set shifted_x [expr {$first_x + $pitch / 2 - $pitch * (($first_x + $pitch / 2 - $inside) / $pitch)}]
set columns [expr {($die_width - $inside - $first_x) / $pitch + 1}]
set shifted_columns [expr {($die_width - $inside - $shifted_x) / $pitch + 1}]
if {$shifted_columns > $columns} {
  set first_x $shifted_x
}
set sites {}
for {set j 0} {$first_y + $j * $pitch <= $die_height - $inside} {incr j} {
  for {set i 0} {$first_x + $i * $pitch <= $die_width - $inside} {incr i} {
    set net [lindex $bump_nets [expr {($i + $j) % 2}]]
    lappend sites [list $net [expr {$first_x + $i * $pitch}] [expr {$first_y + $j * $pitch}]]
  }
}

# KEEP-OUT
# The monitor takes the bump site nearest the middle of the spine's west half
# whose 25 um box stays inside the spine.
set half [expr {round($keepout_size * $dbu / 2)}]
set target_x [expr {$die_width / 4}]
set best {}
foreach bump $sites {
  lassign $bump net x y
  if {$y - $half < $row_y0 || $y + $half > $row_y1 || $x + $half > $centre_x} {
    continue
  }
  set distance [expr {abs($x - $target_x) + abs($y - $centre_y)}]
  if {$best eq {} || $distance < [lindex $best 0]} {
    set best [list $distance $bump]
  }
}
if {$best eq {}} {
  error "no bump site in the spine's west half can hold the keep-out"
}
lassign [lindex $best 1] keepout_net keepout_x keepout_y
set keepout_box [list \
  [expr {($keepout_x - $half) / $site_width * $site_width}] \
  [expr {($keepout_y - $half) / $row_height * $row_height}] \
  [expr {($keepout_x + $half + $site_width - 1) / $site_width * $site_width}] \
  [expr {($keepout_y + $half + $row_height - 1) / $row_height * $row_height}]]
lassign $keepout_box kx0 ky0 kx1 ky1

odb::dbBlockage_create $block $kx0 $ky0 $kx1 $ky1
foreach name $keepout_layers {
  odb::dbObstruction_create $block [$tech findLayer $name] $kx0 $ky0 $kx1 $ky1
}

set fed {}
foreach bump $sites {
  lassign $bump net x y
  if {$x >= $kx0 && $x <= $kx1 && $y >= $ky0 && $y <= $ky1} {
    continue
  }
  lappend fed [list $net [microns $x] [microns $y]]
}

# Rows that cross the keep-out are split into a west and an east piece. Rows that
# only touch it are split too, because their rails would run into the M1 blockage.
set gap [expr {round($keepout_row_halo * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < $ky0 - $gap || [$box yMin] > $ky1 + $gap} {
    continue
  }
  set name [$row getName]
  set orient [$row getOrient]
  set row_site [$row getSite]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr {($kx0 - $gap - $x0) / $site_width}]
  set east_x [expr {($kx1 + $gap - $x0 + $site_width - 1) / $site_width * $site_width + $x0}]
  set east_sites [expr {($x1 - $east_x) / $site_width}]
  odb::dbRow_create $block ${name}_west $row_site $x0 $y $orient HORIZONTAL $west_sites $site_width
  odb::dbRow_create $block ${name}_east $row_site $east_x $y $orient HORIZONTAL $east_sites $site_width
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $lane_row_halo -halo_width_y $lane_row_halo

# PINS
# Operand, scan, clock and reset pins enter the spine from the west, results
# leave it to the east.
set pin_y0 [format %.3f [ord::dbu_to_microns $row_y0]]
set pin_y1 [format %.3f [ord::dbu_to_microns $row_y1]]
set_io_pin_constraint -pin_names [get_ports $west_ports] -region left:$pin_y0-$pin_y1
set_io_pin_constraint -pin_names [get_ports $east_ports] -region right:$pin_y0-$pin_y1
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

set_routing_layers -signal $signal_layers

# REPORT
set report [open $out/floorplan.rpt w]
puts $report "die_um [microns $die_width] x [microns $die_height]"
puts $report "lane_um [microns $lane_width] x [microns $lane_height]"
puts $report "spine_um [microns $spine_y0] to [microns $spine_y1] ([microns [expr {$spine_y1 - $spine_y0}]] tall)"
puts $report "channel_um [microns [expr {$lane_step - $lane_width}]]"
puts $report "keepout_um [microns $kx0] [microns $ky0] [microns $kx1] [microns $ky1] over $keepout_net bump at [microns $keepout_x] [microns $keepout_y]"
puts $report "bumps [llength $fed] of [llength $sites] sites"
close $report

set bumps [open $out/bumps.tcl w]
puts $bumps "set bump_sites \{"
foreach bump $fed {
  puts $bumps "  \{$bump\}"
}
puts $bumps "\}"
puts $bumps "set keepout_box \{[microns $kx0] [microns $ky0] [microns $kx1] [microns $ky1]\}"
close $bumps

write_db $out/floorplan.odb
write_def $out/floorplan.def
