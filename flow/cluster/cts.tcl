set script_dir [file dirname [file normalize [info script]]]
source $script_dir/settings.tcl
source $script_dir/corners.tcl
set out $::env(CLUSTER_BUILD)
set reports $out/reports
file mkdir $reports

read_lef $::env(LANE_LEF)
read_db $out/place.odb
set_dont_use $dont_use_cells
set sdc_file $::env(CLUSTER_SDC)
source $script_dir/../common/constraints.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# LANE INSERTION DELAY
# The lane view gives the lane's own tree as min and max clock tree path arcs,
# tabled by the slew at its clk pin. As in the port budgets, the midpoint of the
# two stands for the lane's register arrival. The tree builder reads the arcs
# itself.
set view_texts {}
proc view_insertion {lib_file type slew} {
  if {![dict exists $::view_texts $lib_file]} {
    set channel [open $lib_file]
    dict set ::view_texts $lib_file [read $channel]
    close $channel
  }
  set text [dict get $::view_texts $lib_file]
  set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\((\w+)\) \{\s*values\("([-0-9.,]+)"\)}]
  if {![regexp $pattern $text -> template values]} {
    error "$lib_file: no $type arc on the clock pin"
  }
  set values [split $values ,]
  if {$template eq "scalar"} {
    return [lindex $values 0]
  }
  set start [string first "lu_table_template($template)" $text]
  if {$start < 0 || ![regexp -start $start {index_1\("([-0-9.,]+)"\)} $text -> index]} {
    error "$lib_file: no index for template $template"
  }
  set index [split $index ,]
  for {set i 1} {$i < [llength $index]} {incr i} {
    set low [lindex $index [expr {$i - 1}]]
    set high [lindex $index $i]
    if {$slew <= $high || $i == [llength $index] - 1} {
      set fraction [expr {($slew - $low) / ($high - $low)}]
      set before [lindex $values [expr {$i - 1}]]
      return [expr {$before + $fraction * ([lindex $values $i] - $before)}]
    }
  }
}
set lane_views [dict create slow $::env(LANE_LIB) fast [string map {_slow.lib _fast.lib} $::env(LANE_LIB)]]
proc lane_insertion {corner slew} {
  set view [dict get $::lane_views $corner]
  expr {([view_insertion $view min_clock_tree_path $slew] + [view_insertion $view max_clock_tree_path $slew]) / 2.0}
}
puts [format "clock tree: lane view insertion delay at 20 ps %.1f ps (slow), %.1f ps (fast)" \
  [lane_insertion slow 20.0] [lane_insertion fast 20.0]]

# TREE
# The spine runs 550 um from the clk pin at the west edge, so the root buffer
# is strong and the leaves are kept small, as in the lane.
set buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# Extraction added about 6 ps to the 25 ps that the builder was held to, past
# the 27 ps register skew target, so the top's bound is 20 ps.
set clock_skew_limit 20
set clock_sink_slew 60
set clock_tree_options [list -buf_list $buffers -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_size 24 -sink_clustering_max_diameter 20]
set extraction_rules $platform_dir/rcx_patterns.rules
source tools/clock_tree.tcl

set before [llength [[ord::get_db_block] getInsts]]
clock_tree_synthesis {*}$clock_tree_options
puts "clock tree: [expr {[llength [[ord::get_db_block] getInsts]] - $before}] cells added"
report_cts -out_file $reports/cts_tree.rpt

proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc pin_slew {pin corner} {
  with_output_to_variable text [list report_slews -scenes $corner -digits 3 $pin]
  if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> low high]} {
    error "no rising slew at [get_full_name $pin]"
  }
  return $high
}

# Registers as the clock tree targets count them, without macros, lanes and
# clock gates
proc register_mean {corner} {
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} continue
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {1 in [lmap output $outputs {sta::is_clock $output}]} continue
    set total [expr {$total + [clock_arrival $pin $corner]}]
    incr count
  }
  expr {$total / $count}
}

