set flow_dir [file dirname [file normalize [info script]]]
set repo [file dirname $flow_dir]

# PLANNED TARGETS
set lane_utilization 54.0
set utilization_tolerance 2.0
set lane_routing_layer M6
set top_routing_layer M7
set power_only_layers {M8 M9}
set chain_max_length 1600
set chain_balance_pct 5.0
set spine_height_range {45.0 55.0}
set channel_range {10.0 12.0}
set lane_columns 4
set north_orient R0
set south_orient MX
set west_ports {clk rst_n op_* scan_*}
set east_ports {res_*}
set keepout_size 25.0
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}
set bump_pitch 50.0

set failures 0
set rules 0

proc rule {name passed figure {target ""}} {
  global failures rules
  incr rules
  set verdict [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed} {
    incr failures
  }
  set line [format "%-4s %-28s %s" $verdict $name $figure]
  if {$target ne ""} {
    append line "  (planned: $target)"
  }
  puts $line
}

proc um {value} {
  format %.3f [ord::dbu_to_microns $value]
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}
}

proc package_constant {name} {
  global repo
  set file [open $repo/rtl/stc_pkg.sv]
  set text [read $file]
  close $file
  if {![regexp "localparam\\s+int\\s+$name\\s*=\\s*(\\d+)\\s*;" $text -> value]} {
    error "stc_pkg has no $name"
  }
  return $value
}

# Lines of one DEF section, for what the database does not keep.
proc def_section {path name} {
  set file [open $path]
  set text [read $file]
  close $file
  set start [string first "\n$name " $text]
  if {$start < 0} {
    return {}
  }
  set end [string first "\nEND $name" $text $start]
  return [split [string range $text $start $end] \n]
}

# DESIGN
set level $::env(CHECK_LEVEL)
set def $::env(CHECK_DEF)
set floorplan_def [expr {[info exists ::env(CHECK_FLOORPLAN_DEF)] ? $::env(CHECK_FLOORPLAN_DEF) : $def}]
foreach path [list $def $floorplan_def] {
  if {![file exists $path]} {
    error "no layout at $path"
  }
}
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
if {$level eq "lane"} {
  foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
    read_lef $platform_dir/lef/$macro.lef
  }
} elseif {$level eq "cluster"} {
  read_lef $::env(LANE_LEF)
} else {
  error "CHECK_LEVEL must be lane or cluster, not $level"
}
read_def $def

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set die [$block getDieArea]
puts "floorplan check of $level: $def"

# SETTINGS
# The layer limits come from the flow's own scripts, so a changed setting is
# caught before it reaches a layout.
if {$level eq "lane"} {
  set script [open $flow_dir/lane/floorplan.tcl]
  set text [read $script]
  close $script
  if {![regexp {\nset utilization ([0-9.]+)} $text -> setting]} {
    error "flow/lane/floorplan.tcl sets no utilization"
  }
  set planned_utilization [expr {100.0 * $setting}]
  rule "utilization setting" [expr {abs($planned_utilization - $lane_utilization) < 0.01}] \
    [format "%.1f%%" $planned_utilization] [format "%.1f%%" $lane_utilization]
  if {![regexp {set_routing_layers -signal (M[0-9])-(M[0-9])} $text -> lowest highest]} {
    error "flow/lane/floorplan.tcl sets no signal layers"
  }
  set layer_limit $lane_routing_layer
} else {
  set settings [interp create]
  $settings eval [list source $flow_dir/cluster/settings.tcl]
  regexp {(M[0-9])-(M[0-9])} [$settings eval {set signal_layers}] -> lowest highest
  interp delete $settings
  set layer_limit $top_routing_layer
}
rule "signal layer setting" [expr {$highest eq $layer_limit}] "$lowest-$highest" "up to $layer_limit"
set limit_level [[$tech findLayer $layer_limit] getRoutingLevel]

