source flow/common/platform.tcl
read_db build/lane/place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CHAINS AND FLOPS
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
set longest [expr {($flop_count + $chains - 1) / $chains}]
puts "scan stitch: $flop_count flops on $chains chains, at most $longest a chain"
if {$chains == 0 || $longest > 1600} {
  error "$chains chains cannot hold $flop_count flops at 1,600 a chain"
}

# ORDER BY LOCATION
# The flops are split west to east into one stripe a chain, chain 0 westmost,
# with counts that differ by one at most. A chain climbs the west half of its
# stripe and comes back down the east half, so both ends lie at the south edge.
proc serpentine {flops direction} {
  set band [expr {5 * 270}]
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
  }
  set order [lsort -integer -$direction [dict keys $rows]]
  set result {}
  set sense increasing
  foreach row $order {
    lappend result {*}[lsort -integer -index 1 -$sense [dict get $rows $row]]
    set sense [expr {$sense eq "increasing" ? "decreasing" : "increasing"}]
  }
  return $result
}

# STITCH
proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

set by_x [lsort -integer -index 1 $flops]
set lengths {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set count [expr {$flop_count / $chains + ($chain < $flop_count % $chains)}]
  set stripe [lrange $by_x $start [expr {$start + $count - 1}]]
  incr start $count
  set half [expr {$count / 2}]
  set stripe [lsort -integer -index 1 $stripe]
  set order [concat [serpentine [lrange $stripe 0 [expr {$half - 1}]] increasing] \
                    [serpentine [lrange $stripe $half end] decreasing]]

  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$input_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [$input_port getName]]
    $input_port connect $previous
  }
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # The RTL ties the scan output low through a tie cell and port buffers.
  # Those cells and their nets go once nothing else uses them, and the port
  # takes the last flop. A net left behind would keep the port's name in the
  # DEF and give the port a second driver in a netlist written from it.
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$output_port getNet]
  $output_port disconnect
  while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach pin [$tied getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|HB|TIE)} [[$driver getMaster] getName]]} {
      break
    }
    set next "NULL"
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} {
        set next [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tied
    set tied $next
  }
  $output_port connect $previous
  lappend lengths $count
}
puts "scan stitch: chain lengths $lengths"

# PORTS
# The scan ports had no logic behind them at the first pin placement, so the
# pins are placed again to meet their chain ends.
set_io_pin_constraint -region bottom:* -pin_names [get_ports *]
place_pins -hor_layers M4 -ver_layers M5

# SCAN ENABLE TREE
# scan_en gets a tree of its own: leaf buffers for each patch of about 32
# flops (at most 40 flops a leaf where the patch is crowded), one buffer for
# each row of patches, and a root at the port.
set scan_enable [$block findNet scan_en]
$scan_enable setDoNotTouch 0
set core [$block getCoreArea]
set patches [expr {max(1, $flop_count / 32)}]
set columns [expr {max(1, int(round(sqrt($patches / 2.0))))}]
set rows [expr {max(1, ($patches + $columns - 1) / $columns)}]
set patch_width [expr {([$core xMax] - [$core xMin]) / $columns + 1}]
set patch_height [expr {([$core yMax] - [$core yMin]) / $rows + 1}]

set sinks {}
foreach pin [$scan_enable getITerms] {
  set inst [$pin getInst]
  lassign [$inst getLocation] x y
  set column [expr {($x - [$core xMin]) / $patch_width}]
  set row [expr {($y - [$core yMin]) / $patch_height}]
  dict lappend sinks [list $row $column] [list $pin $x $y]
}

proc tree_buffer {name master_name x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_out"]
  [$buffer findITerm Y] connect $output
  return $output
}

proc centre {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

set port_box [[$block findBTerm scan_en] getBBox]
set root [tree_buffer scan_en_root BUFx12f_ASAP7_75t_R [$port_box xMin] [expr {[$core yMin] + 2 * $dbu}] $scan_enable]
set leaf_count 0
set row_count 0
foreach row [lsort -integer -unique [lmap patch [dict keys $sinks] { lindex $patch 0 }]] {
  set leaves {}
  dict for {patch members} $sinks {
    if {[lindex $patch 0] != $row} continue
    set members [lsort -integer -index 1 $members]
    for {set first 0} {$first < [llength $members]} {incr first 40} {
      set group [lrange $members $first [expr {$first + 39}]]
      lappend leaves [list "[lindex $patch 1]_[expr {$first / 40}]" [centre [lmap member $group { lrange $member 1 2 }]] $group]
    }
  }
  set row_centre [centre [lmap leaf $leaves { lindex $leaf 1 }]]
  set row_net [tree_buffer "scan_en_row_$row" BUFx6f_ASAP7_75t_R {*}$row_centre $root]
  incr row_count
  foreach leaf $leaves {
    lassign $leaf column leaf_centre members
    set leaf_net [tree_buffer "scan_en_leaf_${row}_$column" BUFx4f_ASAP7_75t_R {*}$leaf_centre $row_net]
    foreach member $members {
      set pin [lindex $member 0]
      $pin disconnect
      $pin connect $leaf_net
    }
    incr leaf_count
  }
}
puts "scan enable tree: 1 root, $row_count row buffers, $leaf_count leaf buffers"

global_connect

write_db build/lane/scan_stitch.odb
write_def build/lane/scan_stitch.def
