source flow/common/platform.tcl
set database [expr {[info exists env(LANE_CHECK_DB)] ? $env(LANE_CHECK_DB) : "build/lane/scan_stitch.odb"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc rule {name passed figure} {
  puts [format "%-24s %-4s %s" $name [expr {$passed ? "pass" : "FAIL"}] $figure]
  if {!$passed} {
    incr ::failures
  }
}

# CONSTRAINTS
# Reading stops on a query that matches nothing.
set sdc_file [expr {[info exists env(LANE_CHECK_SDC)] ? $env(LANE_CHECK_SDC) : "constraints/stc_lane_func.sdc"}]
if {[catch {source flow/common/constraints.tcl} message]} {
  rule constraints 0 $message
} else {
  rule constraints 1 "every query matches"
}
source $platform/setRC.tcl
estimate_parasitics -placement

# ENDPOINTS
with_output_to_variable setup_report {check_setup -verbose -unconstrained_endpoints}
set setup_lines [regexp -all -inline -line {^.*\S.*$} $setup_report]
rule unconstrained_endpoints [expr {![llength $setup_lines]}] "[llength $setup_lines] findings [lrange $setup_lines 0 2]"

# MACROS
set core [$block getCoreArea]
set macros {}
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name leaves the core"
  }
  foreach other $macros {
    lassign $other x0 y0 x1 y1 other_name
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend illegal "$name overlaps $other_name"
    }
  }
  lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name]
}
rule macros [expr {[llength $macros] == 13 && ![llength $illegal]}] \
  "[llength $macros] macros [join [lrange $illegal 0 4] {, }]"

# SUPPLIES
set loose {}
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$pin getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend loose "[$inst getName]/[[$pin getMTerm] getName]"
    }
  }
}
rule supply_pins [expr {![llength $loose]}] "[llength $loose] supply pins off VDD and VSS [lrange $loose 0 4]"
# Cells are not on rows yet after global placement, so the grid is checked
# for its own shapes and the macro pins only.
foreach net_name {VDD VSS} {
  set grid_ok [expr {![catch {check_power_grid -net $net_name -floorplanning} message]}]
  rule "grid_$net_name" $grid_ok [expr {$grid_ok ? "connected" : $message}]
}

if {$failures} {
  error "$failures rules failed on $database"
}
