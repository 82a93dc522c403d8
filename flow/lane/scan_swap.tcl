source flow/common/platform.tcl
read_db build/lane/pdn.odb

# FLOP SWAP
# Each DFFHQNxN becomes SDFHxN of the same Vt. Both store D and drive it on QN
# in the kit's Liberty, so the function is unchanged while SE is low. The pin
# lists differ, so the flop is built anew under its own name.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net in the lane netlist"
}

set swapped 0
set others {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
      error "no scan twin for $master_name"
    }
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
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] &&
             ![string match ICG* $master_name] && ![string match SDFH* $master_name]} {
    lappend others "[$inst getName] ($master_name)"
  }
}

global_connect
puts "scan swap: $swapped flops now SDFH"
if {[llength $others]} {
  error "flops without a scan twin remain: [lrange $others 0 9]"
}

write_db build/lane/scan_swap.odb
write_def build/lane/scan_swap.def
