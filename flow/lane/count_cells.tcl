source flow/common/platform.tcl
source flow/common/lef.tcl
read_verilog $env(NETLIST)
link_design stc_lane

# CELL COUNT
# Instances include the macros and tie cells. The SLVT share is taken over
# standard cells, as the Vt limit counts them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set flops 0
set slvt 0
set standard 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} continue
  incr standard
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {[$master isSequential] && ![string match ICG* [$master getName]]} {
    incr flops
  }
}
puts [format "pairs_count %d %d %.1f %.1f" $cells $flops $area [expr {100.0 * $slvt / $standard}]]