proc lane_offset {lane corner} {
  set pin [get_pins $lane/clk]
  set inside [lane_insertion $corner [pin_slew $pin $corner]]
  expr {[clock_arrival $pin $corner] + $inside - [dict get $::register_means $corner]}
}

# LANE CLOCK TRUNK
# A lane pin needs its clock some 370 ps ahead of the top registers, because
# the lane's own tree takes that long. The builder therefore taps the lanes off
# its first levels, through wires of up to 120 um and lightly loaded LVT
# buffers. Wire delay stays the same from SS to FF and such a buffer keeps
# 0.575 of its SS delay at FF, where the registers' paths keep about 0.55, so
# lanes that met the register mean at SS arrived up to 21 ps late at FF. The
# lane pins are therefore fed by a trunk of their own from the point where the
# builder's tree first branches. The trunk is a chain of RVT inverters, which
# keep less of their SS delay at FF than LVT cells, at most lane_trunk_step
# apart along the spine north of the keep-out, with a driver at each lane
# column for its north and south lane pin. The far lanes set how much the registers' tree is delayed
# behind that point, and the nearer columns make up their delay with RVT pads
# at the column. Each column is aimed at the SS offset that puts its SS and FF
# offsets equally far from the register mean.
set lane_trunk_step 46.0                          ;# um
set lane_trunk_inverter INVx8_ASAP7_75t_R
set lane_pad_cell BUFx12f_ASAP7_75t_R
set lane_pad_delay 20.0                           ;# ps at SS, with one load
# The last pad and the column driver are sized last, in every size and
# threshold flavour, since the flavours also differ in how much of their SS
# delay they keep at FF.
set lane_pad_sizes {}
set lane_inverter_sizes {}
set register_pad_sizes {}
foreach flavour {R L SL} {
  foreach size {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f} {
    lappend lane_pad_sizes ${size}_ASAP7_75t_$flavour
  }
  foreach size {INVx4 INVx6 INVx8 INVx11 INVx13} {
    lappend lane_inverter_sizes ${size}_ASAP7_75t_$flavour
  }
  foreach size {BUFx8 BUFx12f BUFx16f} {
    lappend register_pad_sizes ${size}_ASAP7_75t_$flavour
  }
}
set register_pad_delay 19.0                       ;# ps at SS, a BUFx12f with one load
# Routed and extracted, the lane pins came out later than the tree stage had
# estimated, by 0 to 7 ps at SS on the three nearer columns and by 5 to 13 ps
# on the far east column over seven builds, and at FF by about 0.65 of that.
# Each column is aimed early by the amount below.
set lane_trunk_route_delay {2.0 2.0 2.0 7.0}      ;# ps at SS, west to east
set lane_trunk_route_fast 0.65
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_cells {}

proc trunk_cell {master name x y input} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  lappend ::trunk_cells $inst
  return $net
}

# Inverters spaced evenly along the path, upright first, the last one at its
# end. The trunk's polarity flips with each.
proc trunk_chain {name input from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set rise [expr {abs($y1 - $y0)}]
  set length [expr {$rise + abs($x1 - $x0)}]
  set count [expr {max(1, int(ceil($length / $::lane_trunk_step)))}]
  set net $input
  for {set i 1} {$i <= $count} {incr i} {
    set along [expr {$length * $i / $count}]
    if {$along <= $rise} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $rise)}]
      set y $y1
    }
    set net [trunk_cell $::lane_trunk_inverter ${name}_$i $x $y $net]
    set ::trunk_inverted [expr {!$::trunk_inverted}]
  }
  return $net
}

# A chain of pad buffers in place, between a net and the given loads
proc insert_pads {name net loads count x y master} {
  foreach pin $loads {
    $pin disconnect
  }
  set pads {}
  for {set i 1} {$i <= $count} {incr i} {
    set net [trunk_cell $master ${name}_$i $x $y $net]
    lappend pads [lindex $::trunk_cells end]
  }
  foreach pin $loads {
    $pin connect $net
  }
  return $pads
}

