# Max-select loop timing

set label $::env(LOOP_LABEL)
set pattern $::env(LOOP_REGISTERS)
set out $::env(LOOP_OUT)
file mkdir $out
puts "Loop: $label, [ord::thread_count] threads, registers $pattern"

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc capture {args} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $args} result]
  set text [sta::redirect_string_end]
  if {$status} {
    puts -nonewline $text
    error $result
  }
  return $text
}

# Load the slow corner and the routed database
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(LOOP_ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
puts "Loop: read $::env(LOOP_ODB)"

# Read every escaped name in its plain form
# Under a kept module the tree builder escapes the slashes in its names, and
# sign-off's parasitics carry the plain form.
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
  }
}

# Read sign-off's parasitics and the functional constraints
set spef $::env(LOOP_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
puts "Loop: read $spef"
set ::clock_tree_built 1
read_sdc $::env(SMB_FUNC_SDC)
set_propagated_clock [all_clocks]

# Find the loop registers
set registers {}
foreach cell [get_cells -quiet $pattern] {
  if {[[[sta::sta_to_db_inst $cell] getMaster] isSequential]} {
    lappend registers $cell
  }
}
if {$registers eq {}} {
  fail "no register matches $pattern in $::env(LOOP_ODB)"
}
set data_pins [get_pins -of_objects $registers -filter "name == D"]
puts "Loop: [llength $registers] registers, [llength $data_pins] data pins"

# Check that every loaded net has parasitics
# A SPEF of another database reads with at most a few warnings, and leaves
# the nets that differ partly or wholly without parasitics. Dummy clock loads
# drive nothing and are left out.
set annotation [capture report_parasitic_annotation -report_unannotated]
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
set loaded {}
set section ""
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[regexp {^Found \d+ (unannotated|partially)} $name -> section] || $name eq "" || $section ne "unannotated"} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {![llength $net]} {
    set net [get_nets -quiet $name]
  }
  if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend loaded $name
  }
}
if {$partial || [llength $loaded]} {
  fail "$partial drivers partly and [llength $loaded] loaded drivers wholly without parasitics in $spef"
}
puts "Loop: every loaded net has parasitics"

# Find the worst setup path from the loop registers back to them
set ends [sta::find_timing_paths -path_delay max -from $registers -to $data_pins -group_path_count 1 -endpoint_path_count 1]
if {$ends eq {}} {
  fail "no setup path from $pattern to $pattern"
}

# Read the path at once, because the next search frees it
set worst [lindex $ends 0]
set slack [sta::time_sta_ui [$worst slack]]
set arrival [sta::time_sta_ui [$worst data_arrival_time]]
set required [sta::time_sta_ui [$worst data_required_time]]
set startpoint [get_full_name [get_property $worst startpoint]]
set endpoint [get_full_name [get_property $worst endpoint]]

# List the cells of its data part, with the arrival at each output
set path_cells {}
foreach point [get_property $worst points] {
  set pin [get_property $point pin]
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[sta::pin_direction $pin] eq "output" || ![dict exists $path_cells $name]} {
    dict set path_cells $name [get_property $point arrival]
  }
}
set depth 0
foreach name [dict keys $path_cells] {
  if {![[[sta::sta_to_db_inst [get_cells $name]] getMaster] isSequential]} {
    incr depth
  }
}

# Find the worst setup path into the loop registers from any start point
# Max select also starts at the forwarding choice and the captured maxima.
set entry [lindex [sta::find_timing_paths -path_delay max -to $data_pins -group_path_count 1 -endpoint_path_count 1] 0]
set entry_slack [sta::time_sta_ui [$entry slack]]
set entry_startpoint [get_full_name [get_property $entry startpoint]]
puts [format "Loop: %s worst path into the loop registers from %s, slack %.1f ps" $label $entry_startpoint $entry_slack]

# Locate a cell by its centre in microns
# Names come in the timer's form, and the database escapes their brackets.
proc centre {name} {
  set box [[[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]]
}

proc box_of {names} {
  set xs {}
  set ys {}
  foreach name $names {
    lassign [centre $name] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Write the worst loop path, the five worst loop endpoints and the worst path from any start
set report [open $out/loop_$label.rpt w]
puts $report [capture report_checks -path_delay max -from $registers -to $data_pins -fields {fanout cap slew} -digits 1]
puts $report [capture report_checks -path_delay max -from $registers -to $data_pins -group_path_count 5 -endpoint_path_count 1 -format end]
puts $report [capture report_checks -path_delay max -to $data_pins -fields {fanout cap slew} -digits 1]
puts $report [format "%-44s %-22s %8s %16s" cell master arrival "centre (um)"]
foreach {name time} $path_cells {
  lassign [centre $name] x y
  puts $report [format "%-44s %-22s %8.1f %7.2f %8.2f" $name [get_property [get_cells $name] ref_name] $time $x $y]
}
close $report
puts [format "Loop: %s worst path %s to %s, slack %.1f ps, arrival %.1f ps, %d cells between the registers" \
  $label $startpoint $endpoint $slack $arrival $depth]

# Keep the figures for the comparison
set figures [list label $label odb $::env(LOOP_ODB) registers [llength $registers] slack $slack arrival $arrival \
  required $required depth $depth startpoint $startpoint endpoint $endpoint \
  entry_slack $entry_slack entry_startpoint $entry_startpoint path_box [box_of [dict keys $path_cells]] \
  register_box [box_of [lmap cell $registers {get_full_name $cell}]]]
set summary [open $out/loop_$label.txt w]
puts $summary $figures
close $summary

if {![info exists ::env(LOOP_BEFORE)] || $::env(LOOP_BEFORE) eq ""} {
  puts "Loop: $label done"
  exit 0
}

# Read the instances of the database before the ECO
# Cells without signal pins (fill, taps) are left out, since the closing stage
# places the fill again under new names. Names are kept in the timer's form.
proc plain_name {name} {
  return [string map {\\/ / \\[ [ \\] ]} $name]
}

proc logic_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        dict set cells [plain_name [$inst getName]] [list [$master getName] [$inst getLocation]]
        break
      }
    }
  }
  return $cells
}
set before_db [odb::dbDatabase_create]
odb::read_db $before_db $::env(LOOP_BEFORE_ODB)
set before_cells [logic_cells [[$before_db getChip] getBlock]]
set after_cells [logic_cells $block]
puts "Loop: [dict size $before_cells] logic cells in $::env(LOOP_BEFORE_ODB), [dict size $after_cells] here"

