# ECO edit procedures

# Find a net or an instance by its hierarchical name
proc eco_net {name} {
  set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    error "ECO: no net $name"
  }
  return $net
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

# Add a gate that drives a new net named after its signal, or the net given
# The instance takes the signal's name with _gate, since Verilog keeps cells
# and nets in one name space.
proc eco_gate {master signal inputs {output ""}} {
  # Take a placed spare in spare mode, and add a cell only where none fits
  if {[info exists ::eco_spares]} {
    set spare [eco_spare_gate $master $signal $inputs $output]
    if {$spare ne ""} {
      return $spare
    }
  }
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "ECO: no cell $master"
  }
  set inst [odb::dbInst_create $block $cell ${signal}_gate]
  foreach {pin net} $inputs {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "ECO: $master has no pin $pin"
    }
    $iterm connect $net
  }
  if {$output eq ""} {
    set output [odb::dbNet_create $block $signal]
  }
  [$inst findITerm Y] connect $output
  lappend ::eco_added $inst
  return $inst
}

# Return the net on an output pin
proc eco_out {inst} {
  return [[$inst findITerm Y] getNet]
}

# Place a new cell at the mean position of the drivers of its inputs and the loads of its output
# Cells that are not placed yet, new gates among them, and macros are left out.
proc eco_place {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![$neighbour isPlaced] || [[$neighbour getMaster] isBlock]
          || [$other isOutputSignal] == [$iterm isOutputSignal]} {
        continue
      }
      lassign [$neighbour getLocation] other_x other_y
      incr x $other_x
      incr y $other_y
      incr count
    }
  }
  if {$count == 0} {
    error "ECO: nothing placed around [$inst getName]"
  }
  eco_locate $inst [expr {$x / $count}] [expr {$y / $count}]
}

# Set a new cell's location, inside the core
proc eco_locate {inst x y} {
  # Leave a taken spare where it stands
  if {[info exists ::eco_spares] && [string match spare_* [$inst getName]]} {
    return
  }
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Report the cells that the edit added
proc eco_report {label} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst $::eco_added {
    lassign [$inst getLocation] x y
    puts [format "%s: added %-34s %-20s at (%.2f, %.2f)" $label [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
  }
  puts "$label: [llength $::eco_added] cells added, none moved"
}

# Return the net on a pin of a named instance
proc eco_pin_net {name pin} {
  set net [[[eco_inst $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: $name/$pin is not connected"
  }
  return $net
}

# Move one pin of a named instance from the net that it is on to another
# The pin must be on the expected net, so that an edit never lands on a
# netlist that differs from the one it was written for.
proc eco_rewire {name pin expected net} {
  set iterm [[eco_inst $name] findITerm $pin]
  if {[$iterm getNet] ne $expected} {
    error "ECO: $name/$pin is on [[$iterm getNet] getName], not [$expected getName]"
  }
  $iterm disconnect
  $iterm connect $net
  puts "ECO: $name/$pin moved from [$expected getName] to [$net getName]"
}

# Find the signal behind a port, past the port buffer that the flow added
proc eco_port_signal {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "ECO: no port $name"
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT" && [llength [$net getITerms]] == 1} {
      return [[$inst findITerm Y] getNet]
    }
    if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
      return [[$inst findITerm A] getNet]
    }
  }
  return $net
}

# Return the net of a buffer tree, from its root, whose driver is nearest to a point
# Repair and hold buffering split a high-fanout input such as core_reset, and
# every net of the tree carries the same value.
proc eco_nearest_in_tree {root x y} {
  set best $root
  set best_distance -1
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [[$driver getInst] getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $best
}

# Tell whether a clock net comes from a port through buffers alone
proc eco_free_clock {net port} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|CKBUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Tell whether an instance is a scan flop of the logic, not a spare
proc eco_scan_flop {inst} {
  return [expr {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}]
}

# Find the nearest scan flop on a free-running clock leaf that is not a chain end
# Its scan output feeds exactly one scan input, after which a new flop can join.
# Flops in the exclude list, such as registers whose outputs must keep their
# load, are passed over.
proc eco_scan_neighbour {x y port {exclude {}}} {
  set best NULL
  set best_distance -1
  set free_leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![eco_scan_flop $inst] || [lsearch $::eco_added $inst] >= 0
        || [lsearch $exclude $inst] >= 0} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best_distance >= 0 && $distance >= $best_distance} {
      continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    if {![dict exists $free_leaves $leaf]} {
      dict set free_leaves $leaf [eco_free_clock $leaf $port]
    }
    if {![dict get $free_leaves $leaf]} {
      continue
    }
    set scan_loads 0
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [eco_scan_flop [$iterm getInst]]} {
        incr scan_loads
      }
    }
    if {$scan_loads != 1} {
      continue
    }
    set best $inst
    set best_distance $distance
  }
  if {$best eq "NULL"} {
    error "ECO: no scan flop on a free $port leaf"
  }
  return $best
}

# Add a scan flop on a neighbour's clock leaf and scan enable, and link it into the chain after it
# The chain runs from QN to SI, so it inverts at every flop as the stitched chains do.
proc eco_flop {master name data neighbour} {
  if {[info exists ::eco_spares]} {
    set spare [eco_spare_flop $master $name $data $neighbour]
    if {$spare ne ""} {
      return $spare
    }
  }
  set block [ord::get_db_block]
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster $master] [string map {[ \\[ ] \\]} $name]]
  foreach pin {CLK SE} {
    [$flop findITerm $pin] connect [[$neighbour findITerm $pin] getNet]
  }
  [$flop findITerm D] connect $data
  regsub {\$.*} $name "" signal
  set output [odb::dbNet_create $block "[string map {[ _ ] {}} $signal]_qn"]
  [$flop findITerm QN] connect $output

  set link [[$neighbour findITerm QN] getNet]
  foreach iterm [$link getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [eco_scan_flop [$iterm getInst]]} {
      $iterm disconnect
      $iterm connect $output
      break
    }
  }
  [$flop findITerm SI] connect $link
  lappend ::eco_added $flop
  return $flop
}
