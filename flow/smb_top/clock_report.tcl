# Top clock insertion at one corner

# Load the top with one corner's libraries
# Each corner is read in a session of its own, so that no latency mixes the
# slow and fast libraries.
set corner $::env(CLOCK_CORNER)
source $::env(FLOW_DIR)/smb_top/clock_groups.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/lib/flow_cts.sdc
set_propagated_clock [all_clocks]

# Report the tree without the OCV derates
# The partitions' views give their own insertion without derates, so the
# top's arrivals are read the same way.
foreach type {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $type
  set_timing_derate -late 1.0 $type
}

# Extract routed wires, or estimate them from the placement
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)

  # Read the wires back from SPEF, as sign-off does
  # The extraction held in the session gives far shorter delays.
  set spef [file rootname $::env(CHECK_ODB)]_clock_$corner.spef
  write_spef $spef
  read_spef $spef
  puts "Clock: $corner corner, extracted wires"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "Clock: $corner corner, wires estimated from the placement"
}

# Scale the views' insertion to the estimate
# Placement estimates read the top's tree about 10% slower than extraction,
# while a view gives its partition's insertion as extracted, so on estimated
# wires the views are scaled as the flow's balance scales them.
set view_scale [expr {$routed ? 1.0 : 0.9}]
puts [format "Clock: partition insertion from the views divided by %.1f" $view_scale]

# Report the trunk to every partition clock pin
set flat_low ""
set partition_means {}
set flat_high ""
puts [format "%-10s %-10s %9s %9s %9s" partition pin trunk inside flat]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set pin [get_pins [$inst getName]/clk]
  set trunk [get_property $pin arrival_max_rise]
  lassign [view_range [$master getName] $corner] low high
  set low [expr {$low / $view_scale}]
  set high [expr {$high / $view_scale}]
  set arrive_low [expr {$trunk + $low}]
  set arrive_high [expr {$trunk + $high}]
  lappend partition_means [expr {$trunk + ($low + $high) / 2.0}]
  puts [format "%-10s %-10s %9.1f %4.0f-%-4.0f %4.0f-%-4.0f" [$inst getName] clk $trunk $low $high $arrive_low $arrive_high]
  if {$flat_low eq "" || $arrive_low < $flat_low} {
    set flat_low $arrive_low
  }
  if {$flat_high eq "" || $arrive_high > $flat_high} {
    set flat_high $arrive_high
  }
}

# Report the top's own registers on clk
set count 0
set sum 0.0
set low ""
set high ""
foreach pin [all_registers -clock clk -clock_pins] {
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  if {[$master isBlock]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  incr count
  set sum [expr {$sum + $arrival}]
  if {$low eq "" || $arrival < $low} {
    set low $arrival
    set low_pin [get_full_name $pin]
  }
  if {$high eq "" || $arrival > $high} {
    set high $arrival
    set high_pin [get_full_name $pin]
  }
}
puts [format "Clock: %d top registers on clk, %.1f to %.1f ps, mean %.1f ps" $count $low $high [expr {$sum / $count}]]
puts "Clock: earliest $low_pin, latest $high_pin"
puts [format "Clock: flat clk arrival %.1f to %.1f ps, skew %.1f ps" \
  [expr {min($low, $flat_low)}] [expr {max($high, $flat_high)}] \
  [expr {max($high, $flat_high) - min($low, $flat_low)}]]

# Measure the leaf clusters of a set of register clock pins
# A cluster is the set of registers on one leaf net, and its distance is the
# Manhattan distance from the leaf buffer's output to a register clock pin.
# Returns the leaf net names, the largest distance and its pin.
proc leaf_clusters {pins} {
  set leaves {}
  set distance 0.0
  set farthest ""
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    lappend leaves [$net getName]
    lassign [$iterm getAvgXY] found x y
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    set reach [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    if {$reach > $distance} {
      set distance $reach
      set farthest [get_full_name $pin]
    }
  }
  return [list [lsort -unique $leaves] $distance $farthest]
}

# Report each register group against the partitions' mean arrival
set partition_mean [mean $partition_means]
puts [format "Clock: partitions' mean register arrival %.1f ps" $partition_mean]
puts [format "%-8s %-6s %6s %8s %9s %8s %8s %8s %8s" group branch sinks clusters "distance" min mean max "to mean"]
set groups [register_groups]
set hclk_pins [all_registers -clock hclk -clock_pins]
set farthest_pins {}
foreach group [concat [lsort -unique [lmap key [dict keys $groups] {lindex $key 0}]] hclk] {
  set all {}
  foreach kind {free gated all} {
    if {$group eq "hclk"} {
      if {$kind ne "all"} {
        continue
      }
      set pins $hclk_pins
    } elseif {$kind eq "all"} {
      set pins $all
    } elseif {[dict exists $groups [list $group $kind]]} {
      set pins [dict get $groups [list $group $kind]]
      set all [concat $all $pins]
    } else {
      continue
    }
    if {[llength $pins] == 0} {
      continue
    }
    lassign [leaf_clusters $pins] leaves distance farthest
    if {$kind ne "all" || $group eq "hclk"} {
      lappend farthest_pins [format "Clock: %s %s farthest %s, %.1f um from its leaf buffer" $group $kind $farthest $distance]
    }
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    set average [mean $arrivals]
    set offset [expr {$group eq "hclk" ? "" : [format %.1f [expr {$average - $partition_mean}]]}]
    puts [format "%-8s %-6s %6d %8d %6.1f um %8.1f %8.1f %8.1f %8s" $group $kind [llength $pins] \
      [llength $leaves] $distance [tcl::mathfunc::min {*}$arrivals] $average \
      [tcl::mathfunc::max {*}$arrivals] $offset]
  }
}
puts [join $farthest_pins "\n"]

# Report each clock gate's registers
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[behind_gate $net] && [gate_of $net] eq $inst} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $arrivals] > 0} {
    puts [format "Clock: gate %s, %d registers, %.1f to %.1f ps, mean %.1f ps" [$inst getName] \
      [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals]]
  }
}

# Report the tree as the timer sees it
report_clock_latency -include_internal_latency
report_clock_skew -include_internal_latency
