# Closing ECO on a routed database

source $::env(SCRIPTS_DIR)/util.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set max_changes $::env(CLOSE_MAX_CHANGES)
puts "Closing: [ord::thread_count] threads, at most $max_changes changed instances"

# Time each step
set step_start [clock seconds]
set step_times {}
proc step_done {name} {
  global step_start step_times
  set seconds [expr {[clock seconds] - $step_start}]
  lappend step_times $name $seconds
  puts [format "Closing: step %-26s %6d s" $name $seconds]
  set step_start [clock seconds]
}

# Load the routed database with both corners
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOSE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Give escaped names their plain form
# Under a kept module the tree builder escapes the slashes in its names, and
# sign-off's parasitics carry the plain form. Every such name is put back
# before anything is written.
set escaped_names {}
set stored_names {}
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {[regsub -all {\\/} $name / plain]} {
    $object rename $plain
    lappend escaped_names $object $name
    dict set stored_names $plain $name
  }
}
puts "Closing: [expr {[llength $escaped_names] / 2}] escaped names read in plain form"

# Build instances again on new views
# Each script runs in a scope of its own. The top's edit keeps an array named
# flag, which stopped this stage where it later reads a scalar of that name.
# A partition view with a new pin is taken in before the parasitics and
# constraints are read, so that neither loses the partition's pins, and
# before the global router watches for changes, so that the partition's nets
# keep their wires.
proc run_edit {script} {
  source $script
}
foreach script [expr {[info exists ::env(ECO_MASTER_TCL)] ? $::env(ECO_MASTER_TCL) : {}}] {
  puts "Closing: views $script"
  run_edit $script
}

# Read sign-off's parasitics for each corner
# Extraction in this session would rewrite the stored wires of every net.
proc read_signoff_parasitics {} {
  foreach {corner spef} $::env(CLOSE_SPEF) {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef -corner $corner $spef
    sta::set_path_divider /
  }
}
read_signoff_parasitics

# Read the level's own constraints on sign-off's parasitics
# The flow's written constraints name, for every port budget, the register
# whose clock arrival was nearest the mean when the flow wrote them, on the
# tree's estimates, and sign-off picks that register again on the extracted
# layout. On the top the flow's pick was u_core_status/idle and sign-off's
# u_issue/beat_data[218], and three input paths read -1.6 ps of hold at FF in
# sign-off while this stage, on the written constraints, saw them above its
# 15 ps margin. With the tree marked as built, the level's constraints pick
# the register on the parasitics read above, as sign-off does (both corners
# at once here, one at a time in sign-off). They are read once here, since
# OpenSTA cannot replace an input delay that has a reference pin.
set have_edits [expr {[info exists ::env(ECO_TCL)] && [llength $::env(ECO_TCL)] > 0}]
if {[info exists ::env(CLOSE_EDIT_SDC)] && $::env(CLOSE_EDIT_SDC) ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(CLOSE_EDIT_SDC)
} else {
  read_sdc $::env(CLOSE_SDC)
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
step_done load

# Find register clock pins over the slew limit
set clock_slew_limit $::env(CLOSE_CLOCK_SLEW)
proc slow_clock_pins {} {
  global clock_slew_limit
  set found {}
  foreach pin [get_pins -of_objects [all_registers -cells] -filter "is_clock"] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $clock_slew_limit} {
      lappend found [get_full_name $pin] $slew
    }
  }
  return $found
}

# Report what sign-off judges here
proc report_closing {label} {
  foreach corner $::env(CORNERS) {
    puts "Closing: $label, worst hold paths at the $corner corner"
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format end
  }
  report_check_types -max_slew -max_capacitance -violators
  set slow_pins [slow_clock_pins]
  set worst 0.0
  dict for {pin slew} $slow_pins {
    set worst [expr {max($worst, $slew)}]
  }
  puts [format "Closing: %s hold %.2f ps on %d endpoints, setup %.2f ps, %d slew and %d capacitance violations" \
    $label [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min] \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  puts [format "Closing: %s %d register clock pins over %s ps, worst %.1f ps" \
    $label [dict size $slow_pins] $::clock_slew_limit $worst]
}

report_closing before
step_done report_before

# Take the fillers out and note the placement
remove_fillers
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before {}
set wired_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set pins_before [$net getName] [net_pins $net]
  if {[$net getWire] ne "NULL"} {
    dict set wired_before [$net getName] 1
  }
}
global_route -start_incremental
step_done snapshot

# Source the clock edit of a base revision
# The top balances its own clock tree here, on sign-off's parasitics. It adds
# no register, so the constraints need not be read again.
foreach script [expr {[info exists ::env(CLOSE_CLOCK_TCL)] ? $::env(CLOSE_CLOCK_TCL) : {}}] {
  puts "Closing: clock edit $script"
  run_edit $script
}

# Source the edit scripts
foreach script [expr {[info exists ::env(ECO_TCL)] ? $::env(ECO_TCL) : {}}] {
  puts "Closing: edit $script"
  run_edit $script
}

# Read sign-off's parasitics again
# A new port or a rebuilt instance drops every net's parasitics, and repair
# then timed the slice's ECO on bare pin loads (42 hold misses, up to -21 ps,
# none of them real). Nets that an edit changed take their old wire, with the
# pins that they still have.
read_signoff_parasitics

