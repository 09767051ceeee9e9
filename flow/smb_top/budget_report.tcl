# Partition port budgets from the placed top

# Load the placed top at the slow corner with ideal clocks
# Budgets count from the mean clock arrival on both sides of a pin, so the
# clock offset between the levels is left to the allowance in the
# specification and the tree is not timed here.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(CHECK_ODB)
set ::clock_tree_built 0
read_sdc $::env(SMB_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set period 1250.0
set setup_uncertainty 35.0

# Group a partition's pins by port name without the bit index
proc port_group {name} {
  regsub {\[[0-9]+\]$} $name "" bus
  return $bus
}

# Find the far end of the worst path through a pin
proc far_end {pin direction} {
  set paths [find_timing_paths -through $pin -path_delay max]
  if {[llength $paths] == 0} {
    return ""
  }
  set path [lindex $paths 0]
  if {$direction eq "input"} {
    return [get_full_name [get_property $path startpoint]]
  }
  return [get_full_name [get_property $path endpoint]]
}

# Give the Manhattan distance from a partition pin to the pin or port at the far end
proc distance_to {iterm far_name} {
  set block [ord::get_db_block]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set far_pin [get_pins -quiet $far_name]
  if {[llength $far_pin]} {
    lassign [[sta::sta_to_db_pin $far_pin] getAvgXY] found far_x far_y
  } else {
    set box [[$block findBTerm $far_name] getBBox]
    set far_x [$box xCenter]
    set far_y [$box yCenter]
  }
  return [ord::dbu_to_microns [expr {abs($pin_x - $far_x) + abs($pin_y - $far_y)}]]
}

# Measure every signal pin of every partition
# An input's outside time is its latest arrival at the pin. An output's is
# what the top still needs after the pin: the usable period less the latest
# required time there.
set rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set name [$mterm getName]
    if {$name eq "clk"} {
      continue
    }
    set pin [get_pins [$inst getName]/$name]
    set direction [expr {[$iterm isInputSignal] ? "input" : "output"}]
    if {$direction eq "input"} {
      set arrival [get_property $pin arrival_max_rise]
      set fall [get_property $pin arrival_max_fall]
      if {$fall > $arrival} {
        set arrival $fall
      }
      if {$arrival < -1e20} {
        continue
      }
      set outside $arrival
    } else {
      set slack [get_property $pin slack_max]
      set arrival [get_property $pin arrival_max_rise]
      set fall [get_property $pin arrival_max_fall]
      if {$fall > $arrival} {
        set arrival $fall
      }
      if {$slack > 1e20 || $arrival < -1e20} {
        continue
      }
      set outside [expr {$period - $setup_uncertainty - ($arrival + $slack)}]
    }
    set far [far_end $pin $direction]
    set length [distance_to $iterm $far]
    lappend rows [list [$inst getName] [port_group $name] $direction $outside $length $name $far]
  }
}

# Report the worst pin of each group, over all instances of a partition
set worst [dict create]
foreach row $rows {
  lassign $row inst_name group direction outside length pin_name far
  set master [[[$block findInst $inst_name] getMaster] getName]
  set key "$master $group"
  if {![dict exists $worst $key] || $outside > [lindex [dict get $worst $key] 0]} {
    dict set worst $key [list $outside $length $direction $inst_name/$pin_name $far]
  }
}
set longest [dict create]
foreach row $rows {
  lassign $row inst_name group direction outside length
  set master [[[$block findInst $inst_name] getMaster] getName]
  set key "$master $group"
  if {![dict exists $longest $key] || $length > [dict get $longest $key]} {
    dict set longest $key $length
  }
}
puts [format "%-30s %-6s %9s %9s %11s  %s" "partition port" "dir" "outside" "wire" "longest" "worst pin and far end"]
foreach key [lsort [dict keys $worst]] {
  lassign [dict get $worst $key] outside length direction pin far
  puts [format "%-30s %-6s %6.1f ps %6.1f um %8.1f um  %s %s" $key $direction $outside $length \
    [dict get $longest $key] $pin $far]
}
puts "Budgets: [llength $rows] partition pins measured"