# UTILIZATION
# Cells and macros over the core at the floorplan, physical-only cells left out.
# The top has no planned figure, since its core holds the lanes.
set core [$block getCoreArea]
if {$level eq "lane"} {
  set cell_area 0.0
  foreach line [def_section $floorplan_def COMPONENTS] {
    if {![regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
      continue
    }
    set lef_master [$db findMaster $master]
    if {$lef_master eq "NULL"} {
      error "$floorplan_def: no LEF for $master"
    }
    if {[$lef_master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
      continue
    }
    set cell_area [expr {$cell_area + double([$lef_master getWidth]) * [$lef_master getHeight]}]
  }
  set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
  rule "utilization at floorplan" [expr {abs($utilization - $lane_utilization) <= $utilization_tolerance}] \
    [format "%.1f%%" $utilization] [format "%.0f%% +- %.0f" $lane_utilization $utilization_tolerance]
}

# PORT SIDES
set edges [dict create]
set misplaced {}
set unplanned {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {$level eq "lane"} {
    set side south
  } else {
    set side ""
    foreach pattern $west_ports {
      if {[string match $pattern $name]} {
        set side west
      }
    }
    foreach pattern $east_ports {
      if {[string match $pattern $name]} {
        set side east
      }
    }
    if {$side eq ""} {
      lappend unplanned $name
      continue
    }
  }
  set box [$bterm getBBox]
  set found [expr {[$box xMin] == [$die xMin] ? "west" :
                   [$box xMax] == [$die xMax] ? "east" :
                   [$box yMin] == [$die yMin] ? "south" :
                   [$box yMax] == [$die yMax] ? "north" : "inside"}]
  dict incr edges $found
  if {$found ne $side} {
    lappend misplaced "$name ($found)"
  }
}
rule "ports on planned sides" [expr {[llength $misplaced] == 0}] \
  "[dict get $edges] [llength $misplaced] off side [lrange $misplaced 0 4]" \
  [expr {$level eq "lane" ? "all south" : "op_, scan_, clk, rst_n west, res_ east"}]
if {$level eq "cluster"} {
  rule "ports with a planned side" [expr {[llength $unplanned] == 0}] \
    "[llength $unplanned] without [lrange $unplanned 0 4]" "none"
}

# ROUTING LAYERS
set above {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit_level} {
        lappend above [$bterm getName]
      }
    }
  }
}
set section [def_section $def NETS]
set layers {}
foreach line $section {
  if {[regexp {(?:ROUTED|NEW)\s+(M[0-9]+|Pad)} $line -> layer] && $layer ni $layers} {
    lappend layers $layer
  }
}
foreach layer $layers {
  if {[[$tech findLayer $layer] getRoutingLevel] > $limit_level} {
    lappend above "wires on $layer"
  }
}
rule "signal layers" [expr {[llength $above] == 0}] \
  "pins and wires above $layer_limit: [llength $above] [lrange $above 0 4], wire layers {[lsort -unique $layers]}" \
  "up to $layer_limit"

set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
if {$level eq "cluster"} {
  set missing {}
  foreach layer $power_only_layers {
    if {$layer ni $supply_layers} {
      lappend missing $layer
    }
  }
  rule "power-only layers" [expr {[llength $missing] == 0}] \
    "supply straps on {$supply_layers}, missing {$missing}" "$power_only_layers carry the grid, no signals"
} else {
  set highest_supply ""
  set highest_level 0
  foreach layer $supply_layers {
    set routing_level [[$tech findLayer $layer] getRoutingLevel]
    if {$routing_level > $highest_level} {
      set highest_level $routing_level
      set highest_supply $layer
    }
  }
  rule "supply pin layer" [expr {$highest_supply eq $lane_routing_layer}] \
    "grid up to $highest_supply" "$lane_routing_layer"
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Side of the instance that holds its signal pins.
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    incr count
  }
  set dx [expr {$sum_x / $count - ([$box xMin] + [$box xMax]) / 2.0}]
  set dy [expr {$sum_y / $count - ([$box yMin] + [$box yMax]) / 2.0}]
  if {abs($dx) >= abs($dy)} {
    return [expr {$dx < 0 ? "west" : "east"}]
  }
  return [expr {$dy < 0 ? "south" : "north"}]
}