# Read the level's constraints again after an edit
# Constraints list registers by name, so registers that an edit adds would
# miss their crossing bounds and scan enable multicycles (-2.85 ns of hold on
# the top's new hclk synchronizer).
if {$have_edits && [info exists ::env(CLOSE_EDIT_SDC)] && $::env(CLOSE_EDIT_SDC) ne ""} {
  read_sdc $::env(CLOSE_EDIT_SDC)
  set_propagated_clock [all_clocks]
}
step_done edits

# Add a buffer near far clock sinks
# A leaf net that reaches registers far from its buffer is slow at its far
# end. Those sinks move to a copy of the leaf buffer placed at their centre,
# fed from the leaf net, so that they keep one buffer stage more and lose
# the long wire.
set clock_reach [expr {$::env(CLOSE_CLOCK_REACH) * $dbu}]
set repeaters 0
set slow_nets {}
dict for {pin_name slew} [slow_clock_pins] {
  set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
  dict set slow_nets [$net getName] $net
}
dict for {net_name net} $slow_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set far {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $clock_reach} {
      lappend far $iterm
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {$far eq {}} {
    continue
  }
  set name "clkbuf_close_$repeaters"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_BUF_LIST)] $name]
  set branch [odb::dbNet_create $block "clknet_close_$repeaters"]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $branch
  }
  $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  puts "Closing: $net_name gives [llength $far] far sinks to $name"
  incr repeaters
}
step_done clock_repeaters

# Split each net that breaks a slew or capacitance limit on extracted wires
# Without an edit the parasitics read are extracted ones, and repair_design
# times the nets that it adds as bare pins: on the top's ECO 2 its second pass
# put a BUFx2 on the far side of a 31 fF nonfinite wire, which then reached
# 328 ps of slew against 320, and no driver size brought the wire's far end
# under the limit (327.9 ps with BUFx16f). Each such net is split instead by
# a buffer half way along its routed wire from the driver to its farthest
# load, which then drives the loads beyond that point. That wire ran around
# a slice, 50 um east of a straight line: a buffer half way between the
# pins would have stood on the slice and been legalised next to the load.
proc violating_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[string match "*VIOLATED*" $line]} {
      if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+ \(VIOLATED\)$} $line -> name]} {
        error "Closing: unread limit report line: $line"
      }
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# The segments of a routed wire, {x1 y1 x2 y2} each, vias left out
proc wire_segments {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set junctions {}
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set last {}
    } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
      set id [$decoder getJunctionValue]
      set last [expr {[dict exists $junctions $id] ? [dict get $junctions $id] : {}}]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne {} && $last ne $point} {
        lappend segments [concat $last $point]
      }
      set last $point
      dict set junctions [$decoder getJunctionId] $point
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      if {$last ne {}} {
        dict set junctions [$decoder getJunctionId] $last
      }
    }
  }
  return $segments
}

# The path along a wire's segments between two points, as a list of points
# Segments are cut where another segment ends on them, and the ends given
# join the nearest point of the wire.
proc wire_path {segments from to} {
  set points {}
  foreach segment $segments {
    lassign $segment x1 y1 x2 y2
    dict set points "$x1 $y1" 1
    dict set points "$x2 $y2" 1
  }
  set edges {}
  foreach segment $segments {
    lassign $segment x1 y1 x2 y2
    set on {}
    foreach point [dict keys $points] {
      lassign $point x y
      if {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)
          && ($x - $x1) * ($y2 - $y1) == ($y - $y1) * ($x2 - $x1)} {
        lappend on [list [expr {abs($x - $x1) + abs($y - $y1)}] $point]
      }
    }
    set on [lsort -real -index 0 $on]
    for {set index 1} {$index < [llength $on]} {incr index} {
      set a [lindex $on [expr {$index - 1}] 1]
      set b [lindex $on $index 1]
      set length [expr {[lindex $on $index 0] - [lindex $on [expr {$index - 1}] 0]}]
      dict lappend edges $a [list $b $length]
      dict lappend edges $b [list $a $length]
    }
  }
  set ends {}
  foreach end [list $from $to] {
    set best {}
    set best_distance {}
    foreach point [dict keys $points] {
      set distance [expr {abs([lindex $point 0] - [lindex $end 0]) + abs([lindex $point 1] - [lindex $end 1])}]
      if {$best eq {} || $distance < $best_distance} {
        set best $point
        set best_distance $distance
      }
    }
    lappend ends $best
  }
  lassign $ends source target
  if {$source eq {}} {
    return {}
  }
  # Shortest path from the driver's end
  set distance [dict create $source 0]
  set previous {}
  set open [list $source]
  while {[llength $open] > 0} {
    set open [lsort -command [list apply {{distance a b} {
      expr {[dict get $distance $a] < [dict get $distance $b] ? -1 : [dict get $distance $a] > [dict get $distance $b] ? 1 : 0}
    }} $distance] $open]
    set point [lindex $open 0]
    set open [lrange $open 1 end]
    if {$point eq $target} {
      break
    }
    if {![dict exists $edges $point]} {
      continue
    }
    foreach edge [dict get $edges $point] {
      lassign $edge next length
      set through [expr {[dict get $distance $point] + $length}]
      if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
        dict set distance $next $through
        dict set previous $next $point
        lappend open $next
      }
    }
  }
  if {![dict exists $distance $target]} {
    return {}
  }
  set path [list $target]
  while {[lindex $path 0] ne $source} {
    set path [linsert $path 0 [dict get $previous [lindex $path 0]]]
  }
  return $path
}

