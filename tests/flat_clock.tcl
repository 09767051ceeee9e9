# Flat clock insertion and skew

set corner $::env(FLAT_CORNER)
puts "Flat clock: $corner corner"
source [file join [file dirname [info script]] flat_read.tcl]

# Read the functional constraints from the repository root
cd $::env(FLAT_ROOT)
set ::clock_tree_built 1
read_sdc [need_file constraints/smb_top_func.sdc]
set_propagated_clock [all_clocks]

# Measure the tree as built
# The constraints derate every cell and net by 5% for the timing checks.
# Insertion and skew are limits on the tree itself, so the derates go.
unset_timing_derate

# Collect the clock pins of registers and SRAMs
# Spare flops (spare_* at any level) have their clock pins tied and are left out.
set register_pins {}
foreach pin [all_registers -clock_pins] {
  if {![regexp {(^|/)spare_[^/]*/[^/]+$} [get_full_name $pin]]} {
    lappend register_pins $pin
  }
}
set sram_pins [get_pins -of_objects $srams -filter "is_clock"]
set clock_pins [dict create]
foreach pin [concat $register_pins $sram_pins] {
  dict set clock_pins [get_full_name $pin] $pin
}
puts "Flat clock: [llength $register_pins] register clock pins, [llength $sram_pins] SRAM clock pins"

# Sort every pin to its clock and partition
set arrivals [dict create]
set unclocked {}
dict for {name pin} $clock_pins {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    lappend unclocked "$name ([llength $clocks] clocks)"
    continue
  }
  set clock [lindex $clocks 0]
  set first [lindex [split $name /] 0]
  set group [expr {[dict exists $partitions $first] ? $first : "top"}]
  set arrival [get_property $pin arrival_max_rise]
  dict lappend arrivals [list $clock all] $name $arrival
  dict lappend arrivals [list $clock $group] $name $arrival
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] clock pins are not reached by exactly one clock, first [lrange $unclocked 0 4]"
}

# Check that clk reaches every SRAM
foreach pin $sram_pins {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {$clocks ne "clk"} {
    fail "SRAM clock pin [get_full_name $pin] is on [expr {[llength $clocks] ? $clocks : "no clock"}]"
  }
}

# Report insertion and skew per clock and partition
# Arrivals count from the clock edge at the driver that the constraints
# give the clock port.
set means [dict create]
set groups [concat all top [lsort [dict keys $partitions]]]
puts [format "%-12s %-5s %-9s %6s %8s %8s %8s %8s" "" clock group pins min max mean skew]
foreach clock {clk hclk} {
  if {![dict exists $arrivals [list $clock all]]} {
    fail "$clock reaches no clock pin"
    continue
  }
  foreach group $groups {
    if {![dict exists $arrivals [list $clock $group]]} {
      continue
    }
    set entries [dict get $arrivals [list $clock $group]]
    set times [dict values $entries]
    set latest [tcl::mathfunc::max {*}$times]
    set earliest [tcl::mathfunc::min {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew [expr {$latest - $earliest}]
    puts [format "RESULT %-5s %-5s %-9s %6d %8.1f %8.1f %8.1f %8.1f" $corner $clock $group [llength $times] $earliest $latest $mean $skew]
    dict set means $clock $group $mean
  }

  # Name the earliest and latest pins
  set entries [dict get $arrivals [list $clock all]]
  set times [dict values $entries]
  set latest [tcl::mathfunc::max {*}$times]
  set earliest [tcl::mathfunc::min {*}$times]
  set skew [expr {$latest - $earliest}]
  foreach {name time} $entries {
    if {$time == $earliest || $time == $latest} {
      puts [format "Flat clock: %s reaches %s at %.1f ps" $clock $name $time]
    }
  }

  # Print the range that the top's timing views give
  # The views count from the port without its driver and take the minimum
  # from early arrivals, so the early minimum and the arrival at the port's
  # first cells go with it.
  set port_loads [get_pins -quiet -of_objects [get_nets -quiet $clock] -filter "direction == input"]
  if {[llength $port_loads]} {
    set port_early [tcl::mathfunc::min {*}[lmap pin $port_loads {get_property $pin arrival_min_rise}]]
    set port_late [tcl::mathfunc::min {*}[lmap pin $port_loads {get_property $pin arrival_max_rise}]]
    set early [tcl::mathfunc::min {*}[lmap {name time} $entries {get_property [dict get $clock_pins $name] arrival_min_rise}]]
    puts [format "VIEW %s %s min %.1f max %.1f port %.1f %.1f" $corner $clock $early $latest $port_early $port_late]
  }

  # Hold clk to the insertion and skew limits
  # hclk runs only in the top and has no limit of its own, so it is reported.
  if {$clock eq "clk" && $latest > 600.0} {
    fail [format "clk insertion %.1f ps is over 600 ps at the %s corner" $latest $corner]
  }
  if {$clock eq "clk" && $skew > 100.0} {
    fail [format "clk skew %.1f ps is over 100 ps at the %s corner" $skew $corner]
  }
}

# Report the clock arrival at each partition
# The arrival at the first cells on the partition's clk net stands for its
# pin, and the mean leaf arrival less that is the partition's own latency.
foreach {instance level} $partitions {
  set loads [get_pins -quiet -of_objects [get_nets -quiet $instance/clk] -filter "direction == input"]
  if {![llength $loads]} {
    fail "found no cell on the clk net of $instance"
    continue
  }
  set entry [tcl::mathfunc::min {*}[lmap pin $loads {get_property $pin arrival_max_rise}]]
  set internal [expr {[dict get $means clk $instance] - $entry}]
  puts [format "RESULT %-5s clk   %-9s pin %8.1f, own mean latency %8.1f" $corner $instance $entry $internal]
}

# Give the verdict
if {[llength $failures]} {
  puts "FLAT CLOCK FAIL $corner: [llength $failures] failures"
  exit 1
}
puts "FLAT CLOCK PASS $corner"
