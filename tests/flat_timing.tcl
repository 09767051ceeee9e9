# Flat timing across the levels

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
puts "Flat timing: $mode mode at the $corner corner"
source [file join [file dirname [info script]] flat_read.tcl]

# Read the constraints from the repository root
# The top SDC takes port budgets from the mean clock arrival, which needs
# the built tree, so the clocks are propagated before it is read.
cd $::env(FLAT_ROOT)
set ::clock_tree_built 1
set sdc constraints/smb_top_$mode.sdc
puts "Flat timing: reading $sdc"
read_sdc [need_file $sdc]
set_propagated_clock [all_clocks]

# Check that every register and SRAM sees both clock edges
source [file join [file dirname [info script]] flat_edges.tcl]
set clock_pins [concat [all_registers -clock_pins] [get_pins -of_objects $srams -filter "is_clock"]]
set misses [clock_edge_misses $clock_pins]
puts "Flat timing: [llength $clock_pins] register and SRAM clock pins, [llength $misses] missing a clock edge"
if {[llength $misses]} {
  fail "[llength $misses] register clock pins miss a clock edge, first [lrange $misses 0 4]"
}

# Count the registers behind clock gates
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
set gated {}
if {[llength $gates]} {
  foreach pin [get_fanout -flat -from [get_pins -of_objects $gates -filter "direction == output"]] {
    if {[get_property $pin is_register_clock]} {
      lappend gated $pin
    }
  }
}
puts "Flat timing: [llength $gated] register clock pins behind [llength $gates] clock gates"
if {![llength $gated]} {
  fail "found no register behind a clock gate"
}

# Check for unconstrained endpoints
set setup_log [capture check_setup -verbose -no_input_delay -no_output_delay -multiple_clock \
  -unconstrained_endpoints -loops -generated_clocks]
puts -nonewline $setup_log
if {[string trim $setup_log] ne ""} {
  fail "check_setup reports missing constraints"
}

# Check for unclocked registers
# Spare flops (spare_* at any level) have their clock pins tied low until a fix
# uses them, so only their clock pins may be listed.
set spare_pins 0
set unclocked {}
foreach line [split [capture check_setup -verbose -no_clock] "\n"] {
  set text [string trim $line]
  if {$text eq "" || [regexp {^Warning: There (is|are) [0-9]+ unclocked register/latch pins?\.$} $text]} {
    continue
  }
  if {[regexp {(^|/)spare_[^/]*/CLK$} $text]} {
    incr spare_pins
    continue
  }
  lappend unclocked $line
}
puts "Flat timing: $spare_pins tied spare flop clock pins left out of the unclocked check"
if {[llength $unclocked]} {
  puts [join $unclocked "\n"]
  fail "check_setup reports [llength $unclocked] unclocked pins besides the spares"
}

# Report slack, TNS and violating endpoints
foreach check {setup hold} side {max min} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set violators [sta::endpoint_violation_count $side]
  puts [format "RESULT %s %s %s worst %.1f ps, TNS %.1f ps, %d violating endpoints" \
    $mode $corner $check $slack $tns $violators]
  if {$slack < 0} {
    fail [format "%s slack %.1f ps in %s mode at %s" $check $slack $mode $corner]
  }
}

# Write the worst paths
set report $::env(FLAT_REPORT)
file mkdir [file dirname $report]
set out [open $report w]
puts $out [capture report_checks -path_delay max -group_path_count 20 -format end]
puts $out [capture report_checks -path_delay min -group_path_count 20 -format end]
puts $out [capture report_checks -path_delay max -group_path_count 3 -fields {cap slew fanout} -digits 1]
puts $out [capture report_checks -path_delay min -group_path_count 3 -fields {cap slew fanout} -digits 1]
close $out
puts "Flat timing: worst paths in $report"

# Show the worst setup path into a register behind a clock gate
if {[llength $gated]} {
  set gated_data [get_pins -quiet -of_objects [get_cells -of_objects $gated] -filter "direction == input && !is_clock"]
  puts [capture report_checks -path_delay max -to $gated_data -format full_clock_expanded -digits 1]
}
puts [capture report_checks -path_delay max -group_path_count 5 -format end]
puts [capture report_checks -path_delay min -group_path_count 5 -format end]

# Give the verdict
if {[llength $failures]} {
  puts "FLAT TIMING FAIL $mode $corner: [llength $failures] failures"
  exit 1
}
puts "FLAT TIMING PASS $mode $corner"
