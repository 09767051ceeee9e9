# ECO mapping onto spare cells

# Spare selection, used by eco_gate and eco_flop while ::eco_spares is set
# A spare is free while its output is open and every input is on a tie cell.
# It is taken for an ECO cell of the same function and threshold voltage, at
# any drive strength, and never moves.

proc eco_spare_kind {master_name} {
  if {![regexp {^([A-Z0-9]+?)x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} $master_name -> function vt]} {
    return [list $master_name ?]
  }
  return [list $function [dict get {L LVT R RVT SL SLVT} $vt]]
}

proc eco_spare_free {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        return 0
      }
    }
  }
  return 1
}

proc eco_spare_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_spare_site {name} {
  if {[regexp {^spare_(.*)_(\d+)_\w+$} $name -> site cluster]} {
    return [list $site $cluster]
  }
  return [list unknown 0]
}

# Find the clock port behind a clock net, through buffers and clock gates
proc eco_spare_clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return -
    }
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      return -
    }
    set net [$input getNet]
  }
  return -
}

# Collect the free spares by kind
# A spare flop counts for the clock of its site in the level's spares.tcl, and
# on the grid for the clock of the nearest register of the logic.
proc eco_spare_pool {site_clocks} {
  set block [ord::get_db_block]
  set registers {}
  set spares {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]]} {
      if {![string match TIE* [$master getName]] && [eco_spare_free $inst]} {
        lappend spares $inst
      }
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend registers $inst
    }
  }
  set ::eco_spare_free {}
  set ::eco_spare_clock {}
  set ::eco_spare_available {}
  set ::eco_spare_total {}
  foreach inst $spares {
    set kind [eco_spare_kind [[$inst getMaster] getName]]
    dict lappend ::eco_spare_free $kind $inst
    set clock -
    set site [lindex [eco_spare_site [$inst getName]] 0]
    if {[[$inst getMaster] isSequential] && [dict exists $site_clocks $site]} {
      set clock [dict get $site_clocks $site]
    } elseif {[[$inst getMaster] isSequential]} {
      lassign [eco_spare_centre $inst] x y
      set best -1
      foreach register $registers {
        lassign [$register getLocation] register_x register_y
        set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
        if {$best < 0 || $distance < $best} {
          set best $distance
          set nearest $register
        }
      }
      if {$best >= 0} {
        set clock [eco_spare_clock_port [[$nearest findITerm CLK] getNet]]
      }
    }
    dict set ::eco_spare_clock $inst $clock
    dict incr ::eco_spare_total $kind
    dict incr ::eco_spare_available [list $site {*}$kind $clock]
  }
  puts "Spare map: [llength $spares] free spares of [dict size $::eco_spare_free] kinds"
}