# The point at a given length along a path, and the length up to each point
proc path_lengths {path} {
  set lengths {0}
  set total 0
  for {set index 1} {$index < [llength $path]} {incr index} {
    lassign [lindex $path [expr {$index - 1}]] x1 y1
    lassign [lindex $path $index] x2 y2
    set total [expr {$total + abs($x2 - $x1) + abs($y2 - $y1)}]
    lappend lengths $total
  }
  return $lengths
}
proc path_point {path lengths at} {
  for {set index 1} {$index < [llength $path]} {incr index} {
    if {[lindex $lengths $index] >= $at} {
      lassign [lindex $path [expr {$index - 1}]] x1 y1
      lassign [lindex $path $index] x2 y2
      set span [expr {[lindex $lengths $index] - [lindex $lengths [expr {$index - 1}]]}]
      set part [expr {$span == 0 ? 0.0 : ($at - [lindex $lengths [expr {$index - 1}]]) / double($span)}]
      return [list [expr {$x1 + $part * ($x2 - $x1)}] [expr {$y1 + $part * ($y2 - $y1)}]]
    }
  }
  return [lindex $path end]
}

proc split_violating_nets {} {
  global block dbu
  set split {}
  foreach name [violating_pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "Closing: limit violation on $name, which is no instance pin"
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [dict exists $split [$net getName]]} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      puts "Closing: [$net getName] is a clock net, left to the clock steps"
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getWire] eq "NULL"} {
      puts "Closing: [$net getName] has no driving instance pin or no wire and is not split"
      continue
    }
    set segments [wire_segments [$net getWire]]
    set driver_xy [pin_xy $driver]

    # Find the farthest load along the wire
    set far {}
    set far_length -1
    set load_lengths {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || ![$iterm isInputSignal]} {
        continue
      }
      set path [wire_path $segments $driver_xy [pin_xy $iterm]]
      if {$path eq {}} {
        error "Closing: no path along the wire of [$net getName] to [[$iterm getInst] getName]"
      }
      set length [lindex [path_lengths $path] end]
      lappend load_lengths $iterm $length
      if {$length > $far_length} {
        set far $path
        set far_length $length
      }
    }
    if {$far eq {}} {
      puts "Closing: [$net getName] has no instance loads and is not split"
      continue
    }
    set half [expr {$far_length / 2.0}]
    lassign [path_point $far [path_lengths $far] $half] x y
    set beyond {}
    foreach {iterm length} $load_lengths {
      if {$length > $half} {
        lappend beyond [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    set master $::env(CLOSE_REPEATER)
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $master -net [$net getName] -load_pins $beyond \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name close_repeater -net_name close_repeater_net]]
    dict set split [$net getName] [$buffer getName]
    puts [format "Closing: %s breaks a limit on extracted wires; %s (%s) at (%.2f, %.2f), %.1f um along its %.1f um wire, drives %d of its loads" \
      [$net getName] [$buffer getName] $master [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$half / $dbu}] [expr {$far_length / $dbu}] [llength $beyond]]
  }
  puts "Closing: [dict size $split] nets split on extracted wires"
}

# Repair slew and capacitance
# Nets that an edit creates have no wire in sign-off's parasitics, and repair
# saw no load on them: three nonfinite nets of the top's ECO 2 crossed the die
# unbuffered and reached 914 ps of slew at sign-off. After an edit every net
# is estimated from placement for this repair, and sign-off's parasitics are
# read again for hold repair. Without an edit every wire is extracted, and
# each net over a limit is split half way (split_violating_nets).
set edited [expr {([info exists ::env(ECO_TCL)] && $::env(ECO_TCL) ne "")
  || ([info exists ::env(CLOSE_CLOCK_TCL)] && $::env(CLOSE_CLOCK_TCL) ne "")}]
if {$edited} {
  estimate_parasitics -placement
  if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
    repair_design -slew_margin $::env(CLOSE_SLEW_MARGIN) -verbose
  }
  read_signoff_parasitics
} else {
  split_violating_nets
}

# Repair hold
set buffer_percent [expr {100.0 * $max_changes / [llength [$block getInsts]]}]
repair_timing -hold -hold_margin $::env(CLOSE_HOLD_MARGIN) -max_buffer_percent $buffer_percent -verbose
step_done repair

# Place only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
step_done detailed_placement

# List the changed instances and hold them to the bound
set changes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name]} {
    dict set changes $name added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $now 0]} {
    dict set changes $name resized
  } elseif {[dict get $cells_before $name] ne $now} {
    dict set changes $name moved
  }
}
dict for {name before} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    dict set changes $name removed
  }
}
puts "Closing: [dict size $changes] changed instances"
if {[dict size $changes] > $max_changes} {
  error "Closing: [dict size $changes] changed instances, more than the limit of $max_changes"
}