# The builder's buffers that fed only lane pins go with them.
proc remove_unloaded {net_name} {
  set net [$::block findNet $net_name]
  while {$net ne "NULL"} {
    set driver ""
    set loads 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "" || [llength [$net getBTerms]]} return
    set inst [$driver getInst]
    if {![string match clkbuf* [$inst getName]]} return
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

proc pin_center {pin} {
  set box [$pin getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Mean offset of a column's north and south lane at each corner
proc column_offsets {column} {
  set result {}
  foreach corner {slow fast} {
    set offsets [lmap pin [dict get $::columns $column] {lane_offset [[$pin getInst] getName] $corner}]
    lappend result [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
  }
  return $result
}

# The worse of a column's SS and FF offsets, as routing will leave them
proc column_worst {column} {
  lassign [column_offsets $column] slow fast
  set allowance [lindex $::lane_trunk_route_delay [lsearch $::column_xs $column]]
  expr {max(abs($slow + $allowance), abs($fast + $::lane_trunk_route_fast * $allowance))}
}

# How late a column is against the SS offset that puts its SS and FF offsets
# equally far from the mean, where FF moves by about 0.55 of SS. The offsets
# are first moved by what routing adds to the column.
proc column_lateness {column} {
  lassign [column_offsets $column] slow fast
  set allowance [lindex $::lane_trunk_route_delay [lsearch $::column_xs $column]]
  set slow [expr {$slow + $allowance}]
  set fast [expr {$fast + $::lane_trunk_route_fast * $allowance}]
  expr {$slow + ($fast - 0.55 * $slow) / 1.55}
}

proc settle {} {
  detailed_placement
  estimate_parasitics -placement
  set ::register_means [dict create slow [register_mean slow] fast [register_mean fast]]
}

set ::clock_tree_built 1
source $script_dir/../common/constraints.tcl
set_propagated_clock [all_clocks]

# The trunk starts where the builder's tree first branches. Every register
# and lane shares the path up to there, so its delay and derates cancel
# between them.
set root_buffer ""
foreach pin [[[$block findBTerm clk] getNet] getITerms] {
  if {[$pin isInputSignal]} {
    set root_buffer [$pin getInst]
  }
}
if {$root_buffer eq ""} {
  error "lane clock trunk: no root buffer on the clk port"
}
set tap_buffer $root_buffer
while 1 {
  set loads {}
  foreach pin [[[$tap_buffer findITerm Y] getNet] getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads $pin
    }
  }
  if {[llength $loads] != 1 || ![string match clkbuf* [[[lindex $loads 0] getInst] getName]]} break
  set tap_buffer [[lindex $loads 0] getInst]
}
set root_net [[$tap_buffer findITerm Y] getNet]
lassign [pin_center [$tap_buffer findITerm Y]] root_x root_y
puts [format "lane clock trunk: from %s at (%.1f, %.1f)" [$tap_buffer getName] $root_x $root_y]

# Lane pins off the builder's tree
set lane_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_cell} {
    lappend lane_pins [$inst findITerm clk]
  }
}
set leaf_nets {}
foreach pin $lane_pins {
  lappend leaf_nets [[$pin getNet] getName]
  $pin disconnect
}
foreach net [lsort -unique $leaf_nets] {
  remove_unloaded $net
}

set register_loads {}
foreach pin [$root_net getITerms] {
  if {[$pin isInputSignal]} {
    lappend register_loads $pin
  }
}

# Columns of lane pins, a north and a south lane in each
set columns {}
set pin_ys {}
foreach pin $lane_pins {
  lassign [pin_center $pin] x y
  dict lappend columns [format %.2f $x] $pin
  lappend pin_ys $y
}
set column_xs [lsort -real [dict keys $columns]]
set spine_y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2.0}]
source $out/bumps.tcl
set trunk_y [expr {([lindex $keepout_box 3] + [tcl::mathfunc::max {*}$pin_ys]) / 2.0}]

