# Clock edges at register clock pins

# OpenSTA reports a missing arrival as INF or -INF
proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

# List the clock pins that miss the rising or the falling clock edge
# A clock gate whose arcs are disabled by case analysis can pass one edge
# only, and check_setup then still counts the register as clocked.
proc clock_edge_misses {pins} {
  set misses {}
  foreach pin $pins {
    if {![llength [get_property $pin clocks]]} {
      continue
    }
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {![finite $rise] || ![finite $fall]} {
      lappend misses [get_full_name $pin]
    }
  }
  return $misses
}