# Sort the cells into added, removed, resized and moved
set added {}
set others {}
dict for {name now} $after_cells {
  if {![dict exists $before_cells $name]} {
    lappend added $name
  } elseif {[lindex [dict get $before_cells $name] 0] ne [lindex $now 0]} {
    lappend others "$name resized"
  } elseif {[lindex [dict get $before_cells $name] 1] ne [lindex $now 1]} {
    lappend others "$name moved"
  }
}
dict for {name then} $before_cells {
  if {![dict exists $after_cells $name]} {
    lappend others "$name removed"
  }
}
if {$added eq {}} {
  fail "no cell of $::env(LOOP_ODB) is missing from $::env(LOOP_BEFORE_ODB)"
}

# Hold the comparison to the closing stage's own list
if {[info exists ::env(LOOP_CHANGES)] && $::env(LOOP_CHANGES) ne ""} {
  set listed {}
  set handle [open $::env(LOOP_CHANGES)]
  foreach line [split [read $handle] \n] {
    if {[lindex $line 0] eq "instance" && [lindex $line 2] eq "added"} {
      lappend listed [plain_name [lindex $line 1]]
    }
  }
  close $handle
  if {[lsort $listed] ne [lsort $added]} {
    fail "the change list names [llength $listed] added cells and the databases differ by [llength $added]"
  }
  puts "Loop: the change list names the same [llength $listed] added cells"
}

# Measure each new cell's distance to the nearest cell of the worst loop path
# Distances are Manhattan, between cell centres.
set placement {}
foreach name [lsort $added] {
  lassign [centre $name] x y
  set nearest ""
  set distance Inf
  foreach loop_cell [dict keys $path_cells] {
    lassign [centre $loop_cell] loop_x loop_y
    set length [expr {abs($x - $loop_x) + abs($y - $loop_y)}]
    if {$length < $distance} {
      set distance $length
      set nearest $loop_cell
    }
  }
  lappend placement [list $name [lindex [dict get $after_cells $name] 0] $x $y $distance $nearest]
}
set placement [lsort -real -index 4 $placement]

# Time the worst path through the new cells
set new_pins [get_pins -of_objects [get_cells $added] -filter "direction == output"]
set branch [lindex [sta::find_timing_paths -path_delay max -through $new_pins -group_path_count 1 -endpoint_path_count 1] 0]
set branch_line "No timed path runs through the new cells"
if {$branch ne ""} {
  set branch_line [format "Worst path through the new cells: %s -> %s, slack %.1f ps, arrival %.1f ps" \
    [get_full_name [get_property $branch startpoint]] [get_full_name [get_property $branch endpoint]] \
    [sta::time_sta_ui [$branch slack]] [sta::time_sta_ui [$branch data_arrival_time]]]
}
puts "Loop: $branch_line"

# Write the table
set handle [open $::env(LOOP_BEFORE)]
set before [read $handle]
close $handle
set table [open $out/loop_report.txt w]
puts $table "Max-select loop at SS, registers $pattern, sign-off parasitics"
puts $table ""
puts $table [format "%-8s %9s %11s %11s %6s  %s" database "slack ps" "arrival ps" "required ps" depth "worst path"]
foreach row [list $before $figures] {
  puts $table [format "%-8s %9.1f %11.1f %11.1f %6d  %s -> %s" [dict get $row label] [dict get $row slack] \
    [dict get $row arrival] [dict get $row required] [dict get $row depth] [dict get $row startpoint] [dict get $row endpoint]]
}
puts $table ""
foreach row [list $before $figures] {
  puts $table [format "%-8s worst path into the loop registers from any start point: %.1f ps, from %s" \
    [dict get $row label] [dict get $row entry_slack] [dict get $row entry_startpoint]]
}
puts $table [format "Loop registers: %d, centres within %.2f %.2f %.2f %.2f um" [dict get $figures registers] {*}[dict get $figures register_box]]
puts $table [format "Worst %s path cells: centres within %.2f %.2f %.2f %.2f um" $label {*}[dict get $figures path_box]]
puts $table $branch_line
puts $table ""
puts $table "[llength $added] cells added by the ECO, nearest first"
puts $table [format "%-36s %-22s %16s %9s  %s" cell master "centre (um)" "to loop" "nearest loop cell"]
foreach row $placement {
  lassign $row name master x y distance nearest
  puts $table [format "%-36s %-22s %7.2f %8.2f %9.2f  %s" $name $master $x $y $distance $nearest]
}
puts $table ""
puts $table "[llength $others] cells removed, resized or moved"
foreach line $others {
  puts $table $line
}
close $table
puts "Loop: [llength $added] added cells, [llength $others] removed, resized or moved"
puts "Loop: wrote $out/loop_report.txt"
