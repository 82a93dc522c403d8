source flow/common/platform.tcl
source flow/common/lef.tcl
read_verilog build/lane/k5/synth.v
link_design stc_lane
set block [ord::get_db_block]

# CHANGED REGISTERS
# Register names carry the RTL name and a bit index, then a suffix of
# synthesis ($_DFFE_PP_ and the like), so the list names them up to the suffix.
set patterns {}
set list_file [open eco/k5/registers.txt]
foreach line [split [read $list_file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend patterns $line
}
close $list_file

proc register_base {name} {
  set name [string map {\\ ""} $name]
  regsub {\$_.*$} $name {} base
  regsub {\[[0-9]+\]$} $base {} base
  return $base
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

set registers {}
set matched [dict create]
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  set base [register_base [$inst getName]]
  if {$base in $patterns} {
    lappend registers $inst
    dict set matched $base 1
  }
}
foreach pattern $patterns {
  if {![dict exists $matched $pattern]} {
    puts "eco cones: $pattern is not a register of the new netlist, so it is removed from the layout"
  }
}

# FAN-IN CONES
# Each changed register's D input is traced back through combinational cells
# to register outputs, ports and macro pins, which are the boundary that the
# routed database already holds. Buffers are passed through, because the
# high-fanout trees of synthesis have no use in a cone of a few cells.
proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

proc source_net {net} {
  set driver [net_driver $net]
  while {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [net_driver $net]
  }
  return $net
}

set cells [dict create]
set boundary [dict create]
set queue {}
foreach inst $registers {
  lappend queue [source_net [[$inst findITerm D] getNet]]
}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set name [$net getName]
  if {[dict exists $boundary $name]} continue
  set driver [net_driver $net]
  if {$driver eq ""} {
    set ports [$net getBTerms]
    if {[llength $ports] != 1} {
      error "eco cones: net $name has no driver"
    }
    dict set boundary $name [list port [[lindex $ports 0] getName]]
    continue
  }
  set inst [$driver getInst]
  if {[is_register $inst] || [[$inst getMaster] isBlock]} {
    dict set boundary $name [list inst [$inst getName] [[$driver getMTerm] getName]]
    continue
  }
  dict set boundary $name [list cone]
  if {[dict exists $cells [$inst getName]]} continue
  set pins {}
  foreach pin [$inst getITerms] {
    set pin_net [$pin getNet]
    if {$pin_net eq "NULL" || [$pin isSpecial]} continue
    if {[$pin isInputSignal]} {
      set pin_net [source_net $pin_net]
      lappend queue $pin_net
    }
    lappend pins [[$pin getMTerm] getName] [$pin_net getName]
  }
  dict set cells [$inst getName] [list [[$inst getMaster] getName] $pins]
}

# CONE FILE
set out [open build/lane/k5/cones.tcl w]
puts $out "# written by flow/lane/eco_k5_cones.tcl from build/lane/k5/synth.v"
puts $out "set cone_registers {"
foreach inst $registers {
  puts $out "  [list [list [$inst getName] [[$inst getMaster] getName] \
    [[source_net [[$inst findITerm D] getNet]] getName] [[[$inst findITerm QN] getNet] getName]]]"
}
puts $out "}"
puts $out "set cone_cells {"
dict for {name cell} $cells {
  puts $out "  [list [list $name {*}$cell]]"
}
puts $out "}"
puts $out "set cone_boundary {"
dict for {name kind} $boundary {
  if {[lindex $kind 0] ne "cone"} {
    puts $out "  [list [list $name {*}$kind]]"
  }
}
puts $out "}"
close $out

set inputs 0
dict for {name kind} $boundary {
  if {[lindex $kind 0] ne "cone"} {
    incr inputs
  }
}
puts "eco cones: [llength $registers] registers, [dict size $cells] cells, $inputs boundary nets"
