# Setup is repaired at SS and hold at SS and FF in one session, so every view
# that the kit script and the lane give for SS is read again for FF.
define_corners slow fast

rename ::read_liberty ::read_liberty_at_corner
proc ::read_liberty {file} {
  read_liberty_at_corner -corner slow $file
  read_liberty_at_corner -corner fast [string map {_SS_ _FF_ _slow.lib _fast.lib} $file]
}
source [file join [file dirname [file normalize [info script]]] kit.tcl]
read_liberty $::env(LANE_LIB)
rename ::read_liberty {}
rename ::read_liberty_at_corner ::read_liberty