# Remove the wires of every net whose pins changed or moved
set reroute {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name]} {
    dict set reroute $name new
  } elseif {[dict get $pins_before $name] ne [net_pins $net]} {
    dict set reroute $name connection
  }
}
dict for {name kind} $changes {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $reroute [$net getName]]} {
      dict set reroute [$net getName] $kind
    }
  }
}
dict for {name kind} $reroute {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Closing: [dict size $reroute] nets to route again"

# Route the changed nets globally
global_route -end_incremental -congestion_report_file $reports/close_congestion.rpt

# Name the nets whose wires the global router took as well
# The router drops the wire of a net whose pin access changed beside a new
# cell, and leaves it to the detailed router.
dict for {name flag} $wired_before {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] eq "NULL" && ![dict exists $reroute $name]} {
    dict set reroute $name global_route
  }
}
step_done global_route

# Keep guides only on the nets to route
# The track assigner adds wires on every guide it reads, to routed nets too.
# The other guides are put back after detailed routing.
set kept_guides {}
foreach net [$block getNets] {
  if {[dict exists $reroute [$net getName]]} {
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
  }
  if {$guides ne {}} {
    dict set kept_guides [$net getName] $guides
    $net clearGuides
  }
}

# Find the box of each changed net
proc widen {box other} {
  lassign $box x0 y0 x1 y1
  lassign $other ox0 oy0 ox1 oy1
  return [list [expr {min($x0, $ox0)}] [expr {min($y0, $oy0)}] [expr {max($x1, $ox1)}] [expr {max($y1, $oy1)}]]
}
proc touches {box other} {
  lassign $box x0 y0 x1 y1
  lassign $other ox0 oy0 ox1 oy1
  return [expr {$x0 <= $ox1 && $ox0 <= $x1 && $y0 <= $oy1 && $oy0 <= $y1}]
}
set net_boxes {}
dict for {name kind} $reroute {
  set net [$block findNet $name]
  set boxes {}
  foreach guide [$net getGuides] {
    lappend boxes [$guide getBox]
  }
  foreach iterm [$net getITerms] {
    lappend boxes [[$iterm getInst] getBBox]
  }
  set box {}
  foreach shape $boxes {
    set corners [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    set box [expr {$box eq {} ? $corners : [widen $box $corners]}]
  }
  if {$box ne {}} {
    dict set net_boxes $name $box
  }
}

# Group the nets into regions with a margin of gcells
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set step_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set step_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set reach [expr {$::env(CLOSE_ROUTE_MARGIN) * max($step_x, $step_y)}]
set regions {}
dict for {name box} $net_boxes {
  lassign $box x0 y0 x1 y1
  set box [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
  set names [list $name]
  set merged 1
  while {$merged} {
    set merged 0
    set others {}
    foreach region $regions {
      lassign $region other other_names
      if {[touches $box $other]} {
        set box [widen $box $other]
        lappend names {*}$other_names
        set merged 1
      } else {
        lappend others $region
      }
    }
    set regions $others
  }
  lappend regions [list $box $names]
}

# Join regions whose joint box costs less routing than a pin access
# Each region pays for a pin access over the whole design, about as long as
# CLOSE_ROUTE_JOIN gcells of routing, so two regions are routed as one when
# their joint box adds fewer gcells than that.
set join_area [expr {$::env(CLOSE_ROUTE_JOIN) * double($step_x) * $step_y}]
proc box_area {box} {
  lassign $box x0 y0 x1 y1
  return [expr {double($x1 - $x0) * ($y1 - $y0)}]
}
while {[llength $regions] > 1} {
  set best {}
  set best_cost $join_area
  for {set first 0} {$first < [llength $regions]} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $regions]} {incr second} {
      set box_a [lindex $regions $first 0]
      set box_b [lindex $regions $second 0]
      set cost [expr {[box_area [widen $box_a $box_b]] - [box_area $box_a] - [box_area $box_b]}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $first $second]
      }
    }
  }
  if {$best eq {}} {
    break
  }
  lassign $best first second
  set joined [list [widen [lindex $regions $first 0] [lindex $regions $second 0]] \
    [concat [lindex $regions $first 1] [lindex $regions $second 1]]]
  set regions [lreplace [lreplace $regions $second $second] $first $first $joined]
}

# Snap a box outward to the grid lines
proc grid_span {lines low high} {
  set first 0
  set last [expr {[llength $lines] - 1}]
  for {set index 0} {$index < [llength $lines]} {incr index} {
    if {[lindex $lines $index] <= $low} {
      set first $index
    }
  }
  for {set index [expr {[llength $lines] - 1}]} {$index >= 0} {incr index -1} {
    if {[lindex $lines $index] >= $high} {
      set last $index
    }
  }
  return [list $first $last]
}
set region_index 0
foreach region $regions {
  lassign $region box names
  puts [format "Closing: region %d holds %d nets in %.1f x %.1f um" $region_index [llength $names] \
    [expr {([lindex $box 2] - [lindex $box 0]) / double($dbu)}] [expr {([lindex $box 3] - [lindex $box 1]) / double($dbu)}]]
  incr region_index
}
step_done prepare_route

# Read the router's markers inside a window
# Each marker is returned as its rule and the nets it names.
proc database_net_name {name} {
  set block [ord::get_db_block]
  foreach form [list $name [string map {\\[ [ \\] ]} $name] [string map {[ \\[ ] \\]} $name]] {
    if {[$block findNet $form] ne "NULL"} {
      return $form
    }
  }
  return $name
}

