source flow/lane/corners.tcl
read_db build/lane/final.odb
set_dont_use $dont_use_cells
set ::clock_tree_built 1
set sdc_file constraints/stc_lane_func.sdc
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef build/lane/final.spef
source build/lane/k5/cones.tcl

# RELEASE SLACK
# The setup slack at each driver that the new cones read, on the release before
# any edit. A register that the ECO adds has no release paths.
set release_slack {}
foreach entry $cone_boundary {
  lassign $entry net_name kind name pin_name
  if {$kind eq "port"} {
    set driver [get_ports -quiet $name]
  } else {
    set driver [get_pins -quiet $name/$pin_name]
  }
  dict set release_slack $net_name [expr {[llength $driver] ? [get_property $driver slack_max] : 1e30}]
}

set db [ord::get_db]
set block [ord::get_db_block]
set work build/lane/k5
file mkdir $work/reports

proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# Combinational standard cells only: no flop, clock gate, macro, tap or fill.
proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  return [expr {[$master getType] eq "CORE"}]
}

proc register_base {name} {
  set name [string map {\\ ""} $name]
  regsub {\$_.*$} $name {} base
  regsub {\[[0-9]+\]$} $base {} base
  return $base
}

# CHANGED REGISTERS
set patterns {}
set list_file [open eco/k5/registers.txt]
foreach line [split [read $list_file] \n] {
  set line [string trim $line]
  if {$line ne "" && [string index $line 0] ne "#"} {
    lappend patterns $line
  }
}
close $list_file

set new_names {}
foreach register $cone_registers {
  lappend new_names [lindex $register 0]
}
set kept {}
set removed_registers {}
foreach inst [$block getInsts] {
  if {![is_register $inst] || [register_base [$inst getName]] ni $patterns} continue
  if {[$inst getName] in $new_names} {
    lappend kept $inst
  } else {
    lappend removed_registers $inst
  }
}
puts "eco k5: [llength $kept] registers kept, [llength $removed_registers] removed,\
  [expr {[llength $cone_registers] - [llength $kept]}] added"

# OLD CONES
# The fan-in cones of the changed registers in the routed design, which are
# swept once nothing reads them.
set old_cone [dict create]
set queue {}
foreach inst [concat $kept $removed_registers] {
  lappend queue [[$inst findITerm D] getNet]
}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL"} continue
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} continue
    set inst [$pin getInst]
    if {![is_logic $inst] || [dict exists $old_cone [$inst getName]]} continue
    dict set old_cone [$inst getName] 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && ![$input isSpecial]} {
        lappend queue [$input getNet]
      }
    }
  }
}
puts "eco k5: [dict size $old_cone] cells in the old cones"

# PARASITICS AND ROUTES
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
global_route -start_incremental
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

# REMOVED REGISTERS
# A removed flop's place in its scan chain passes to the added flops, in the
# order of the cone file. Its clock and scan enable nets serve them too.
set chain_in ""
set chain_out ""
set removed_cells {}
set added_ties {}
foreach inst $removed_registers {
  if {$chain_in ne ""} {
    error "eco k5: more than one register to remove, and one chain place to hand on"
  }
  set chain_in [[$inst findITerm SI] getNet]
  set chain_out [[$inst findITerm QN] getNet]
  set clock_net [[$inst findITerm CLK] getNet]
  set enable_net [[$inst findITerm SE] getNet]
  foreach pin [$inst getITerms] {
    touch [$pin getNet]
  }
  puts "eco k5: removed [$inst getName]"
  lappend removed_cells [$inst getName]
  odb::dbInst_destroy $inst
}

# KEPT REGISTERS
# D is freed for the new cone. With no removed flop, the added ones take the
# clock and scan enable of the first kept register.
set nets [dict create]
foreach inst $kept {
  set pin [$inst findITerm D]
  touch [$pin getNet]
  $pin disconnect
  if {![info exists clock_net]} {
    set clock_net [[$inst findITerm CLK] getNet]
    set enable_net [[$inst findITerm SE] getNet]
  }
}

