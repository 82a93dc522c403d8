set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set out $::env(FLAT_OUT)
file mkdir $out

# A missing input stops the session here, so no partial design is judged.
set input_files [dict create \
  sdc $::env(FLAT_SDC) \
  top_netlist $::env(FLAT_TOP_NETLIST) lane_netlist $::env(FLAT_LANE_NETLIST) \
  top_spef $::env(FLAT_TOP_SPEF) lane_spef $::env(FLAT_LANE_SPEF)]
dict for {name file} $input_files {
  if {![file readable $file]} {
    error "flat_timing $mode $corner: $name $file cannot be read"
  }
}

# LIBRARIES OF THE CORNER
# No LEF is read, so the design links from Liberty alone. The macros have a
# typical view only, which serves both corners.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# NETLISTS
# The lane netlist defines stc_lane, so every lane instance is linked as its
# routed cells and no lane view is used.
read_verilog [dict get $input_files top_netlist]
read_verilog [dict get $input_files lane_netlist]
if {![link_design -hier stc_cluster]} {
  error "flat_timing $mode $corner: stc_cluster did not link"
}
set lanes [lsort [lmap cell [get_cells -filter "ref_name == stc_lane" *] {get_full_name $cell}]]
if {![llength $lanes]} {
  error "flat_timing $mode $corner: no stc_lane instance in the top netlist"
}

# A lane that the lane netlist does not define is linked as an empty box, and
# its paths would then pass untimed.
foreach lane $lanes {
  if {![llength [get_cells -quiet $lane/*]]} {
    error "flat_timing $mode $corner: $lane has no cells, so stc_lane was not read"
  }
}

# PARASITICS
read_spef [dict get $input_files top_spef]
foreach lane $lanes {
  read_spef -path $lane [dict get $input_files lane_spef]
}

# CONSTRAINTS
# The port budgets count from the mean clock arrival over every register that
# the session sees, so here the lane registers take part in that mean.
set ::clock_tree_built 1
set sdc_file [dict get $input_files sdc]
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]

# MACRO DERATE
# The cluster SDC derates cells and nets by 5% and names no macro, since the
# top's own flow loads no macro view. Each lane's macros get the 10% of their
# typical-only views here, as in the lane SDC (specification, Clocks and modes).
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# ANNOTATION
source checks/parasitics.tcl
set missing [unannotated_drivers]
puts "flat_timing $mode $corner: [llength $lanes] lanes, [llength $missing] loaded drivers without parasitics"
if {[llength $missing]} {
  error "flat_timing $mode $corner: no parasitics at [lrange $missing 0 9]"
}

# DERATE AS TIMED
# Each macro's clock-to-output delay as timed, over its library delay, must be
# 0.90 early and 1.10 late. A macro timed at any other derate stops the check.
set macros [get_cells -hierarchical -filter "ref_name =~ fake*" *]
set expected [expr {[llength $lanes] * 13}]
if {[llength $macros] != $expected} {
  error "flat_timing $mode $corner: [llength $macros] macro instances, not $expected"
}
set off {}
foreach macro $macros {
  set arc {}
  foreach edge [get_timing_edges -of_objects $macro] {
    set from [get_property $edge from_pin]
    if {[get_property $from is_register_clock] && [get_property [get_property $edge to_pin] direction] eq "output"} {
      set arc $edge
      break
    }
  }
  if {$arc eq ""} {
    error "flat_timing $mode $corner: [get_full_name $macro] has no clock-to-output arc"
  }
  set from [get_property $arc from_pin]
  set to [get_property $arc to_pin]
  set late [expr {([get_property $to arrival_max_rise] - [get_property $from arrival_max_rise]) \
    / [get_property $arc delay_max_rise]}]
  set early [expr {([get_property $to arrival_min_rise] - [get_property $from arrival_min_rise]) \
    / [get_property $arc delay_min_rise]}]
  if {abs($late - 1.10) > 0.001 || abs($early - 0.90) > 0.001} {
    lappend off [format "%s %.3f/%.3f" [get_full_name $macro] $early $late]
  }
}
puts "flat_timing $mode $corner: [llength $macros] macros, [llength $off] not derated 0.90/1.10"
if {[llength $off]} {
  error "flat_timing $mode $corner: macros timed at other derates (early/late): [lrange $off 0 4]"
}

# REPORTS
set report $out/${mode}_${corner}.rpt
set checks [dict get {slow {max min} fast {min}} $corner]
close [open $report w]
foreach check $checks {
  report_checks -path_delay $check -group_path_count 10 -endpoint_path_count 1 -fields {slew cap} -digits 1 >> $report
  report_tns -$check -digits 1 >> $report
}
report_clock_latency -digits 1 >> $report

# FIGURES
# A slack beyond a second means that no path of that kind was timed.
set failed 0
set figures [open $out/${mode}_${corner}.txt w]
foreach check $checks {
  set name [dict get {max setup min hold} $check]
  set slack [worst_slack -$check]
  set tns [total_negative_slack -$check]
  puts $figures [format "%s %s %s %.1f %.1f" $mode $corner $name $slack $tns]
  puts [format "flat_timing %s %s: %s %.2f ps (TNS %.2f ps)" $mode $corner $name $slack $tns]
  if {$slack < 0 || $slack > 1e12} {
    set failed 1
  }
}
close $figures

if {$failed} {
  puts "flat_timing $mode $corner: FAIL"
  exit 1
}
puts "flat_timing $mode $corner: PASS"