proc database_inst_name {name} {
  set block [ord::get_db_block]
  foreach form [list $name [string map {\\[ [ \\] ]} $name] [string map {[ \\[ ] \\]} $name]] {
    if {[$block findInst $form] ne "NULL"} {
      return $form
    }
  }
  return $name
}

proc read_markers {file window} {
  lassign $window x0 y0 x1 y1
  set markers {}
  set rule ""
  set nets {}
  set insts {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^violation type: (.*)$} $line -> rule]} {
      set nets {}
      set insts {}
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      # Take each name as the report writes it, and match it to the database's
      # own form: read as a Tcl list, u_scale/smaller\[19\] lost its escapes,
      # and a short on that changed net passed for one on untouched nets.
      foreach {source name} [regexp -all -inline {net:(\S+)} $sources] {
        lappend nets [database_net_name $name]
      }
      foreach {source name} [regexp -all -inline {inst:(\S+)} $sources] {
        lappend insts [database_inst_name $name]
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> bx0 by0 bx1 by1 layer]} {
      set scale [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
      if {$bx1 * $scale >= $x0 && $bx0 * $scale <= $x1 && $by1 * $scale >= $y0 && $by0 * $scale <= $y1} {
        set gap [expr {round(min($bx1 - $bx0, $by1 - $by0) * $scale)}]
        lappend markers [list $rule $nets $insts $layer $gap]
      }
    }
  }
  close $handle
  return $markers
}

# Tell a marker of a non-default rule's spacing alone
# The router reads the wire of a net with the tree's double-spacing rule
# without the tapers that let it narrow at a cell pin, and marks it against
# the rails and wires beside it there, though the base's route ended with no
# violation. A spacing marker that involves a net with a non-default rule,
# and whose box is at least the layer's own minimum spacing in both
# directions, is counted apart and left to sign-off's DRC deck. Any other
# marker counts as a violation, and so does a spacing marker narrower than
# the layer's minimum.
proc ndr_spacing_only {rule nets insts layer_name gap} {
  global lifted_rules
  if {$rule ne "Metal Spacing" || [llength $insts] > 0} {
    return 0
  }
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  if {$layer eq "NULL" || $gap < [$layer getSpacing]} {
    return 0
  }
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && ([$net getNonDefaultRule] ne "NULL" || [dict exists $lifted_rules $name])} {
      return 1
    }
  }
  return 0
}

# A recheck marker is no violation: the router's connectivity check merged
# wires of the net there after the pass's last rule check, and marks the spot
# for the next pass. Each round routes its nets from scratch, so on the top's
# ECO 2 one such spot on one net came back in every round, and the stage
# stopped on it. It is counted apart, named in the log, and the written
# database goes to sign-off, whose routing check and DRC deck read every
# shape.

# Keep a copy of every untouched wire
# After the route an untouched net whose wire holds the same entries gets its
# copy back. A net that the router took up and routed again keeps the new
# wire and is listed, since its copy would short the changed nets routed in
# its place (an LVS short in the statistics unit's ECO 1 when only the
# element count was compared). Every entry is read up to the wire's length:
# count gives fewer (33 of the 88 entries of the slice's delaynet_3_clk).
# The router writes a net with a non-default rule back without its rule
# entries and with every point at the default width. Where the rule's widths
# are the layers' own, neither carries a shape, so such a wire is compared
# without them, and its junctions by the position of the entry they name.
proc wire_entries {wire relaxed} {
  set entries {}
  set position {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    set opcode [$wire getOpcode $index]
    set code [expr {$opcode & 0x1f}]
    if {$relaxed && $code == 3} {
      continue
    }
    dict set position $index [llength $entries]
    set data [$wire getData $index]
    if {$code in {1 2}} {
      set data [expr {[dict exists $position $data] ? [dict get $position $data] : "entry $data"}]
    }
    if {$relaxed && $code in {4 5}} {
      set opcode [expr {$opcode & ~0x40}]
    }
    lappend entries [list $opcode $data]
  }
  return $entries
}
proc same_wire {wire copy relaxed} {
  if {!$relaxed && [$wire length] != [$copy length]} {
    return 0
  }
  return [expr {[wire_entries $wire $relaxed] eq [wire_entries $copy $relaxed]}]
}
proc rule_keeps_widths {rule} {
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL" && [$layer_rule getWidth] != [$layer getWidth]} {
      return 0
    }
  }
  return 1
}
set wire_copies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" || [dict exists $reroute [$net getName]]} {
    continue
  }
  set copy [odb::dbWire_create $block]
  $copy append [$net getWire]
  dict set wire_copies [$net getName] $copy
}

