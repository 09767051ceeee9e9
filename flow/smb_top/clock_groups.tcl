# Top clock groups

# Find the west edge of the partitions
proc ::partition_west_edge {} {
  if {![info exists ::partition_west_edge]} {
    set ::partition_west_edge 1e9
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set ::partition_west_edge [expr {min($::partition_west_edge, [[$inst getBBox] xMin])}]
      }
    }
  }
  return $::partition_west_edge
}

# Name the register group of a top instance
# Each group has a tap of its own on the spine. The staging and issue
# registers west of every partition form the strip group, and the others
# of those two blocks the issue group. Everything on clk outside the
# staging, issue and gather blocks sits along the central channel.
proc ::clock_group {inst_name} {
  switch -glob -- $inst_name {
    u_stage/* - u_issue/* {
      set inst [[ord::get_db_block] findInst $inst_name]
      if {[lindex [$inst getLocation] 0] < [partition_west_edge]} {
        return stage
      }
      return issue
    }
    u_gather/* {
      return east
    }
    default {
      return channel
    }
  }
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