set wrong {}
if {$level eq "cluster"} {
  set spine_y0 [$die yMin]
  set spine_y1 [$die yMax]
  foreach inst $macros {
    set box [$inst getBBox]
    regexp {(\d+)$} [$inst getName] -> index
    if {$index >= $lane_columns} {
      set spine_y0 [expr {max($spine_y0, [$box yMax])}]
    } else {
      set spine_y1 [expr {min($spine_y1, [$box yMin])}]
    }
  }
  set columns {}
  foreach inst $macros {
    regexp {(\d+)$} [$inst getName] -> index
    set north [expr {$index < $lane_columns}]
    set planned [expr {$north ? $north_orient : $south_orient}]
    set box [$inst getBBox]
    set facing [pin_side $inst]
    set row_ok [expr {$north ? [$box yMin] >= $spine_y1 : [$box yMax] <= $spine_y0}]
    set facing_ok [expr {$facing eq ($north ? "south" : "north")}]
    if {[$inst getOrient] ne $planned || !$row_ok || !$facing_ok} {
      lappend wrong "[$inst getName] [$inst getOrient] facing $facing"
    }
    dict lappend columns [expr {$index % $lane_columns}] [list $index [$box xMin]]
  }
  rule "lane orientations" [expr {[llength $macros] == 8 && [llength $wrong] == 0}] \
    "[llength $macros] lanes, [llength $wrong] wrong [lrange $wrong 0 3]" \
    "u_lane_0-3 $north_orient north, u_lane_4-7 $south_orient south, pins to the spine"

  set order_ok 1
  set previous -1
  foreach column [lsort -integer [dict keys $columns]] {
    set members [dict get $columns $column]
    set xs [lsort -unique [lmap member $members { lindex $member 1 }]]
    if {[llength $xs] != 1 || [lindex $xs 0] <= $previous} {
      set order_ok 0
    }
    set previous [lindex $xs 0]
  }
  rule "lane columns west to east" $order_ok "[dict size $columns] columns" "lane i and i+4 share column i"

  set site [[lindex [$block getRows] 0] getSite]
  set off_grid {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {([$box xMin] - [$core xMin]) % [$site getWidth] != 0 || ([$box yMin] - [$core yMin]) % [$site getHeight] != 0} {
      lappend off_grid [$inst getName]
    }
  }
  rule "lanes on placement grid" [expr {[llength $off_grid] == 0}] "[llength $off_grid] off grid $off_grid" "site and row grid"

  set spine [expr {[ord::dbu_to_microns [expr {$spine_y1 - $spine_y0}]]}]
  lassign $spine_height_range low high
  rule "spine height" [expr {$spine >= $low && $spine <= $high}] [format "%.2f um" $spine] "$low to $high um"

  set channels {}
  foreach row {0 1} {
    set xs {}
    foreach inst $macros {
      regexp {(\d+)$} [$inst getName] -> index
      if {($index < $lane_columns) == $row} {
        set box [$inst getBBox]
        lappend xs [list [$box xMin] [$box xMax]]
      }
    }
    set xs [lsort -integer -index 0 $xs]
    for {set i 1} {$i < [llength $xs]} {incr i} {
      lappend channels [ord::dbu_to_microns [expr {[lindex $xs $i 0] - [lindex $xs [expr {$i - 1}] 1]}]]
    }
  }
  lassign $channel_range low high
  set bad_channels [lmap width $channels { expr {$width < $low - 0.001 || $width > $high ? $width : [continue]} }]
  rule "channels between lanes" [expr {[llength $channels] == 6 && [llength $bad_channels] == 0}] \
    "[lsort -unique $channels] um" "$low to $high um, plain"

  set outside {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $spine_y0 || [$box yMax] > $spine_y1} {
      lappend outside [$row getName]
    }
  }
  rule "rows only in the spine" [expr {[llength $outside] == 0}] \
    "[llength [$block getRows]] rows, [llength $outside] outside" "spine alone"
} else {
  set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
  set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
  set tolerance [$tech getDbUnitsPerMicron]
  set counts [dict create]
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    dict incr counts $master
    set box [$inst getBBox]
    set facing [pin_side $inst]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set inward [expr {$centre_x < $middle_x ? "east" : "west"}]
    switch $master {
      fakeram_256x64 - fakeram7_256x32 {
        # Value and bitmap macros face the compute area in the middle.
        set ok [expr {$facing eq $inward}]
        if {$master eq "fakeram_256x64" && [$box yMax] > $middle_y + $tolerance} {
          set ok 0
        }
      }
      fakeregfile_64x64 {
        # Banks sit back to back in the north half, pins facing away from
        # their partner.
        set ok [expr {[$box yMin] >= $middle_y - $tolerance}]
        set partner 0
        foreach other $macros {
          set other_box [$other getBBox]
          if {$other ne $inst && [[$other getMaster] getName] eq $master &&
              [$other_box yMin] == [$box yMin] &&
              ([$other_box xMin] == [$box xMax] || [$other_box xMax] == [$box xMin])} {
            set away [expr {[$other_box xMin] == [$box xMax] ? "west" : "east"}]
            set partner [expr {$facing eq $away}]
          }
        }
        set ok [expr {$ok && $partner}]
      }
      default {
        set ok 0
      }
    }
    if {!$ok} {
      lappend wrong "[$inst getName] [$inst getOrient] facing $facing"
    }
  }
  rule "macro orientations" [expr {[llength $wrong] == 0 && [dict get $counts fakeram_256x64] == 4 &&
                                   [dict get $counts fakeram7_256x32] == 1 && [dict get $counts fakeregfile_64x64] == 8}] \
    "$counts, [llength $wrong] wrong [lrange $wrong 0 3]" \
    "value and bitmap pins to the middle, value macros south, banks north back to back"
}