# Route each region in detail on its own
# The router tiles the die with its workers, and on a routed die each pass
# took 14 to 36 minutes however few nets had changed. For each region the die
# and the global routing grid shrink to it with a margin, and only its nets
# keep their guides, while every shape stays as it is. With the grid alone
# shrunk, the border workers still reach the die's edges. The router keeps
# the die of its first read, so pin access reads the design afresh for each
# route.
#
# The router's passes end at CLOSE_ROUTE_END_ITER, so that it routes only
# the nets without wires and leaves the others alone. Markers that name
# none of the changed nets stand in the input database already. A marker
# between a changed net and an untouched one takes the untouched net's wire
# away, gives the net its guides back and routes the region again, at most
# CLOSE_ROUTE_ROUNDS times.
set end_iteration $::env(CLOSE_ROUTE_END_ITER)
set rounds $::env(CLOSE_ROUTE_ROUNDS)
# The last round's passes go on to CLOSE_ROUTE_LAST_END_ITER
# A marker between a changed net and a supply shape came back in each round
# of the slice's ECO 2 (3 nm of M3 spacing to VDD on net4252): the changed net
# is routed from scratch each round and took the same track within the first
# passes, while later passes work on the markers with other worker offsets
# and higher costs on the marked spots. Any untouched net that those passes
# change is listed, as every change of the router's is.
set last_end_iteration $::env(CLOSE_ROUTE_LAST_END_ITER)
set access_args {}
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
set eco_markers 0
set old_markers 0
set ndr_markers 0
set recheck_markers 0
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set region_index 0
set access_retries 0

# Lift the non-default rules of the untouched nets for the route
# Read with their rules, the frozen clock nets gave each region route 80 to
# 250 of those spacing markers. The router's set-up of every worker over the
# tree then took most of each pass, and each later pass went back to every
# worker that held a marker, so that a pass over a 48 x 21 um region of the
# slice took 8 to 10 minutes. An untouched net keeps its wire, and its rule
# is given back after the route. A net that joins the route gets its rule
# back first.
set lifted_rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && ![dict exists $reroute [$net getName]]} {
    dict set lifted_rules [$net getName] $rule
    $net setNonDefaultRule NULL
  }
}
puts "Closing: non-default rules of [dict size $lifted_rules] untouched nets lifted for the route"

