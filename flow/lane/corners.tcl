# The lane is repaired and timed at SS for setup and at SS and FF for hold, so
# every view of the platform list is read twice. The macros have a typical view
# only, which serves both corners.
define_corners slow fast

rename ::read_liberty ::read_liberty_at_corner
proc ::read_liberty {file} {
  read_liberty_at_corner -corner slow $file
  read_liberty_at_corner -corner fast [string map {_SS_ _FF_} $file]
}
source flow/common/platform.tcl
rename ::read_liberty {}
rename ::read_liberty_at_corner ::read_liberty