# ADDED REGISTERS
set added {}
foreach register $cone_registers {
  lassign $register name master d_net qn_net
  set inst [$block findInst $name]
  if {$inst ne "NULL"} continue
  regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> drive flavour
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  [$inst findITerm CLK] connect $clock_net
  [$inst findITerm SE] connect $enable_net
  touch $clock_net
  touch $enable_net
  set output [odb::dbNet_create $block "eco_k5_[llength $added]_q"]
  [$inst findITerm QN] connect $output
  touch $output
  lappend added $inst
  puts "eco k5: added [$inst getName]"
}

# Scan order: chain_in, the added flops, then the removed flop's output net.
if {[llength $added]} {
  if {$chain_in eq ""} {
    error "eco k5: added registers and no chain place for them"
  }
  set previous $chain_in
  foreach inst $added {
    [$inst findITerm SI] connect $previous
    touch $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set last_output $previous
}

# BOUNDARY NETS
# Every net of the new netlist that the cones read is found in the layout by
# its driver: a register output, a port or a macro pin.
foreach entry $cone_boundary {
  lassign $entry net_name kind name pin_name
  if {$kind eq "port"} {
    set net [[$block findBTerm $name] getNet]
  } else {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco k5: boundary register $name is not in the layout"
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "eco_k5_[string map {\\ "" . _ \[ _ \] _ \$ _} $name]_q"]
      [$inst findITerm $pin_name] connect $net
    }
  }
  dict set nets $net_name $net
}

# NEW CONES
set new_cells {}
foreach cell $cone_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco k5: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master "eco_k5_[string trim $name _]"]
  foreach {pin_name net_name} $pins {
    if {![dict exists $nets $net_name]} {
      dict set nets $net_name [odb::dbNet_create $block "eco_k5_net_[string trim $net_name _]"]
    }
    set net [dict get $nets $net_name]
    [$inst findITerm $pin_name] connect $net
    touch $net
  }
  lappend new_cells $inst
}
# BOUNDARY BUFFERS
# A release net that feeds two or more new pins, and whose driver has under
# 100 ps of setup slack in the release, gives them one buffer of their own, so
# that its own paths see one more pin load and no more. Nets with more slack
# take the new loads unbuffered, which keeps the patch small.
set buffer_slack 100
set boundary_buffers 0
foreach entry $cone_boundary {
  set net [dict get $nets [lindex $entry 0]]
  if {[dict get $release_slack [lindex $entry 0]] >= $buffer_slack} continue
  set new_pins {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [lsearch -exact $new_cells [$pin getInst]] >= 0} {
      lappend new_pins $pin
    }
  }
  if {[llength $new_pins] < 2} continue
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "eco_k5_boundary_$boundary_buffers"]
  set buffered [odb::dbNet_create $block "eco_k5_boundary_${boundary_buffers}_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  foreach pin $new_pins {
    $pin disconnect
    $pin connect $buffered
  }
  touch $buffered
  lappend new_cells $buffer
  incr boundary_buffers
  puts [format "eco k5: boundary buffer for %s %s, %d new pins, release slack %.1f ps" [lindex $entry 2] \
    [lindex $entry 3] [llength $new_pins] [dict get $release_slack [lindex $entry 0]]]
}
puts "eco k5: $boundary_buffers boundary buffers"

foreach register $cone_registers {
  lassign $register name master d_net qn_net
  if {![dict exists $nets $d_net]} {
    error "eco k5: the cone of $name has no output net $d_net"
  }
  [[$block findInst $name] findITerm D] connect [dict get $nets $d_net]
}
global_connect

# SWEEP
# Old cone cells whose outputs nothing reads any more are removed, until none
# is left.
set swept 0
set changed 1
while {$changed} {
  set changed 0
  foreach name [dict keys $old_cone] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set read 0
    foreach pin [$inst getITerms] {
      if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
      set net [$pin getNet]
      if {[llength [$net getBTerms]]} {
        set read 1
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          set read 1
        }
      }
    }
    if {$read} continue
    foreach pin [$inst getITerms] {
      touch [$pin getNet]
    }
    lappend removed_cells $name
    odb::dbInst_destroy $inst
    incr swept
    set changed 1
  }
}
puts "eco k5: $swept old cone cells swept, [llength $new_cells] new cone cells"

