# Floorplan helpers

# Snap a coordinate down onto a grid that starts at the origin
proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# Snap a coordinate up onto a grid that starts at the origin
proc snap_up {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

# Grid for SRAM y positions
# The SRAM pins are 24 nm squares on M4 at the track pitch of 48 nm. A macro
# whose y is not a multiple of 48 nm puts every pin half a track off, and the
# detailed router then finds no path to some of them (DRT-0255). 2.16 um is a
# multiple of both the track pitch and the 0.27 um row height.
set ::sram_y_step 2.16

# Spread the ports whose bus names match the patterns, in pattern order and
# then by bit index, evenly along one die edge between two fractions of its
# length. A pattern such as din_data[0:127] takes a range of bits. A pattern
# that matches no port keeps its slot free, so reserved positions stay where
# the plan put them.
proc place_edge_pins {patterns edge from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_width [ord::dbu_to_microns [$die xMax]]
  set die_height [ord::dbu_to_microns [$die yMax]]

  set names {}
  foreach pattern $patterns {
    set low 0
    set high -1
    regexp {^(.*)\[([0-9]+):([0-9]+)\]$} $pattern -> pattern low high
    set matched {}
    foreach bterm [$block getBTerms] {
      set bit -1
      set bus [$bterm getName]
      regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> bus bit
      if {![string match $pattern $bus]} {
        continue
      }
      if {$high >= 0 && ($bit < $low || $bit > $high)} {
        continue
      }
      lappend matched [$bterm getName]
    }
    if {[llength $matched] == 0} {
      puts "Pins: $pattern matches no port, slot left free"
      lappend names ""
    } else {
      lappend names {*}[lsort -dictionary $matched]
    }
  }

  # Draw each pin along its layer's direction
  # A pin drawn across its track leaves the router no access point (DRT-0074).
  if {$edge eq "north" || $edge eq "south"} {
    set layer M5
    set length $die_width
    set size {0.024 0.4}
  } else {
    set layer M4
    set length $die_height
    set size {0.4 0.024}
  }
  set pitch 0.048
  set offset 0.012
  set step [expr {($to - $from) * $length / [llength $names]}]
  set start [expr {$from * $length + $step / 2.0}]

  set index 0
  foreach name $names {
    set along [expr {$start + $index * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    incr index
    if {$name eq ""} {
      continue
    }
    switch $edge {
      north { set location [list $along $die_height] }
      south { set location [list $along 0] }
      east  { set location [list $die_width $along] }
      west  { set location [list 0 $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
  }
  puts "Pins: [llength $names] slots on the $edge edge, layer $layer, [format %.3f $step] um apart"
}