# Find the mean position of the cells and ports on a cell's nets
# Drivers of the inputs and loads of the output count. Tie cells, macros and
# cells not placed yet are left out, as eco_place leaves them out.
proc eco_spare_point {inputs output {self NULL}} {
  set xs {}
  set ys {}
  set nets {}
  foreach {pin net} $inputs {
    lappend nets $net input
  }
  if {$output ne ""} {
    lappend nets $output output
  }
  foreach {net side} $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst eq $self || ![$inst isPlaced] || [[$inst getMaster] isBlock]
          || [string match TIE* [[$inst getMaster] getName]] || ($side eq "input") != [$iterm isOutputSignal]} {
        continue
      }
      lassign [eco_spare_centre $inst] x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      if {[$box xMax] > [$box xMin]} {
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  if {[llength $xs] == 0} {
    return ""
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Take the nearest free spare of a master's function and threshold voltage
# A flop takes a spare counted for its own clock when one is within reach.
# A miss is recorded with its figure and returns nothing, so that the script
# goes on and every miss of the ECO is listed.
proc eco_spare_nearest {candidates master_name x y} {
  set best ""
  set best_distance -1
  foreach spare $candidates {
    lassign [eco_spare_centre $spare] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance
        || ($distance == $best_distance && [[$spare getMaster] getName] eq $master_name)} {
      set best $spare
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

proc eco_spare_take {master_name name x y {clock -}} {
  set kind [eco_spare_kind $master_name]
  set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set candidates [expr {[dict exists $::eco_spare_free $kind] ? [dict get $::eco_spare_free $kind] : {}}]
  set own {}
  foreach spare $candidates {
    if {[dict get $::eco_spare_clock $spare] eq $clock} {
      lappend own $spare
    }
  }
  lassign [eco_spare_nearest $own $master_name $x $y] best best_distance
  if {$best eq "" || $best_distance > $::eco_spare_reach} {
    lassign [eco_spare_nearest $candidates $master_name $x $y] best best_distance
  }
  set where [format "(%.2f, %.2f)" [expr {$x / $micron}] [expr {$y / $micron}]]
  if {$best eq ""} {
    set total [expr {[dict exists $::eco_spare_total $kind] ? [dict get $::eco_spare_total $kind] : 0}]
    lappend ::eco_spare_misses [format "%s: no free %s %s spare left, %d free before the edit" $name {*}$kind $total]
  } elseif {$best_distance > $::eco_spare_reach} {
    lappend ::eco_spare_misses [format "%s: no free %s %s spare within %.1f um of %s, nearest %s at %.1f um" \
      $name {*}$kind [expr {$::eco_spare_reach / $micron}] $where [$best getName] [expr {$best_distance / $micron}]]
  }
  if {$best eq "" || $best_distance > $::eco_spare_reach} {
    lappend ::eco_spare_missed $name
    puts "Spare map: MISS [lindex $::eco_spare_misses end]"
    return ""
  }
  dict set ::eco_spare_free $kind [lsearch -all -inline -not -exact $candidates $best]
  lappend ::eco_spare_used [list $name $master_name $best $x $y]
  puts [format "Spare map: %s (%s) on %s (%s), %.2f um from %s" $name $master_name [$best getName] \
    [[$best getMaster] getName] [expr {$best_distance / $micron}] $where]
  return $best
}

# Move a spare's input from its tie to an ECO net
proc eco_spare_connect {spare pin net} {
  set iterm [$spare findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: [$spare getName] ([[$spare getMaster] getName]) has no pin $pin"
  }
  set tie [$iterm getNet]
  if {$tie ne "NULL"} {
    $iterm disconnect
    dict lappend ::eco_spare_cuts $spare "$pin [$tie getName]"
  }
  $iterm connect $net
}

# A gate whose nets reach nothing placed yet is added as a cell for now,
# placed by the script, and takes its spare after the script.
proc eco_spare_gate {master signal inputs output} {
  set point [eco_spare_point $inputs $output]
  if {$point eq ""} {
    puts "Spare map: ${signal}_gate waits for its place"
    return ""
  }
  set spare [eco_spare_take $master ${signal}_gate {*}$point]
  if {$spare eq ""} {
    return ""
  }
  foreach {pin net} $inputs {
    eco_spare_connect $spare $pin $net
  }
  if {$output eq ""} {
    set output [odb::dbNet_create [ord::get_db_block] $signal]
  }
  [$spare findITerm Y] connect $output
  return $spare
}

# Join a spare flop to its neighbour's clock leaf and scan enable, and link it into the chain after it
proc eco_spare_flop {master name data neighbour} {
  set leaf [[$neighbour findITerm CLK] getNet]
  set clock [eco_spare_clock_port $leaf]
  set spare [eco_spare_take $master $name {*}[eco_spare_centre $neighbour] $clock]
  if {$spare eq ""} {
    return ""
  }
  set sinks [llength [$leaf getITerms]]
  foreach pin {CLK SE} {
    eco_spare_connect $spare $pin [[$neighbour findITerm $pin] getNet]
  }
  eco_spare_connect $spare D $data
  regsub {\$.*} $name "" signal
  set output [odb::dbNet_create [ord::get_db_block] "[string map {[ _ ] {}} $signal]_qn"]
  [$spare findITerm QN] connect $output

  set link [[$neighbour findITerm QN] getNet]
  set next -
  foreach iterm [$link getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [eco_scan_flop [$iterm getInst]]} {
      $iterm disconnect
      $iterm connect $output
      set next [[$iterm getInst] getName]
      break
    }
  }
  eco_spare_connect $spare SI $link
  dict set ::eco_spare_flops $spare [list $name [$leaf getName] $sinks [llength [$leaf getITerms]] \
    $clock [$neighbour getName] $next]
  return $spare
}

# Load the slow corner for the timed level, and the database
set out $::env(SPARE_MAP_OUT)
file mkdir $out
set failures {}
set loop_pattern [expr {[info exists ::env(SPARE_MAP_LOOP)] ? $::env(SPARE_MAP_LOOP) : ""}]
set end_pattern [expr {[info exists ::env(SPARE_MAP_ENDS)] ? $::env(SPARE_MAP_ENDS) : ""}]
puts "Spare map: [ord::thread_count] threads, reach $::env(SPARE_MAP_REACH) um"

if {$loop_pattern ne ""} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
  }
}
read_db $::env(SPARE_MAP_ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set ::eco_spare_reach [expr {$::env(SPARE_MAP_REACH) * $micron}]
puts "Spare map: read $::env(SPARE_MAP_ODB)"

# Keep every instance's master and place
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Time the branch at the slow corner on placement parasitics
proc capture {args} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $args} result]
  set text [sta::redirect_string_end]
  if {$status} {
    error $result
  }
  return $text
}