set taps {}
foreach side {west east} {
  set trunk_inverted 0
  set net $root_net
  set from [list $root_x $root_y]
  set side_columns {}
  foreach column $column_xs {
    if {($column < $root_x) == ($side eq "west")} {
      lappend side_columns $column
    }
  }
  if {$side eq "west"} {
    set side_columns [lreverse $side_columns]
  }
  foreach column $side_columns {
    set index [lsearch $column_xs $column]
    set net [trunk_chain lane_trunk_$index $net $from [list $column $trunk_y]]
    set from [list $column $trunk_y]
    set driver [expr {$trunk_inverted ? $lane_trunk_inverter : $lane_pad_cell}]
    set driver_net [trunk_cell $driver lane_column_$index $column $spine_y $net]
    dict set taps $column [list $net [[lindex $trunk_cells end] findITerm A]]
    foreach pin [dict get $columns $column] {
      $pin connect $driver_net
    }
  }
}

settle

# Registers' delay, set by the far lanes. The last buffer drives the builder's
# first wire, and is sized with the input of the builder's first buffer
# standing for the register mean, which moves with it.
set far [lindex $column_xs end]
set lateness [column_lateness $far]
set count [expr {max(0, int(floor($lateness / $register_pad_delay)))}]
puts [format "lane clock trunk: %d cells, far lanes %.1f ps late, %d buffers ahead of the register tree" \
  [llength $trunk_cells] $lateness $count]
set register_pads [insert_pads register_delay $root_net $register_loads $count $root_x $root_y \
  BUFx12f_ASAP7_75t_L]
settle
if {[llength $register_pads]} {
  set reference [get_pins [[[lindex $register_loads 0] getInst] getName]/[[[lindex $register_loads 0] getMTerm] getName]]
  set means $register_means
  set reference_before [dict create slow [clock_arrival $reference slow] fast [clock_arrival $reference fast]]
  set best {}
  foreach master $register_pad_sizes {
    [lindex $register_pads end] swapMaster [[ord::get_db] findMaster $master]
    foreach corner {slow fast} {
      dict set register_means $corner [expr {[dict get $means $corner] + [clock_arrival $reference $corner] \
        - [dict get $reference_before $corner]}]
    }
    set worst [column_worst $far]
    if {![llength $best] || $worst < [lindex $best 0]} {
      set best [list $worst $master]
    }
  }
  [lindex $register_pads end] swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  settle
}

# Pads at each column's tap, in two rounds, the first one short of the aim
set column_pads [dict create]
foreach round {1 2} {
  foreach column $column_xs {
    lassign [dict get $taps $column] net driver_input
    set count [expr {max(0, int(($round == 1 ? floor(-[column_lateness $column] / $lane_pad_delay) \
      : round(-[column_lateness $column] / $lane_pad_delay))))}]
    set pads [insert_pads lane_pad_[lsearch $column_xs $column]_$round $net [list $driver_input] \
      $count $column $trunk_y $lane_pad_cell]
    if {[llength $pads]} {
      dict lappend column_pads $column {*}$pads
      dict set taps $column [list $net [[lindex $pads 0] findITerm A]]
    }
  }
  settle
}
# The column driver and the last pad are sized together.
proc aim_column {column} {
  set driver [lindex [lmap pin [[[lindex [dict get $::columns $column] 0] getNet] getITerms] {
    expr {[$pin isOutputSignal] ? [$pin getInst] : [continue]}
  }] 0]
  set driver_sizes $::lane_pad_sizes
  if {[string match INV* [[$driver getMaster] getName]]} {
    set driver_sizes $::lane_inverter_sizes
  }
  set pads {}
  set pad_sizes [list none]
  if {[dict exists $::column_pads $column]} {
    set pads [dict get $::column_pads $column]
    set pad_sizes $::lane_pad_sizes
  }
  set best {}
  foreach driver_size $driver_sizes {
    $driver swapMaster [[ord::get_db] findMaster $driver_size]
    foreach pad_size $pad_sizes {
      if {$pad_size ne "none"} {
        [lindex $pads end] swapMaster [[ord::get_db] findMaster $pad_size]
      }
      set worst [column_worst $column]
      if {![llength $best] || $worst < [lindex $best 0]} {
        set best [list $worst $driver_size $pad_size]
      }
    }
  }
  lassign $best worst driver_size pad_size
  $driver swapMaster [[ord::get_db] findMaster $driver_size]
  if {$pad_size ne "none"} {
    [lindex $pads end] swapMaster [[ord::get_db] findMaster $pad_size]
  }
}