# Name the pin of the router's last DRT-1231 from this stage's log
# The error that reaches Tcl holds only the message's number.
proc access_failure {message} {
  if {![string match *DRT-1231* $message]} {
    error "Closing: the router stopped: $message"
  }
  set handle [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
  set text [read $handle]
  close $handle
  set pins [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text]
  if {$pins eq {}} {
    error "Closing: DRT-1231 without a pin name in the log"
  }
  return [lindex $pins end]
}

# Find the net of an instance pin or a port, in the database's escaped form
proc pin_net {pin} {
  set block [ord::get_db_block]
  foreach form [list $pin [string map {\\[ [ \\] ]} $pin]] {
    set iterm [$block findITerm $form]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
    set bterm [$block findBTerm $form]
    if {$bterm ne "NULL"} {
      return [$bterm getNet]
    }
  }
  return NULL
}
proc guide_box {net box} {
  foreach guide [$net getGuides] {
    set shape [$guide getBox]
    set box [widen $box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
  }
  return $box
}
# The extent of a net's guides and cells, joined to a box that may be empty
proc net_extent {net box} {
  set shapes {}
  foreach guide [$net getGuides] {
    lappend shapes [$guide getBox]
  }
  foreach iterm [$net getITerms] {
    lappend shapes [[$iterm getInst] getBBox]
  }
  foreach shape $shapes {
    set corners [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    set box [expr {$box eq {} ? $corners : [widen $box $corners]}]
  }
  return $box
}
foreach region $regions {
  lassign $region box names

  # Take the guides of the other regions' nets off
  set other_guides {}
  dict for {name kind} $reroute {
    if {$name in $names} {
      continue
    }
    set net [$block findNet $name]
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
    }
    dict set other_guides $name $guides
    $net clearGuides
  }

  set last_markers {}
  set route_box $box
  set route_count [llength $names]
  for {set round 0} {$round <= $rounds} {incr round} {

    # Shrink the grid to the region, or to the nets of a later round
    lassign [grid_span $grid_x [lindex $route_box 0] [lindex $route_box 2]] first_x last_x
    lassign [grid_span $grid_y [lindex $route_box 1] [lindex $route_box 3]] first_y last_y
    set window [list [lindex $grid_x $first_x] [lindex $grid_y $first_y] [lindex $grid_x $last_x] [lindex $grid_y $last_y]]

    # Keep the die's own edge where the region reaches it
    # A port pin that the window cuts has no access point, and the router
    # then stops (DRT-1231 on the slice's core_reset and scan_in pins).
    foreach side {0 1} {
      if {[lindex $route_box $side] <= [lindex $die_box $side]} {
        lset window $side [lindex $die_box $side]
      }
    }
    foreach side {2 3} {
      if {[lindex $route_box $side] >= [lindex $die_box $side]} {
        lset window $side [lindex $die_box $side]
      }
    }
    puts [format "Closing: region %d round %d, %d nets, %d without a wire, %.2f %.2f %.2f %.2f um, %d x %d gcells" \
      $region_index $round [llength $names] $route_count {*}[lmap value $window {expr {$value / double($dbu)}}] \
      [expr {$last_x - $first_x}] [expr {$last_y - $first_y}]]
    $block setDieArea [odb::new_Rect {*}$window]
    $grid resetGrid
    $grid addGridPatternX [lindex $window 0] [expr {$last_x - $first_x}] $step_x
    $grid addGridPatternY [lindex $window 1] [expr {$last_y - $first_y}] $step_y

    # Route
    set drc_file $reports/close_route_drc_${region_index}_${round}.rpt
    pin_access {*}$access_args
    step_done "pin_access_${region_index}_$round"
    set failed [catch {detailed_route -no_pin_access -output_drc $drc_file \
      -droute_end_iter [expr {$round == $rounds ? $last_end_iteration : $end_iteration}] \
      -verbose 1 {*}$access_args} message]
    $block setDieArea [odb::new_Rect {*}$die_box]
    step_done "route_${region_index}_$round"

    # Route the net of a pin without access point again
    # The router can stop on a pin of an untouched net beside the new cells
    # (DRT-1231 in the slice's ECO 2). That net loses its wire, gets its
    # guides back and the region is routed again, at most
    # CLOSE_ACCESS_RETRIES times in all.
    if {$failed} {
      set pin [access_failure $message]
      set net [pin_net $pin]
      if {$net eq "NULL" || [dict exists $reroute [$net getName]] || $access_retries >= $::env(CLOSE_ACCESS_RETRIES)} {
        error "Closing: the router stopped in region $region_index round $round ($message, pin $pin), no retry left"
      }
      incr access_retries
      set name [$net getName]
      if {[dict exists $lifted_rules $name]} {
        $net setNonDefaultRule [dict get $lifted_rules $name]
        dict unset lifted_rules $name
      }
      puts "Closing: pin $pin has no access point; $name is routed again (retry $access_retries)"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      if {[dict exists $kept_guides $name]} {
        foreach guide [dict get $kept_guides $name] {
          odb::dbGuide_create $net {*}$guide
        }
        dict unset kept_guides $name
      }
      dict set reroute $name access
      lappend names $name
      lassign [guide_box $net $box] x0 y0 x1 y1
      set box [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
      lassign [net_extent $net {}] x0 y0 x1 y1
      set route_box [widen $route_box [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]]
      incr route_count
      incr round -1
      continue
    }

    # Sort the markers
    set neighbours {}
    set eco_count 0
    set old_count 0
    set ndr_count 0
    set recheck_count 0
    set markers_on_changes {}
    foreach marker [read_markers $drc_file $window] {
      # A marker on a new or moved cell counts as a change too. The slice's new
      # flag register was placed under the M2 wires of two untouched nets,
      # and its shorts were left for sign-off's routing and LVS checks.
      lassign $marker rule nets insts layer gap
      if {[ndr_spacing_only $rule $nets $insts $layer $gap]} {
        incr ndr_count
        continue
      }
      if {$rule eq "Recheck"} {
        incr recheck_count
        puts "Closing: recheck marker of [join $nets { }] on $layer, left to sign-off's routing and DRC checks"
        continue
      }
      set touches_change 0
      foreach name $nets {
        if {[dict exists $reroute $name]} {
          set touches_change 1
        }
      }
      foreach name $insts {
        if {[dict exists $changes $name]} {
          set touches_change 1
        }
      }
      if {!$touches_change} {
        incr old_count
        continue
      }
      incr eco_count
      lappend markers_on_changes [list $rule [lsort $nets] [lsort $insts] $layer $gap]
      # A clock net of the frozen tree is routed again only if it changed, or
      # if it alone meets a changed cell. The router takes a net with a wire
      # as fixed and cannot move a cell: in the top's ECO 2 the M2 wire of the
      # untouched clknet_0_hclk shorted a new register, and the same marker
      # came back in three rounds of 24 minutes each.
      set chosen {}
      set frozen {}
      foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        if {([$net getNonDefaultRule] eq "NULL" && ![dict exists $lifted_rules $name]) || [dict exists $reroute $name]} {
          dict set chosen $name $net
        } else {
          dict set frozen $name $net
        }
      }
      if {[dict size $chosen] == 0} {
        set chosen $frozen
      }
      dict for {name net} $chosen {
        dict set neighbours $name $net
      }
    }
    puts "Closing: region $region_index round $round, $eco_count markers on changed nets, $old_count on untouched nets only, $ndr_count of non-default spacing only, $recheck_count to recheck"
    if {$eco_count == 0 || $round == $rounds} {
      break
    }

    # Go on to the last round when a round changed nothing
    # The router is deterministic: in the slice's ECO 2 rounds 1 and 2 wrote
    # the same report, each in 15 minutes, and only the last round's longer
    # run of passes can then move the marker.
    set markers_on_changes [lsort $markers_on_changes]
    if {$markers_on_changes eq $last_markers && $round < $rounds - 1} {
      puts "Closing: region $region_index round $round left the markers of the round before; the last round follows"
      set round [expr {$rounds - 1}]
    }
    set last_markers $markers_on_changes

    # Route every signal net of those markers again
    # The router takes a net with a wire as fixed, so changed nets lose their
    # new wires too. Only these nets are without a wire in the next round, so
    # its window shrinks to their extent with the region's margin: on the
    # top's ECO 2 each later round had routed one or two nets over the whole
    # 395 x 214 um region in 24 minutes.
    set route_box {}
    dict for {name net} $neighbours {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      if {[dict exists $lifted_rules $name]} {
        $net setNonDefaultRule [dict get $lifted_rules $name]
        dict unset lifted_rules $name
      }
      if {[dict exists $other_guides $name]} {
        foreach guide [dict get $other_guides $name] {
          odb::dbGuide_create $net {*}$guide
        }
        dict unset other_guides $name
      }
      if {[dict exists $reroute $name]} {
        set route_box [net_extent $net $route_box]
        continue
      }
      if {[dict exists $kept_guides $name]} {
        foreach guide [dict get $kept_guides $name] {
          odb::dbGuide_create $net {*}$guide
        }
        dict unset kept_guides $name
      }
      dict set reroute $name neighbour
      lappend names $name
      lassign [guide_box $net $box] x0 y0 x1 y1
      set box [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
      set route_box [net_extent $net $route_box]
      puts "Closing: $name shares a marker with a changed net and is routed again"
    }
    set route_count [dict size $neighbours]
    lassign $route_box x0 y0 x1 y1

    # Keep the guides of the region's routed nets off in the next round
    # Their guides would reach out of its window.
    foreach name $names {
      if {[dict exists $neighbours $name] || [dict exists $other_guides $name]} {
        continue
      }
      set net [$block findNet $name]
      set guides {}
      foreach guide [$net getGuides] {
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
      }
      if {$guides ne {}} {
        dict set other_guides $name $guides
        $net clearGuides
      }
    }
    set route_box [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
  }
  incr eco_markers $eco_count
  incr old_markers $old_count
  incr ndr_markers $ndr_count
  incr recheck_markers $recheck_count

  # Restore the grid and the other guides
  $grid resetGrid
  $grid addGridPatternX [lindex $grid_x 0] [expr {[llength $grid_x] - 1}] $step_x
  $grid addGridPatternY [lindex $grid_y 0] [expr {[llength $grid_y] - 1}] $step_y
  dict for {name guides} $other_guides {
    set net [$block findNet $name]
    foreach guide $guides {
      odb::dbGuide_create $net {*}$guide
    }
  }
  incr region_index
}
dict for {name guides} $kept_guides {
  set net [$block findNet $name]
  foreach guide $guides {
    odb::dbGuide_create $net {*}$guide
  }
}
# Give the untouched nets their rules back
dict for {name rule} $lifted_rules {
  [$block findNet $name] setNonDefaultRule $rule
}

# Put the untouched wires back
set restored 0
dict for {name copy} $wire_copies {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {![dict exists $reroute $name]} {
    set rule [$net getNonDefaultRule]
    set relaxed [expr {$rule ne "NULL" && [rule_keeps_widths $rule]}]
    if {$wire eq "NULL" || ![same_wire $wire $copy $relaxed]} {
      dict set reroute $name router
      puts "Closing: the router changed the wire of $name"
    } else {
      odb::dbWire_destroy $wire
      [odb::dbWire_create $net] append $copy
      incr restored
    }
  }
  odb::dbWire_destroy $copy
}
puts "Closing: $restored untouched wires restored from their copies"
set route_violations $eco_markers
puts "Closing: $eco_markers markers on changed nets and $old_markers on untouched nets only after the route, and $ndr_markers of non-default spacing only and $recheck_markers to recheck, left to sign-off's checks"

# Fill again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
step_done fill

# List the changes
set unrouted {}
dict for {name kind} $reroute {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}
proc stored_name {name} {
  global stored_names
  return [expr {[dict exists $stored_names $name] ? [dict get $stored_names $name] : $name}]
}
set list_file [open $reports/close_changes.txt w]
puts $list_file "# instances: name, change"
dict for {name kind} $changes {
  puts $list_file "instance [stored_name $name] $kind"
}
puts $list_file "# nets routed again: name, reason"
dict for {name kind} $reroute {
  puts $list_file "net [stored_name $name] $kind"
}
# A net that an edit removed, such as the output of a clock delay stage that
# the top's clock balance took out, is listed as removed.
set removed_nets 0
dict for {name pins} $pins_before {
  if {[$block findNet $name] eq "NULL"} {
    puts $list_file "net [stored_name $name] removed"
    incr removed_nets
  }
}
close $list_file
puts "Closing: [dict size $changes] instances, [dict size $reroute] nets routed again and $removed_nets removed nets listed in close_changes.txt"
puts "Closing: $route_violations routing violations, [llength $unrouted] listed nets without a wire"

# Put the escaped names back and write the result
foreach {object name} $escaped_names {
  $object rename $name
}
write_db $results/7_close.odb
write_sdc -no_timestamp $results/7_close.sdc
write_verilog $results/7_close.v -remove_cells [find_physical_only_masters]
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/7_close.def
step_done write

# Time the result on its own extraction
foreach {object name} $escaped_names {
  regsub -all {\\/} $name / plain
  $object rename $plain
}
# The writer's divider is the slash that the plain names hold, so the SPEF
# is given sign-off's divider before it is read back.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/7_close.spef
set handle [open $results/7_close.spef]
set text [read $handle]
close $handle
regsub {\*DIVIDER /} $text {*DIVIDER |} text
set handle [open $results/7_close.spef w]
puts -nonewline $handle $text
close $handle
sta::set_path_divider |
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/7_close.spef
}
sta::set_path_divider /
report_closing after
step_done report_after

foreach {name seconds} $step_times {
  puts [format "Closing: time %-26s %6d s" $name $seconds]
}
if {$route_violations > 0 || $unrouted ne {}} {
  error "Closing: the route left $route_violations violations and [llength $unrouted] unrouted nets"
}