proc worst_path {args} {
  set ends [sta::find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {$ends eq {}} {
    return {}
  }
  set path [lindex $ends 0]
  set cells 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[sta::pin_direction $pin] eq "output" && [get_full_name [get_cells -of_objects $pin]] in $::eco_cells} {
      incr cells
    }
  }
  return [list slack [sta::time_sta_ui [$path slack]] arrival [sta::time_sta_ui [$path data_arrival_time]] \
    start [get_full_name [get_property $path startpoint]] end [get_full_name [get_property $path endpoint]] cells $cells]
}

proc data_pins {pattern} {
  set registers {}
  foreach cell [get_cells -quiet $pattern] {
    if {[[[sta::sta_to_db_inst $cell] getMaster] isSequential]} {
      lappend registers $cell
    }
  }
  return [list $registers [get_pins -quiet -of_objects $registers -filter "name == D"]]
}

proc time_branch {label} {
  global loop_pattern end_pattern out
  estimate_parasitics -placement
  lassign [data_pins $loop_pattern] loop_registers loop_pins
  lassign [data_pins $end_pattern] end_registers end_pins
  if {$loop_registers eq {} || $end_registers eq {}} {
    puts "FAIL: no register matches $loop_pattern or $end_pattern"
    exit 1
  }
  set rows [list [list "loop registers to loop registers" [worst_path -from $loop_registers -to $loop_pins]] \
    [list "any start to the loop registers" [worst_path -to $loop_pins]] \
    [list "any start to $end_pattern" [worst_path -to $end_pins]]]
  set report [open $out/spare_map_timing_$label.rpt w]
  puts $report [capture report_checks -path_delay max -to $end_pins -fields {fanout cap slew} -digits 1]
  if {$::eco_cells ne {}} {
    set eco_pins [get_pins -of_objects [get_cells $::eco_cells] -filter "direction == output"]
    lappend rows [list "through the ECO cells" [worst_path -through $eco_pins]]
    puts $report [capture report_checks -path_delay max -through $eco_pins -fields {fanout cap slew} -digits 1]
  }
  close $report
  lappend rows [list "whole level" [worst_path]]
  return $rows
}

set ::eco_cells {}
if {$loop_pattern ne ""} {
  read_sdc $::env(SMB_FUNC_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set timing(base) [time_branch base]
}

# Run the ECO scripts in spare mode
# SPARE_MAP_NEW_CELLS = 1 runs them as release 1.0 did, adding cells where
# eco_place puts them without legalizing, as a timing reference for the branch.
set new_cells [expr {[info exists ::env(SPARE_MAP_NEW_CELLS)] && $::env(SPARE_MAP_NEW_CELLS) eq "1"}]
if {!$new_cells} {
  set ::eco_spares 1
}
set ::eco_spare_used {}
set ::eco_spare_misses {}
set ::eco_spare_cuts {}
set ::eco_spare_flops {}
set ::eco_spare_missed {}
set spare_sites {}
if {[file exists $::env(DESIGN_DIR)/spares.tcl]} {
  source $::env(DESIGN_DIR)/spares.tcl
}
set site_clocks {}
dict for {site description} $spare_sites {
  if {[dict exists $description clock]} {
    dict set site_clocks $site [dict get $description clock]
  }
}
eco_spare_pool $site_clocks
set available $::eco_spare_available
foreach script $::env(ECO_TCL) {
  puts "Spare map: $script on $::env(SPARE_MAP_ODB)"
  if {[catch {source $script} message]} {
    puts $::errorInfo
    lappend failures "[file tail $script] stopped: $message"
    break
  }
}

# Read the unit again, since the slice's script sets micron to an integer
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Take a spare for each cell added during the scripts
# These are the gates that waited for their place, and cells that a script
# creates outside eco_gate, such as the slice's port inverter. Each moves
# onto the nearest spare of its kind around its own place, with every connection.
foreach inst [expr {$new_cells ? {} : [$block getInsts]}] {
  set name [$inst getName]
  if {[dict exists $before $name] || [[$inst getMaster] isBlock] || $name in $::eco_spare_missed} {
    continue
  }
  set master_name [[$inst getMaster] getName]
  set point [eco_spare_centre $inst]
  if {![$inst isPlaced]} {
    set point ""
  }
  set clock -
  if {[$inst findITerm CLK] ne "NULL" && [[$inst findITerm CLK] getNet] ne "NULL"} {
    set clock [eco_spare_clock_port [[$inst findITerm CLK] getNet]]
  }
  set spare [expr {$point eq "" ? "" : [eco_spare_take $master_name $name {*}$point $clock]}]
  if {$spare eq ""} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    if {[$iterm isOutputSignal]} {
      [$spare findITerm $pin] connect $net
    } else {
      eco_spare_connect $spare $pin $net
    }
  }
  odb::dbInst_destroy $inst
  puts "Spare map: $name moved onto [$spare getName]"
}

