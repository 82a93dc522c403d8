set platform_dir $::env(FLOW_HOME)/platforms/asap7
set work $::env(IR_TOP_WORK)

read_db $::env(IR_TOP_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# LAYER RESISTANCE
# The platform's RC file gives kilohms a micron of minimum-width wire and
# kilohms a cut. The drop analysis takes ohms a square and ohms a cut from the
# database. M8 and M9 get none there, and take M7's sheet resistance, which is
# above what the extraction rules give them.
set fh [open $platform_dir/setRC.tcl]
set rc_text [read $fh]
close $fh
set sheets [dict create]
foreach {line kind name kilohms} [regexp -all -inline -line {^set_layer_rc -(layer|via) (\S+) -resistance (\S+)} $rc_text] {
  set layer [$tech findLayer $name]
  if {$kind eq "layer"} {
    set ohms [expr {$kilohms * 1000.0 * [$layer getWidth] / double($dbu)}]
    dict set sheets $name $ohms
  } else {
    set ohms [expr {$kilohms * 1000.0}]
  }
  $layer setResistance $ohms
}
foreach name {M1 M7 V8} {
  if {[[$tech findLayer $name] getResistance] <= 0.0} { error "no resistance for $name in setRC.tcl" }
}
foreach name {M8 M9} {
  [$tech findLayer $name] setResistance [dict get $sheets M7]
}
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getRoutingLevel] <= 9 && [$layer getName] ne "V0"} {
    puts [format "ir_top: %s %.4g ohm" [$layer getName] [$layer getResistance]]
  }
}

# INSTANCE POWER
# A lane is one instance at its own run's power. The analysis spreads its
# current over every supply pin shape of the lane.
set count 0
set fh [open $work/powers.txt]
while {[gets $fh line] >= 0} {
  lassign $line name watts
  if {[$block findInst $name] eq "NULL"} { error "no instance $name" }
  set_pdnsim_inst_power -inst $name -power $watts
  incr count
}
close $fh
puts "ir_top: powers of $count instances"

# SOURCES
# Each bump point becomes a pin of its net, as wide as the strap under it.
# The grid's own pins at the strap ends are removed, since they are no feed.
set sources [dict create]
set fh [open $work/sources.txt]
while {[gets $fh line] >= 0} {
  lassign $line net layer x y
  dict lappend sources $net [list $layer $x $y]
}
close $fh

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {![dict exists $sources $net_name]} { error "no sources for $net_name" }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] { odb::dbBPin_destroy $pin }
  }
  set port [lindex [$net getBTerms] 0]
  set pin [odb::dbBPin_create $port]
  set half [expr {round(0.8 * $dbu)}]
  foreach source [dict get $sources $net_name] {
    lassign $source layer x y
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$cx - $half}] [expr {$cy - $half}] \
      [expr {$cx + $half}] [expr {$cy + $half}]
  }
  $pin setPlacementStatus FIRM
  puts "ir_top: $net_name fed at [llength [dict get $sources $net_name]] points"
}

set_pdnsim_net_voltage -net VDD -voltage $::env(IR_TOP_SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -voltage_file $work/$net_name.voltage.csv
}