# TIE-OFF OF THE REMOVED FLOP
# Outside the swept cones, pend_open is read only by the input buffer's pop
# term, cfg_valid && (!pend_valid || pend_open), which must now be cfg_valid.
# Those gates read 0 on the flop's output, since QN of the kit's flop is the
# complement of its state, so the pop, read pointer, count and credit logic of
# the release stays as it was placed and timed. The scan path moves to the
# last added flop.
set tie_pins 0
if {[llength $added]} {
  set tie_net ""
  foreach pin [$chain_out getITerms] {
    if {![$pin isInputSignal]} continue
    set load_inst [$pin getInst]
    if {[[$pin getMTerm] getName] eq "SI" || [regexp {^BUF} [[$load_inst getMaster] getName]]} {
      $pin disconnect
      $pin connect $last_output
      continue
    }
    if {$tie_net eq ""} {
      set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] eco_k5_tie_pend_open]
      set tie_net [odb::dbNet_create $block eco_k5_tie_pend_open_net]
      [$tie findITerm L] connect $tie_net
      lappend added_ties $tie
      touch $tie_net
    }
    $pin disconnect
    $pin connect $tie_net
    incr tie_pins
    puts "eco k5: [$load_inst getName]/[[$pin getMTerm] getName] tied low in place of pend_open"
  }
}

# Nets left with no pin are removed, dangling wires with them.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset touched $name
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}
write_db $work/patch.odb

# PLACEMENT
# New cells start at the mean of the pins that they connect to, in rounds so
# that cells fed only by new cells follow. Fill is cleared around those spots,
# and every start cell is locked while the new ones are legalised.
set dbu [$block getDbUnitsPerMicron]
set new_insts [concat $added $new_cells $added_ties]
proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set core [$block getCoreArea]
foreach inst $new_insts {
  $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
}
set placed_names [dict create]
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[lsearch -exact $new_insts $other_inst] >= 0 && ($round == 0 ||
            ![dict exists $placed_names [$other_inst getName]])} continue
        lassign [centre_of $other_inst] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      dict set placed_names [$inst getName] 1
    }
  }
}
foreach inst $new_insts {
  $inst setPlacementStatus PLACED
}

set clear_x [expr {3 * $dbu}]
set clear_y [expr {270 * $dbu / 1000}]
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers $inst
  }
}
set removed_fill 0
foreach filler $fillers {
  lassign [centre_of $filler] fx fy
  foreach inst $new_insts {
    lassign [centre_of $inst] x y
    if {abs($fx - $x) <= $clear_x && abs($fy - $y) <= $clear_y} {
      lappend removed_cells [$filler getName]
      odb::dbInst_destroy $filler
      incr removed_fill
      break
    }
  }
}
puts "eco k5: $removed_fill fill cells cleared for [llength $new_insts] new cells"

foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
check_placement -verbose
write_db $work/place.odb

set added_names {}
foreach inst $new_insts {
  lappend added_names [$inst getName]
  foreach pin [$inst getITerms] {
    touch [$pin getNet]
  }
}

# ROUTING
# Every net whose pins changed or moved loses its wires and is routed again.
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco k5: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $work/reports/congestion.rpt
detailed_route -top_routing_layer M6 -output_drc $work/reports/route_drc.rpt -verbose 1

# Fill comes back after the repair, which uses the cleared rows.
global_connect
write_db $work/route.odb

# ECO RECORD
proc write_names {file names} {
  set out [open $file w]
  foreach name $names {
    puts $out $name
  }
  close $out
}
write_names $work/removed_cells.txt $removed_cells
write_names $work/added_cells.txt $added_names
puts "eco k5: [llength $new_insts] cells added, [llength $removed_cells] removed ($removed_fill of them fill),\
  $tie_pins pins tied, $rerouted nets rerouted"