# KEEP-OUT
if {$level eq "cluster"} {
  set size [expr {round($keepout_size * [$tech getDbUnitsPerMicron])}]
  set tolerance [expr {[$tech getDbUnitsPerMicron]}]
  set keepouts {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {abs([$box getDX] - $size) <= $tolerance && abs([$box getDY] - $size) <= $tolerance && ![$blockage isSoft]} {
      lappend keepouts $blockage
    }
  }
  rule "keep-out present" [expr {[llength $keepouts] == 1}] "[llength $keepouts] hard blockages of $keepout_size um" "one"
  if {[llength $keepouts] == 1} {
    set box [[lindex $keepouts 0] getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] kx0 ky0 kx1 ky1
    set where "[um $kx0] [um $ky0] [um $kx1] [um $ky1]"
    set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
    rule "keep-out in spine west half" \
      [expr {$ky0 >= $spine_y0 && $ky1 <= $spine_y1 && $kx1 <= $middle && $kx0 >= [$die xMin]}] $where \
      "inside the spine, west of [um [expr {round($middle)}]]"

    set inside {}
    foreach inst [$block getInsts] {
      if {[$inst isPlaced] && [overlaps [$inst getBBox] $kx0 $ky0 $kx1 $ky1]} {
        lappend inside [$inst getName]
      }
    }
    foreach row [$block getRows] {
      if {[overlaps [$row getBBox] $kx0 $ky0 $kx1 $ky1]} {
        lappend inside "row [$row getName]"
      }
    }
    rule "nothing placed in keep-out" [expr {[llength $inside] == 0}] "[llength $inside] [lrange $inside 0 4]" "none"

    set blocked {}
    foreach obstruction [$block getObstructions] {
      set obs_box [$obstruction getBBox]
      if {[$obs_box xMin] <= $kx0 && [$obs_box yMin] <= $ky0 && [$obs_box xMax] >= $kx1 && [$obs_box yMax] >= $ky1} {
        lappend blocked [[$obs_box getTechLayer] getName]
      }
    }
    set unblocked {}
    foreach layer $keepout_layers {
      if {$layer ni $blocked} {
        lappend unblocked $layer
      }
    }
    set crossing {}
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia] && [[$wire getTechLayer] getName] in $keepout_layers &&
              [overlaps $wire $kx0 $ky0 $kx1 $ky1]} {
            lappend crossing "[$net getName] [[$wire getTechLayer] getName]"
          }
        }
      }
    }
    set crossing [lsort -unique $crossing]
    rule "keep-out routing blocked" [expr {[llength $unblocked] == 0 && [llength $crossing] == 0}] \
      "blocked {[lsort -unique $blocked]}, open {$unblocked}, straps inside {$crossing}" "[join $keepout_layers ,]"

    if {[info exists ::env(CHECK_BUMPS)]} {
      source $::env(CHECK_BUMPS)
      set under 0
      set pitch [expr {round($bump_pitch * [$tech getDbUnitsPerMicron])}]
      foreach bump $bump_sites {
        lassign $bump net x y
        set x [expr {round($x * [$tech getDbUnitsPerMicron])}]
        set y [expr {round($y * [$tech getDbUnitsPerMicron])}]
        if {$x >= $kx0 && $x <= $kx1 && $y >= $ky0 && $y <= $ky1} {
          incr under
        }
      }
      # The bump grid is regular, so the site that the monitor took is the grid
      # point inside the keep-out.
      lassign [lindex $bump_sites 0] net first_x first_y
      set taken 0
      for {set x [expr {round($first_x * [$tech getDbUnitsPerMicron]) % $pitch}]} {$x <= $kx1} {incr x $pitch} {
        for {set y [expr {round($first_y * [$tech getDbUnitsPerMicron]) % $pitch}]} {$y <= $ky1} {incr y $pitch} {
          if {$x >= $kx0 && $y >= $ky0} {
            incr taken
          }
        }
      }
      rule "keep-out bump site" [expr {$under == 0 && $taken == 1}] \
        "[llength $bump_sites] bumps, $under above it, $taken grid site taken" "one site taken, no bump above"
    }
  }
}

# SCAN
proc is_buffer {master} {
  regexp {^(BUF|HB|INV)} [$master getName]
}

proc is_scan_flop {master} {
  string match SDF* [$master getName]
}