foreach column $column_xs {
  aim_column $column
}
settle
foreach column $column_xs {
  foreach pin [dict get $columns $column] {
    set lane [[$pin getInst] getName]
    puts [format "lane clock trunk: %s %+.1f ps at SS, %+.1f ps at FF" $lane [lane_offset $lane slow] [lane_offset $lane fast]]
  }
}
set_dont_touch [get_cells [lmap inst $trunk_cells {$inst getName}]]
set_dont_touch [get_nets [lmap inst $trunk_cells {[[$inst findITerm Y] getNet] getName}]]

# PORT BUDGETS ON THE BUILT TREE
set ::clock_tree_built 1
source $script_dir/../common/constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TREE REPORT
# Each lane pin is held against the mean arrival at the top registers, the
# reference of the port budgets, with the view's insertion delay added.
set lanes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $lane_cell} {
    lappend lanes [$inst getName]
  }
}
set lanes [lsort $lanes]
set register_means [dict create slow [register_mean slow] fast [register_mean fast]]
set report [open $reports/cts_lanes.rpt w]
foreach corner {slow fast} {
  puts $report [format "%s: mean top register arrival %.1f ps" $corner [dict get $register_means $corner]]
  foreach lane $lanes {
    puts $report [format "%s: %s/clk %.1f ps, with the lane tree %+.1f ps from the mean" \
      $corner $lane [clock_arrival [get_pins $lane/clk] $corner] [lane_offset $lane $corner]]
  }
}
close $report

foreach corner {slow fast} {
  puts "clock tree at $corner:"
  report_clock_latency -corner $corner -digits 1
  report_clock_latency -corner $corner -include_internal_latency -digits 1
  report_clock_skew -setup -corner $corner -digits 1
  report_clock_skew -hold -corner $corner -digits 1
}
puts [read [open $reports/cts_lanes.rpt]]

report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -digits 1 \
  > $reports/cts_hold_before.rpt
report_checks -path_delay min -corner slow -group_path_count 20 -endpoint_path_count 1 -digits 1 \
  >> $reports/cts_hold_before.rpt
puts [format "cluster clock tree, before repair: setup %.1f ps (TNS %.1f), hold %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# REPAIR
# Hold is padded 12 ps past zero at both corners. With 5 ps, extraction left
# a scan input of the result pin registers at 0.0 ps at FF.
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 12
detailed_placement

# The repair's legalization moves trunk cells, so the lane columns are aimed
# again on the repaired placement.
unset_dont_touch [get_cells [lmap inst $trunk_cells {$inst getName}]]
settle
foreach column $column_xs {
  aim_column $column
}
set_dont_touch [get_cells [lmap inst $trunk_cells {$inst getName}]]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach column $column_xs {
  foreach pin [dict get $columns $column] {
    set lane [[$pin getInst] getName]
    puts [format "lane clock trunk, repaired: %s %+.1f ps at SS, %+.1f ps at FF" \
      $lane [lane_offset $lane slow] [lane_offset $lane fast]]
  }
}

write_db $out/cts.odb
write_def $out/cts.def

# TIMING AFTER THE TREE
estimate_parasitics -placement
set report $reports/cts_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report
report_checks -path_delay min -corner slow -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [format "cluster clock tree: setup %.1f ps (TNS %.1f), hold %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
