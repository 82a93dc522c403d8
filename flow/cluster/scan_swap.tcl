set script_dir [file dirname [file normalize [info script]]]
source $script_dir/settings.tcl
source $script_dir/kit.tcl
set out $::env(CLUSTER_BUILD)

read_lef $::env(LANE_LEF)
read_db $out/pdn.odb

# FLOP SWAP
# Every DFFHQNxN of the top becomes the SDFHxN of the same Vt, which stores D
# and drives QN alike while SE is low. The pin lists differ, so each flop is
# made anew under its own name.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net in the top netlist"
}

set swapped 0
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive flavour]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[$master isSequential] && ![$master isBlock] &&
            ![regexp {^(ICG|SDFH)} [$master getName]]} {
    lappend others "[$inst getName] ([$master getName])"
  }
}
global_connect
puts "scan swap: $swapped top flops now SDFH"
if {[llength $others]} {
  error "flops without a scan twin: [lrange $others 0 9]"
}

write_db $out/scan_swap.odb
write_def $out/scan_swap.def