# Scan inputs and ports that a net reaches through buffers alone.
proc reached {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[is_scan_flop $master] && $pin eq "SI"} {
      lappend result [list flop $inst]
    } elseif {[$master isBlock] && [string match scan_in* $pin]} {
      lappend result [list block "[$inst getName]/$pin"]
    } elseif {[is_buffer $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend result {*}[reached [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend result [list port [$bterm getName]]
    }
  }
  return $result
}

set lane_chains [package_constant LANE_CHAINS]
set top_chains [package_constant TOP_CHAINS]
if {$level eq "lane"} {
  set own_chains {}
  for {set chain 0} {$chain < $lane_chains} {incr chain} {
    lappend own_chains $chain
  }
  set planned_ports $lane_chains
} else {
  set own_chains {}
  for {set chain 0} {$chain < $top_chains} {incr chain} {
    lappend own_chains [expr {8 * $lane_chains + $chain}]
  }
  set planned_ports [expr {8 * $lane_chains + $top_chains}]
}
set ports 0
while {[$block findBTerm "scan_in\[$ports\]"] ne "NULL"} {
  incr ports
}
rule "scan ports" [expr {$ports == $planned_ports}] "$ports scan_in" "$planned_ports"

set on_chain [dict create]
set lengths {}
set broken {}
foreach chain $own_chains {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend broken "$chain: no scan_in"
    lappend lengths 0
    continue
  }
  set net [$port getNet]
  set length 0
  while 1 {
    set next [lsearch -all -inline -regexp [reached $net] {^(flop |port \{?scan_out)}]
    if {[llength $next] != 1} {
      lappend broken "$chain: [llength $next] successors after $length flops {[lmap item $next { expr {[lindex $item 0] eq "flop" ? [[lindex $item 1] getName] : [lindex $item 1]} }]}"
      break
    }
    lassign [lindex $next 0] kind target
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        lappend broken "$chain: ends on $target"
      }
      break
    }
    if {[dict exists $on_chain [$target getName]]} {
      lappend broken "$chain: loops at [$target getName]"
      break
    }
    dict set on_chain [$target getName] $chain
    incr length
    set net [[$target findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend broken "$chain: open at [$target getName]"
      break
    }
  }
  lappend lengths $length
}
rule "scan chains traced" [expr {[llength $broken] == 0}] \
  "[llength $own_chains] chains, [llength $broken] broken [lrange $broken 0 3]" "scan_in\[i\] to scan_out\[i\]"

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
rule "scan chain length" [expr {$longest <= $chain_max_length}] "longest $longest, lengths {$lengths}" "at most $chain_max_length"
set spread [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
rule "scan chain balance" [expr {$spread <= $chain_balance_pct}] [format "%.1f%% between %d and %d" $spread $shortest $longest] \
  "within $chain_balance_pct%"

set scan_flops 0
set off_chain {}
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_scan_flop $master]} {
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
      lappend off_chain [$inst getName]
    }
  } elseif {[string match DFF* [$master getName]]} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
rule "scan flops on a chain" [expr {[llength $off_chain] == 0 && $scan_flops > 0}] \
  "$scan_flops scan flops, [llength $off_chain] off chain [lrange $off_chain 0 3]" "all"
rule "no plain flops" [expr {[llength $plain] == 0}] "[llength $plain] [lrange $plain 0 3]" "none"

if {$level eq "cluster"} {
  set unfed {}
  for {set lane 0} {$lane < 8} {incr lane} {
    for {set chain 0} {$chain < $lane_chains} {incr chain} {
      set index [expr {$lane * $lane_chains + $chain}]
      set input [$block findBTerm "scan_in\[$index\]"]
      set lane_input "u_lane_$lane/scan_in\[$chain\]"
      if {$input eq "NULL" || [$input getNet] eq "NULL" ||
          [list block $lane_input] ni [reached [$input getNet]]} {
        lappend unfed $lane_input
      }
      set output [[$block findInst u_lane_$lane] findITerm "scan_out\[$chain\]"]
      if {$output eq "NULL" || [$output getNet] eq "NULL" ||
          [list port "scan_out\[$index\]"] ni [reached [$output getNet]]} {
        lappend unfed "u_lane_$lane/scan_out\[$chain\]"
      }
    }
  }
  rule "lane chains pass through" [expr {[llength $unfed] == 0}] \
    "[expr {16 * $lane_chains - [llength $unfed]}] of [expr {16 * $lane_chains}] lane scan pins on their port" "all"
}

puts "floorplan: [expr {$rules - $failures}] passed, $failures failed"
exit [expr {$failures > 0}]
