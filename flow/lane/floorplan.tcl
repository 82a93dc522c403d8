source flow/common/platform.tcl
source flow/common/lef.tcl

read_verilog build/lane/synth.v
link_design stc_lane
set sdc_file constraints/stc_lane_func.sdc
source flow/common/constraints.tcl
source $platform/setRC.tcl

# OUTLINE
# The core holds the synthesized cells, macros included, at 54% utilization,
# and is twice as tall as it is wide.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization 0.54
set site_width 0.054
set row_height 0.270
set core_width [expr {sqrt($cell_area / $utilization / 2.0)}]
set core_width [expr {ceil($core_width / ($site_width * 4)) * $site_width * 4}]
set core_height [expr {ceil(2.0 * $core_width / ($row_height * 2)) * $row_height * 2}]
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "lane outline: cells %.1f um2, core %.3f x %.3f um, utilization %.3f" \
  $cell_area $core_width $core_height [expr {$cell_area / $core_width / $core_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# MACROS
# Macro pins sit on the west edge in R0, so MY turns them to the east.
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

set values [macros_of fakeram_256x64]
set bitmaps [macros_of fakeram7_256x32]
set banks [macros_of fakeregfile_64x64]
if {[llength $values] != 4 || [llength $bitmaps] != 1 || [llength $banks] != 8} {
  error "lane macros: [llength $values] value, [llength $bitmaps] bitmap and [llength $banks] bank instances, expected 4, 1 and 8"
}
lassign [macro_size fakeram_256x64] value_width value_height
lassign [macro_size fakeram7_256x32] bitmap_width bitmap_height
lassign [macro_size fakeregfile_64x64] bank_width bank_height

set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set core_middle [expr {$margin + $core_height / 2.0}]

# Macro corners go on the M4 track pitch, so the pins of every copy land on
# tracks, and on the site width across.
proc snap_down {value pitch} {
  expr {floor($value / $pitch + 1e-6) * $pitch}
}
proc snap_up {value pitch} {
  expr {ceil($value / $pitch - 1e-6) * $pitch}
}
set track 0.048

# Stacked macros are kept ten M4 tracks apart. Abutted, the M4 obstructions of
# two macros and the pin wires at their corners stand closer than the wide-metal
# spacing, which the router cannot mend.
set stack_gap 0.48

# Value macros stack two a side and end at the middle of the lane, flush with
# the side edges. The space below them is the port band.
set port_band 10.0
set value_bottom [snap_up [expr {max($margin + $port_band, $core_middle - 2 * $value_height - $stack_gap)}] $track]
set value_upper [snap_up [expr {$value_bottom + $value_height + $stack_gap}] $track]
set east_x [snap_down [expr {$core_right - $value_width}] $site_width]
place_macro -macro_name [lindex $values 0] -location [list $core_left $value_bottom] -orientation MY
place_macro -macro_name [lindex $values 1] -location [list $core_left $value_upper] -orientation MY
place_macro -macro_name [lindex $values 2] -location [list $east_x $value_bottom] -orientation R0
place_macro -macro_name [lindex $values 3] -location [list $east_x $value_upper] -orientation R0

set bitmap_bottom [snap_up [expr {$value_upper + $value_height + $stack_gap}] $track]
set bitmap_x [snap_down [expr {$core_right - $bitmap_width}] $site_width]
place_macro -macro_name [lindex $bitmaps 0] -location [list $bitmap_x $bitmap_bottom] -orientation R0

# Regfile columns are flush with the north edge. Each pair is back to back,
# pins west on banks 0, 1, 4 and 5 and pins east on banks 2, 3, 6 and 7, so the
# accumulate pipeline of each bank pair sits beside its own two macros. The
# middle channel serves two pipelines and is twice as wide as the outer ones.
set channel [expr {($core_width - 4 * $bank_width) / 4.0}]
set bank_upper [snap_down [expr {$core_top - $bank_height}] $track]
set bank_lower [snap_down [expr {$bank_upper - $bank_height - $stack_gap}] $track]
foreach {column first} {0 0 1 4} {
  set west_x [snap_down [expr {$core_left + $channel + $column * (2 * $bank_width + 2 * $channel)}] $site_width]
  set east_x [expr {$west_x + $bank_width}]
  foreach level {0 1} y [list $bank_lower $bank_upper] {
    place_macro -macro_name [lindex $banks [expr {$first + $level}]] -location [list $west_x $y] -orientation R0
    place_macro -macro_name [lindex $banks [expr {$first + 2 + $level}]] -location [list $east_x $y] -orientation MY
  }
}

# No macro may cross another or leave the core.
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  if {[$box xMin] < $margin * $dbu - 1 || [$box yMin] < $margin * $dbu - 1 ||
      [$box xMax] > $core_right * $dbu + 1 || [$box yMax] > $core_top * $dbu + 1} {
    error "macro [$inst getName] leaves the core"
  }
  foreach other $boxes {
    lassign $other x0 y0 x1 y1 name
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      error "macros [$inst getName] and $name overlap"
    }
  }
  lappend boxes $rect
}

# ROWS AND TAPS
set halo 2.0
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# ROUTING LAYERS
# M1 carries only rails and cell pins.
set_routing_layers -signal M2-M6 -clock M4-M6

# PORTS
# Every port is on the south edge, which faces the spine.
set_io_pin_constraint -region bottom:* -pin_names [get_ports *]
place_pins -hor_layers M4 -ver_layers M5

write_db build/lane/floorplan.odb
write_def build/lane/floorplan.def
