set script_dir [file dirname [file normalize [info script]]]
source $script_dir/settings.tcl
source $script_dir/kit.tcl
set out $::env(CLUSTER_BUILD)

read_lef $::env(LANE_LEF)
read_db $out/global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]

# CHAIN PORTS
# The lane chains take the first scan bits, lane by lane, and the top's own
# chains the bits after them.
set lane_chains 0
while {[[$block findInst u_lane_0] findITerm "scan_in\[$lane_chains\]"] ne "NULL"} {
  incr lane_chains
}
set ports 0
while {[$block findBTerm "scan_in\[$ports\]"] ne "NULL"} {
  incr ports
}
set first [expr {8 * $lane_chains}]
set chains [expr {$ports - $first}]
if {$chains < 1} {
  error "no scan ports are left for the top's own chains"
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
puts "scan stitch: $flop_count top flops on $chains chains"

# ORDER BY LOCATION
# The spine is split into one horizontal band a chain, with counts that differ
# by one at most. A chain runs east along the lower half of its band and back
# west along the upper half, so both of its ends are at the west edge.
proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

set by_y [lsort -integer -index 2 $flops]
set start 0
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set count [expr {$flop_count / $chains + ($chain < $flop_count % $chains)}]
  set band [lrange $by_y $start [expr {$start + $count - 1}]]
  incr start $count
  set half [expr {$count / 2}]
  set order [concat \
    [lsort -integer -index 1 -increasing [lrange $band 0 [expr {$half - 1}]]] \
    [lsort -integer -index 1 -decreasing [lrange $band $half end]]]

  set input_port [$block findBTerm "scan_in\[[expr {$first + $chain}]\]"]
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

  # The RTL ties the scan output low through a tie cell and buffers. Those
  # cells go once nothing else uses them, and the port takes the last flop.
  set output_port [$block findBTerm "scan_out\[[expr {$first + $chain}]\]"]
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
global_connect

write_db $out/scan_stitch.odb
write_def $out/scan_stitch.def
