# Abstract and timing views

# Load the level with one corner's libraries
# Each corner is written in a session of its own. With several corners loaded,
# write_timing_model gives every view the slow corner's clock-to-output, which
# would hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set design $::env(DESIGN_NAME)
set stage $::env(VIEW_STAGE)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$stage.odb

# Read every escaped name in its plain form
# Under a kept module the tree builder escapes the slashes in its names,
# while the top's copied clock gates hold plain slashes. Only plain names
# and sign-off's divider give every net its parasitics when read back.
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
  }
}

# Read the constraints without driving cells
# write_timing_model would count the clock port's driver into every arc.
# After the tree the port budgets count from its mean arrival.
set ::timing_view 1
set ::clock_tree_built [expr {$stage ne "3_place"}]
read_sdc $::env(SMB_FUNC_SDC)

# Extract the routed wires, or estimate them on a placement
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::clock_tree_built} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)

  # Time the wires as read back from SPEF
  # Delays on the extraction held in the session came out far shorter than on
  # the same parasitics read from a file, as sign-off reads them: 127 ps
  # against about 165 ps of the slice's clock insertion at the slow corner.
  set spef $::env(VIEWS)/${design}_$corner.spef
  write_spef $spef

  # Read it back with sign-off's divider
  set handle [open $spef]
  set text [read $handle]
  close $handle
  regsub {\*DIVIDER /} $text {*DIVIDER |} text
  set handle [open $spef w]
  puts -nonewline $handle $text
  close $handle
  sta::set_path_divider |
  read_spef $spef
  sta::set_path_divider /
} else {
  estimate_parasitics -placement
}
puts "Views: $stage of $design at the $corner corner"

# Write the Liberty view of this corner
set view $::env(VIEWS)/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $view
puts "Views: wrote ${design}_$corner.lib"

# Read the clock tree paths of the partitions' own views
# write_timing_model picks its earliest and latest sinks on their arrival plus
# the clock tree that a macro's view gives behind its pin, but it writes the
# pin arrival alone. A partition's own tree then drops out of the top's view,
# whose minimum can even come out above its maximum. The top's paths are
# measured again below, over the same sinks as the flat clock check.
source $::env(FLOW_DIR)/lib/view_liberty.tcl
set trees [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [dict exists $trees [$master getName]]} {
    continue
  }
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  if {$cell eq ""} {
    continue
  }
  set handle [open [get_property [get_property $cell library] filename]]
  set text [read $handle]
  close $handle
  if {[string first clock_tree_path $text] >= 0} {
    dict set trees [$master getName] [liberty_tree_paths $text]
  }
}

if {[dict size $trees]} {
  # Collect the register and SRAM clock pins, spares left out
  set sinks [dict create]
  foreach pin [all_registers -clock_pins] {
    if {![regexp {(^|/)spare_[^/]*/[^/]+$} [get_full_name $pin]]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "is_clock"] {
        dict set sinks [get_full_name $pin] $pin
      }
    }
  }

  # Time the clocks without derates, as the flat clock check does
  unset_timing_derate
  sta::worst_slack_cmd max

  # Measure the wire from each clock port to its first cells
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [get_full_name $source]
      set loads [get_pins -quiet -of_objects [get_nets -quiet $port] -filter "direction == input"]
      if {![llength $loads]} {
        puts "FAIL: found no cell on the net of clock port $port"
        exit 1
      }
      set first [lindex $loads 0]
      foreach edge {rise fall} {
        dict set ports $port $edge [list $first [get_property $first arrival_min_$edge] [get_property $first arrival_max_$edge]]
      }
    }
  }

  # Drive the clock ports like every input in the constraints
  # The tree then sees the slew of a real driver at its root, and the
  # driver's own delay, which belongs to the cluster's spine, is taken out
  # again below. The flat clock check counts from the same driver.
  foreach port [dict keys $ports] {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports $port]
  }
  set drives [dict create]
  dict for {port edges} $ports {
    dict for {edge entry} $edges {
      lassign $entry first early late
      dict set drives $port $edge [list \
        [expr {[get_property $first arrival_min_$edge] - $early}] \
        [expr {[get_property $first arrival_max_$edge] - $late}]]
    }
  }

  # Find the earliest and latest sink of every clock
  # A partition pin counts with its own view's tree behind it.
  set ranges [dict create]
  set unclocked 0
  dict for {name pin} $sinks {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
      incr unclocked
      continue
    }
    if {[llength $clocks] > 1} {
      puts "FAIL: clock pin $name is reached by [llength $clocks] clocks"
      exit 1
    }
    set clock [lindex $clocks 0]
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    set tree {}
    set master [[[$pin instance] cell] name]
    set terminal [get_property $pin lib_pin_name]
    if {[dict exists $trees $master $terminal]} {
      set tree [dict get $trees $master $terminal]
    }
    foreach edge {rise fall} {
      set edge_time [sta::time_sta_ui [$clock time $edge]]
      lassign [dict get $drives $port $edge] early_drive late_drive
      set early [get_property $pin arrival_min_$edge]
      set late [get_property $pin arrival_max_$edge]
      if {abs($early) > 1e20 || abs($late) > 1e20} {
        continue
      }
      set early [expr {$early - $edge_time - $early_drive}]
      set late [expr {$late - $edge_time - $late_drive}]
      if {[dict exists $tree [list min positive_unate $edge]]} {
        set early [expr {$early + [dict get $tree [list min positive_unate $edge]]}]
        set late [expr {$late + [dict get $tree [list max positive_unate $edge]]}]
      }
      set key [list [get_name $clock] $edge]
      if {![dict exists $ranges $key]} {
        dict set ranges $key [list $early $name $late $name]
        continue
      }
      lassign [dict get $ranges $key] low low_pin high high_pin
      if {$early < $low} {
        set low $early
        set low_pin $name
      }
      if {$late > $high} {
        set high $late
        set high_pin $name
      }
      dict set ranges $key [list $low $low_pin $high $high_pin]
    }
  }
  puts "Views: [dict size $sinks] clock pins, $unclocked of them without a clock"

  # Rewrite the clock ports' tree paths in the view
  set handle [open $view]
  set text [read $handle]
  close $handle
  foreach clock [all_clocks] {
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    set values [dict create]
    foreach edge {rise fall} {
      set key [list [get_name $clock] $edge]
      if {![dict exists $ranges $key]} {
        puts "FAIL: [get_name $clock] reaches no clock pin"
        exit 1
      }
      lassign [dict get $ranges $key] low low_pin high high_pin
      puts [format "Views: %s %s %.1f ps at %s to %.1f ps at %s" $port $edge $low $low_pin $high $high_pin]
      dict set values [list min $edge] $low
      dict set values [list max $edge] $high
    }
    if {[catch {set text [liberty_set_tree_paths $text $port $values]} message]} {
      puts "FAIL: $message in ${design}_$corner.lib"
      exit 1
    }

    # Refuse inverted tree paths, which are not measured here
    set paths [liberty_tree_paths $text]
    foreach key [dict keys [dict get $paths $port]] {
      if {[lindex $key 1] ne "positive_unate"} {
        puts "FAIL: $port has a [lindex $key 1] clock tree path in ${design}_$corner.lib, which is not measured"
        exit 1
      }
    }
  }
  set handle [open $view w]
  puts -nonewline $handle $text
  close $handle
  puts "Views: wrote the clock tree paths of ${design}_$corner.lib"
}

# Write the abstract once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$design.lef
  puts "Views: wrote $design.lef"
}
