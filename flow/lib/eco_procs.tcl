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

# Add a gate that drives a new net named after its signal
# The instance takes the signal's name with _gate, since Verilog keeps cells
# and nets in one name space.
proc eco_gate {master signal inputs} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "ECO: no cell $master"
  }
  set inst [odb::dbInst_create $block $cell ${signal}_gate]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm Y] connect [odb::dbNet_create $block $signal]
  lappend ::eco_added $inst
  return $inst
}

# Return the net on an output pin
proc eco_out {inst} {
  return [[$inst findITerm Y] getNet]
}

# Place a new cell at the mean position of the drivers of its inputs and the loads of its output
# Cells that are not placed yet, new gates among them, are left out.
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
      if {$neighbour eq $inst || ![$neighbour isPlaced] || [$other isOutputSignal] == [$iterm isOutputSignal]} {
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
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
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
