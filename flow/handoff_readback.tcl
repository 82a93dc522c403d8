set script_dir [file dirname [file normalize [info script]]]
source $script_dir/cluster/kit.tcl
set handoff $::env(HANDOFF)
set failures {}
set supply_pins [dict create]
set supply_span [dict create]
set signal_count [dict create]

# ABSTRACTS
# Signal pins sit on the edge that faces the spine (the lane's south edge)
# or on the cluster's west and east edges. Obstructions must cover every
# routing layer that the level uses, and the supply pins the layers that the
# level above connects to.
set pin_edges {
  stc_lane {* south}
  stc_cluster {op_* west res_* east scan_* west clk west rst_n west}
}
set covered_layers {
  stc_lane {M1 M2 M3 M4 M5 M6}
  stc_cluster {M1 M2 M3 M4 M5 M6 M7 M8 M9}
}
set supply_layers {
  stc_lane {M6}
  stc_cluster {M8 M9}
}

foreach level {stc_lane stc_cluster} {
  read_lef $handoff/$level.lef
}
set db [ord::get_db]
foreach level {stc_lane stc_cluster} {
  set master [$db findMaster $level]
  if {$master eq "NULL"} {
    lappend failures "$level.lef: no macro $level"
    continue
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set signals 0
  set edges [dict create]
  set pin_layers {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {$type in {POWER GROUND}} {
          dict lappend supply_pins $level/$name $layer
          set span [expr {max(double([$box getDX]) / $width, double([$box getDY]) / $height)}]
          if {![dict exists $supply_span $level/$name/$layer] || $span > [dict get $supply_span $level/$name/$layer]} {
            dict set supply_span $level/$name/$layer $span
          }
          continue
        }
        if {$layer ni $pin_layers} {
          lappend pin_layers $layer
        }
      }
    }
    if {$type in {POWER GROUND}} {
      continue
    }
    incr signals

    # EDGE OF EACH SIGNAL PIN
    set box [$mterm getBBox]
    set edge inside
    if {[$box xMin] == 0} {
      set edge west
    } elseif {[$box xMax] == $width} {
      set edge east
    } elseif {[$box yMin] == 0} {
      set edge south
    } elseif {[$box yMax] == $height} {
      set edge north
    }
    dict incr edges $edge
    foreach {pattern wanted} [dict get $pin_edges $level] {
      if {[string match $pattern $name]} {
        if {$edge ne $wanted} {
          lappend failures "$level.lef: pin $name on the $edge edge, not the $wanted edge"
        }
        break
      }
    }
  }

  set obstructions {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer ni $obstructions} {
      lappend obstructions $layer
    }
  }
  foreach layer [dict get $covered_layers $level] {
    if {$layer ni $obstructions} {
      lappend failures "$level.lef: no obstruction on $layer"
    }
  }
  if {$level eq "stc_lane"} {
    foreach layer {M7 M8 M9} {
      if {$layer in $obstructions || $layer in $pin_layers} {
        lappend failures "$level.lef: $layer is taken, which the top needs"
      }
    }
  }

  set supplies {}
  foreach net {VDD VSS} {
    if {![dict exists $supply_pins $level/$net]} {
      lappend failures "$level.lef: no $net pin"
      continue
    }
    set shapes [dict get $supply_pins $level/$net]
    set counts {}
    foreach layer [lsort -unique $shapes] {
      lappend counts [format "%d on %s (longest %.0f%%)" [llength [lsearch -all $shapes $layer]] $layer \
        [expr {100 * [dict get $supply_span $level/$net/$layer]}]]
    }
    lappend supplies "$net [join $counts {, }]"

    # A supply pin must run across the block, not only touch its edge.
    foreach layer [dict get $supply_layers $level] {
      if {$layer ni $shapes} {
        lappend failures "$level.lef: no $net pin on $layer"
      } elseif {[dict get $supply_span $level/$net/$layer] < 0.95} {
        lappend failures "$level.lef: no $net pin on $layer runs across the block"
      }
    }
  }

  set edge_counts {}
  dict for {edge count} $edges {
    lappend edge_counts "$count $edge"
  }
  puts [format "readback: %s LEF: %.3f x %.3f um, %d signal pins on %s, %s; supply pins %s; obstructions on %s" \
    $level [ord::dbu_to_microns $width] [ord::dbu_to_microns $height] $signals [join [lsort $pin_layers] {, }] [join $edge_counts {, }] \
    [join $supplies {; }] [join $obstructions {, }]]
  dict set signal_count $level $signals
}

# TIMING VIEWS
# Each view must hold its one cell with every signal pin of the abstract.
foreach level {stc_lane stc_cluster} {
  foreach corner {slow typical fast} {
    set library_name ${level}_$corner
    read_liberty $handoff/$library_name.lib
    set cells [get_lib_cells -quiet $library_name/*]
    set pins [get_lib_pins -quiet $library_name/$level/*]
    set arcs 0
    foreach cell $cells {
      incr arcs [llength [$cell timing_arc_sets]]
    }
    puts [format "readback: %s.lib: %d cell, %d pins, %d timing arc sets" \
      $library_name [llength $cells] [llength $pins] $arcs]
    if {[llength $cells] != 1 || [[lindex $cells 0] name] ne $level} {
      lappend failures "$library_name.lib: holds [llength $cells] cells, not $level alone"
    }
    if {[dict exists $signal_count $level] && [llength $pins] != [dict get $signal_count $level]} {
      lappend failures "$library_name.lib: [llength $pins] pins against [dict get $signal_count $level] in the LEF"
    }
    if {$arcs == 0} {
      lappend failures "$library_name.lib: no timing arcs"
    }
  }
}

foreach failure $failures {
  puts "readback: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "readback: abstracts and timing views PASS"