# Check that the edit is metal only
# A partition rebuilt on its ECO view keeps its place and outline.
set after {}
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![dict exists $before $name]} {
    lappend added $name
    if {!$new_cells && $name ni $::eco_spare_missed} {
      lappend failures "$name ([$master getName]) added"
    }
    continue
  }
  lassign [dict get $before $name] old_master location orient
  if {$old_master ne [$master getName]} {
    set old [[ord::get_db] findMaster $old_master]
    if {![$master isBlock] || ($old ne "NULL" && ([$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]))} {
      lappend failures "$name changed from $old_master to [$master getName]"
    }
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    lappend failures "$name moved"
  }
  dict set after $name 1
}
foreach name [dict keys $before] {
  if {![dict exists $after $name]} {
    lappend failures "$name removed"
  }
}
foreach miss $::eco_spare_misses {
  lappend failures $miss
}

# Check each taken spare's output
foreach row $::eco_spare_used {
  set spare [lindex $row 2]
  foreach iterm [$spare getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] < 2 && [llength [$net getBTerms]] == 0)} {
        lappend failures "[$spare getName] taken for [lindex $row 0] drives nothing"
      }
    }
  }
}

# Read the 1.0 ECO cells for comparison
set reference {}
if {[info exists ::env(SPARE_MAP_REFERENCE)] && $::env(SPARE_MAP_REFERENCE) ne ""} {
  set reference_db [odb::dbDatabase_create]
  odb::read_db $reference_db $::env(SPARE_MAP_REFERENCE)
  set reference [[$reference_db getChip] getBlock]
  puts "Spare map: 1.0 cells from $::env(SPARE_MAP_REFERENCE)"
}

proc reference_cell {name} {
  if {$::reference eq ""} {
    return NULL
  }
  set inst [$::reference findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$::reference findInst $name]
  }
  return $inst
}

# Start the report
set lines {}
lappend lines "# Generated by flow/lib/spare_map.tcl from [file tail $::env(SPARE_MAP_ODB)], $::env(DESIGN_NAME)"
lappend lines "# ECO scripts: [join [lmap script $::env(ECO_TCL) {file tail $script}] {, }]; reach $::env(SPARE_MAP_REACH) um (Manhattan, cell centres)"
if {$new_cells} {
  lappend lines "# ECO cells added as new cells, for reference"
}

