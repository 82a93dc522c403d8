# Every object query of the SDC is watched while it is read. A query that
# matches nothing is only a warning in the timer, and the flow must stop on it.
set empty_queries {}
set watched_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

foreach query $watched_queries {
  rename ::$query ::watched_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::watched_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::empty_queries "QUERY $args"
    }
    return $found
  }]
}

read_sdc $sdc_file

foreach query $watched_queries {
  rename ::$query {}
  rename ::watched_$query ::$query
}

if {[llength $empty_queries]} {
  error "$sdc_file: queries that match nothing: [join $empty_queries {; }]"
}
