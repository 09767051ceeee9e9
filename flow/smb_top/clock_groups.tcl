# Top clock groups

# Find the outline of the west partition in microns
# The statistics unit is the partition with the smallest west edge.
proc ::west_partition_box {} {
  set west ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$west eq "" || [$box xMin] < [lindex $west 0]} {
        set west [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lmap value $west {ord::dbu_to_microns $value}]
}

# Find the east edge of the partitions in microns
proc ::partition_east_edge {} {
  set edge 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set edge [expr {max($edge, [[$inst getBBox] xMax])}]
    }
  }
  return [ord::dbu_to_microns $edge]
}

# Split a set of placed registers until each part spans at most 100 um
# Points are {x y name}. A part that spans more is cut at the middle of its
# longer side, and the halves get the suffixes 0 (west or south) and 1.
proc ::split_group {name points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= 100.0} {
    return [list $name $points]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set values [expr {$axis == 0 ? $xs : $ys}]
  set middle [expr {([tcl::mathfunc::max {*}$values] + [tcl::mathfunc::min {*}$values]) / 2.0}]
  set low {}
  set high {}
  foreach point $points {
    if {[lindex $point $axis] < $middle} {
      lappend low $point
    } else {
      lappend high $point
    }
  }
  return [concat [split_group ${name}_0 $low] [split_group ${name}_1 $high]]
}

# Assign placed registers to clock groups by where they stand
# The west column (west of the statistics unit's east edge) has a north
# corridor, a south corridor and the strip along the unit's west edge. East
# of the partitions lies the east strip, and everything between is the
# channel. Returns a dict from instance name to group.
proc ::place_groups {points} {
  lassign [west_partition_box] west_left west_bottom west_right west_top
  set east_edge [partition_east_edge]
  set regions [dict create]
  foreach point $points {
    lassign $point x y
    if {$x < $west_right} {
      if {$y > $west_top} {
        set region north
      } elseif {$y < $west_bottom} {
        set region south
      } else {
        set region strip
      }
    } elseif {$x > $east_edge} {
      set region east
    } else {
      set region channel
    }
    dict lappend regions $region $point
  }
  set groups [dict create]
  dict for {region members} $regions {
    foreach {group part} [split_group $region $members] {
      foreach point $part {
        dict set groups [lindex $point 2] $group
      }
    }
  }
  return $groups
}

# Name the register group of a top instance
# While the clock is built the groups come from the placement. On a built
# tree, the group is read from the tap root above the instance.
proc ::clock_group {inst_name} {
  if {[info exists ::clock_group_of] && [dict exists $::clock_group_of $inst_name]} {
    return [dict get $::clock_group_of $inst_name]
  }
  set inst [[ord::get_db_block] findInst $inst_name]
  set input [$inst findITerm CLK]
  if {$input eq "NULL"} {
    set input [$inst findITerm clk]
  }
  set net [$input getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {[regexp {^clkbuf_(.+)_(free|gate)$} [$driver getName] -> group]} {
      return $group
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return tree
}

# Tell whether a clock net lies behind a clock gate
# The walk follows buffers and inverters back to the gate or the port.
proc ::behind_gate {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return 1
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Find the clock gate ahead of a gated clock net
proc ::gate_of {net} {
  while {1} {
    set driver [[$net getFirstOutput] getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

# List the top's register clock pins on clk by group and by gating
# Returns a dict from {group free} or {group gated} to the pins.
proc ::register_groups {} {
  set groups [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set kind [expr {[behind_gate [$iterm getNet]] ? "gated" : "free"}]
    dict lappend groups [list [clock_group [$inst getName]] $kind] $pin
  }
  return $groups
}

# Read a partition's insertion range from one corner's timing view
proc ::view_range {master corner} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    if {[file tail $library] ne "${master}_$corner.lib"} {
      continue
    }
    set stream [open $library]
    set text [read $stream]
    close $stream
    if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> low]
        || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> high]} {
      error "Clock: no clock tree path in [file tail $library]"
    }
    return [list $low $high]
  }
  error "Clock: no $corner view of $master"
}

# Give the mean of a list of arrivals
proc ::mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}