# List each ECO cell with its spare, and count the spares taken
if {!$new_cells} {
  lappend lines ""
  lappend lines [format "%-44s %-20s %-28s %-20s %-6s %8s %8s" "ECO cell" "ECO master" spare "spare master" drive "to 1.0" "to nets"]
  set requested {}
  foreach row $::eco_spare_used {
    lassign $row name master_name spare
    set spare_master [[$spare getMaster] getName]
    regexp {x([0-9p]+f?)_} $master_name -> wanted
    regexp {x([0-9p]+f?)_} $spare_master -> got
    set drive [expr {$wanted eq $got ? "same" : "x$wanted>x$got"}]
    lassign [eco_spare_centre $spare] x y
    set to_reference -
    set old [reference_cell $name]
    if {$old ne "NULL"} {
      lassign [eco_spare_centre $old] old_x old_y
      set to_reference [format %.2f [expr {(abs($x - $old_x) + abs($y - $old_y)) / $micron}]]
    }
    set inputs {}
    set output ""
    foreach iterm [$spare getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] in {CLK SE SI}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set output $net
      } else {
        lappend inputs [[$iterm getMTerm] getName] $net
      }
    }
    set to_nets -
    set point [eco_spare_point $inputs $output $spare]
    if {$point ne ""} {
      lassign $point point_x point_y
      set to_nets [format %.2f [expr {(abs($x - $point_x) + abs($y - $point_y)) / $micron}]]
    }
    lappend lines [format "%-44s %-20s %-28s %-20s %-6s %8s %8s" $name $master_name [$spare getName] $spare_master \
      $drive $to_reference $to_nets]
    set kind [eco_spare_kind $master_name]
    set clock [dict get $::eco_spare_clock $spare]
    dict incr requested [list [lindex [eco_spare_site [$spare getName]] 0] {*}$kind $clock]
  }
  lappend lines "\"to 1.0\" is the distance from the cell of the 1.0 ECO, \"to nets\" from the mean of the spare's drivers and loads"
  lappend lines "(a flop's data and output only)."

  # Count the spares taken against those free, by site, kind and clock
  lappend lines ""
  lappend lines [format "%-20s %-8s %-5s %-6s %6s %6s" site kind vt clock free taken]
  set kinds {}
  foreach key [dict keys $requested] {
    lappend kinds [lrange $key 1 2]
  }
  foreach key [lsort -unique [concat [dict keys $available] [dict keys $requested]]] {
    if {[lrange $key 1 2] ni $kinds && ![string match eco* [lindex $key 0]]} {
      continue
    }
    set free [expr {[dict exists $available $key] ? [dict get $available $key] : 0}]
    set taken [expr {[dict exists $requested $key] ? [dict get $requested $key] : 0}]
    lappend lines [format "%-20s %-8s %-5s %-6s %6d %6d" {*}$key $free $taken]
  }

  # List how each spare flop joined its leaf and chain
  if {[dict size $::eco_spare_flops]} {
    lappend lines ""
    lappend lines [format "%-44s %-28s %-7s %-6s %-36s %9s  %s" "ECO flop" spare "counted" clock "leaf net" sinks "chain"]
    dict for {spare flop} $::eco_spare_flops {
      lassign $flop name leaf sinks_before sinks_after clock neighbour next
      lappend lines [format "%-44s %-28s %-7s %-6s %-36s %4d>%-4d  after %s, before %s" $name [$spare getName] \
        [dict get $::eco_spare_clock $spare] $clock $leaf $sinks_before $sinks_after $neighbour $next]
      lappend lines [format "%-44s ties cut: %s" "" [join [dict get $::eco_spare_cuts $spare] {, }]]
    }
  }
}

# Time the branch again
set ::eco_cells [concat [lmap row $::eco_spare_used {[lindex $row 2] getName}] $added]
if {$loop_pattern ne "" && $::eco_cells ne {}} {
  set timing(edited) [time_branch edited]
  lappend lines ""
  lappend lines "Setup at the slow corner on placement parasitics, constraints [file tail $::env(SMB_FUNC_SDC)]"
  lappend lines [format "%-8s %-40s %9s %9s  %s" database path "slack ps" "ECO cells" "start -> end"]
  foreach label {base edited} {
    foreach entry $timing($label) {
      lassign $entry what figures
      if {$figures eq {}} {
        lappend lines [format "%-8s %-40s %9s" $label $what none]
        continue
      }
      lappend lines [format "%-8s %-40s %9.1f %9d  %s -> %s" $label $what [dict get $figures slack] \
        [dict get $figures cells] [dict get $figures start] [dict get $figures end]]
    }
  }
  foreach entry $timing(edited) {
    lassign $entry what figures
    if {$what eq "through the ECO cells" && $figures ne {} && [dict get $figures slack] < 0} {
      lappend failures [format "setup through the ECO cells %.1f ps" [dict get $figures slack]]
    }
  }
}

# Write the tables and the mapped database
lappend lines ""
if {$new_cells} {
  lappend lines "[llength $added] cells added as new cells, for reference"
} else {
  lappend lines [format "%d ECO cells on spares and %d without one, no other cell added, moved or resized unless listed below" \
    [llength $::eco_spare_used] [llength $::eco_spare_misses]]
}
foreach failure $failures {
  lappend lines "FAIL: $failure"
}
set handle [open $out/spare_map.txt w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
write_db $out/spare_map.odb
puts "Spare map: wrote $out/spare_map.txt and $out/spare_map.odb"
if {[llength $failures]} {
  exit 1
}
