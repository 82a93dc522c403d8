set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set out $::env(CLOCK_OUT)
file mkdir $out

set input_files [dict create db $::env(CLOCK_DB) spef $::env(CLOCK_SPEF) sdc $::env(CLOCK_SDC)]
if {$level eq "cluster"} {
  dict set input_files lane_view $::env(CLOCK_LANE_VIEW)
}
dict for {name file} $input_files {
  if {![file readable $file]} {
    error "clock_tree $level $corner: $name $file cannot be read"
  }
}

# LIBRARIES OF THE CORNER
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
if {$level eq "cluster"} {
  read_liberty [dict get $input_files lane_view]
}

# ROUTED DESIGN
read_db [dict get $input_files db]
set ::clock_tree_built 1
read_spef [dict get $input_files spef]
set sdc_file [dict get $input_files sdc]
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]
source checks/parasitics.tcl
set missing [unannotated_drivers]
if {[llength $missing]} {
  error "clock_tree $level $corner: no parasitics at [lrange $missing 0 9]"
}

# The figures go to a part file that is renamed once the session ends well.
set figures [open $out/${level}_${corner}.part w]
proc figure {name value} {
  puts $::figures "$name $value"
  puts "clock_tree $::level $::corner: $name $value"
}

# The latency of a rising edge at a clock pin, midway between early and late,
# which is the arrival that the port budgets count from.
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock_tree $::level $::corner: no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# REGISTER LATENCY
# Macros, hardened lanes and clock gates are no registers of the tree.
set block [ord::get_db_block]
set latencies {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} continue
  set cell_outputs [get_pins -of_objects $cell -filter "direction == output"]
  if {1 in [lmap output $cell_outputs {sta::is_clock $output}]} continue
  lappend latencies [clock_arrival $pin]
}
if {![llength $latencies]} {
  error "clock_tree $level $corner: no register clock pins"
}
set latencies [lsort -real $latencies]
set earliest [lindex $latencies 0]
set latest [lindex $latencies end]
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
figure registers [llength $latencies]
figure latency_min [format %.1f $earliest]
figure latency_max [format %.1f $latest]
figure latency_mean [format %.1f $mean]
figure skew [format %.1f [expr {$latest - $earliest}]]

# LANE INSERTION
# The view gives the lane tree as min and max clock tree path arcs, tabled by
# the slew at the clk pin. The midpoint of the two, at the pin's late slew,
# stands for the lane's register arrival.
proc view_table {text type} {
  set clock_pin [string range $text [string first {pin("clk")} $text] end]
  set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}]
  if {![regexp $pattern $clock_pin -> template values]} {
    error "clock_tree: no $type arc in the lane view"
  }
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]+)"\)}]
  if {![regexp $pattern $text -> index]} {
    error "clock_tree: no index for template $template in the lane view"
  }
  list [split $index ,] [split $values ,]
}
proc table_value {table slew} {
  lassign $table index values
  if {[llength $index] != [llength $values] || [llength $index] < 2} {
    error "clock_tree: lane view table of [llength $index] slews and [llength $values] values"
  }
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $slew > [lindex $index $i+1]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index $i+1]
  set y0 [lindex $values $i]
  set y1 [lindex $values $i+1]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

if {$level eq "cluster"} {
  set channel [open [dict get $input_files lane_view]]
  set view [read $channel]
  close $channel
  set early_table [view_table $view min_clock_tree_path]
  set late_table [view_table $view max_clock_tree_path]
  set lanes [lsort [lmap cell [get_cells -filter "ref_name == stc_lane" *] {get_full_name $cell}]]
  if {![llength $lanes]} {
    error "clock_tree $level $corner: no stc_lane instance"
  }
  figure lanes [llength $lanes]
  foreach lane $lanes {
    set pin [get_pins $lane/clk]
    set arrival [clock_arrival $pin]
    set slew [get_property $pin slew_max_rise]
    set inside [expr {([table_value $early_table $slew] + [table_value $late_table $slew]) / 2.0}]
    figure ${lane}_pin [format %.1f $arrival]
    figure ${lane}_insertion [format %.1f $inside]
    figure ${lane}_offset [format %+.1f [expr {$arrival + $inside - $mean}]]
  }
}

# UTILIZATION
# Standard cells, taps included and fillers left out, over the core less the
# macros or lanes that stand in it.
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$width > 0 && $height > 0} {
      set macro_area [expr {$macro_area + double($width) * $height}]
    }
  } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set free_area [expr {double([$core dx]) * [$core dy] - $macro_area}]
figure cell_area [format %.0f [expr {$cell_area / $micron / $micron}]]
figure free_area [format %.0f [expr {$free_area / $micron / $micron}]]
figure utilization [format %.1f [expr {100.0 * $cell_area / $free_area}]]

# The top's channels, margins and keep-out have no rows, so the cells are
# also counted against the rows alone.
set row_area 0.0
foreach row [$block getRows] {
  set site [$row getSite]
  set row_area [expr {$row_area + double([$row getSiteCount]) * [$site getWidth] * [$site getHeight]}]
}
figure row_area [format %.0f [expr {$row_area / $micron / $micron}]]
figure row_utilization [format %.1f [expr {100.0 * $cell_area / $row_area}]]
close $figures
file rename -force $out/${level}_${corner}.part $out/${level}_${corner}.txt
