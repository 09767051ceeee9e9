# Spare cell table

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set design $::env(DESIGN_NAME)
set failures {}
puts "Spares: reading $::env(CHECK_ODB)"

# Read the level's ECO sites
set spare_sites {}
set sites_file $::env(DESIGN_DIR)/spares.tcl
if {[file exists $sites_file]} {
  source $sites_file
}
set spare_factor 2

# Find the clock port behind a register's clock net
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Collect the spares and the registers of the logic
set spares {}
set registers {}
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
  if {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
    set spare_area [expr {$spare_area + $area}]
  } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    lappend registers $inst
  }
}
if {[llength $spares] == 0} {
  puts "FAIL: no spare cell in $::env(CHECK_ODB)"
  exit 1
}

# Check how each spare is held
set loose 0
set held 0
set dont_touch 0
set driven 0
foreach inst $spares {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    incr loose
  }
  if {[$inst isDoNotTouch]} {
    incr dont_touch
  }
  if {[string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        incr held
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      incr driven
    }
  }
}
foreach {count message} [list $loose "spares not fixed" $dont_touch "spares with dont_touch" \
    $held "spare inputs not on a tie cell" $driven "spare outputs on a net"] {
  if {$count > 0} {
    lappend failures "$count $message"
  }
}

# Sort each spare into its site and cluster
# A spare flop counts for the clock of the nearest register of the logic.
proc site_of {name} {
  if {[regexp {^spare_(.*)_(\d+)_(\w+)$} $name -> site cluster index]} {
    return [list $site $cluster]
  }
  return [list unknown 0]
}

# Sort the registers by clock
set clock_registers [dict create]
foreach register $registers {
  dict lappend clock_registers [clock_port [[$register findITerm CLK] getNet]] $register
}

# Give a spare flop its clock
# A flop of an ECO site counts for the site's clock where a register on that
# clock lies within 15 um, and any other flop for the clock of its nearest
# register.
proc nearest_register {candidates x y} {
  set best ""
  foreach register $candidates {
    lassign [$register getLocation] rx ry
    set distance [expr {hypot($rx - $x, $ry - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $register
    }
  }
  return [list $nearest [expr {$best / $::unit}]]
}

proc spare_clock {site x y} {
  global spare_sites clock_registers registers
  if {[dict exists $spare_sites $site clock]} {
    set clock [dict get $spare_sites $site clock]
    if {[dict exists $clock_registers $clock]} {
      lassign [nearest_register [dict get $clock_registers $clock] $x $y] register distance
      if {$distance <= 15.0} {
        return $clock
      }
    }
  }
  lassign [nearest_register $registers $x $y] register distance
  return [clock_port [[$register findITerm CLK] getNet]]
}

set rows [dict create]
set cluster_points [dict create]
foreach inst $spares {
  set name [$inst getName]
  lassign [site_of $name] site cluster
  set site_key [expr {[string match grid* $site] ? "grid" : $site}]
  lassign [$inst getLocation] x y
  dict lappend cluster_points "$site $cluster" [list $x $y]
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![regexp {^(\w+?)_ASAP7_75t_(L|R|SL)$} $master_name -> kind vt]} {
    set kind $master_name
    set vt ?
  }
  set vt [dict get {L LVT R RVT SL SLVT ? ?} $vt]
  set clock -
  if {[$master isSequential]} {
    set clock [spare_clock $site $x $y]
  }
  dict incr rows [list $site_key $kind $vt $clock]
}

# Compare each ECO site with twice what the 1.0 ECO used there
dict for {site description} $spare_sites {
  set site_clock [expr {[dict exists $description clock] ? [dict get $description clock] : "-"}]
  foreach {master count} [dict get $description used] {
    regexp {^(\w+?)_ASAP7_75t_(L|R|SL)$} $master -> kind vt
    set vt [dict get {L LVT R RVT SL SLVT} $vt]
    set clock [expr {[string match SDF* $kind] ? $site_clock : "-"}]
    set key [list $site $kind $vt $clock]
    set have [expr {[dict exists $rows $key] ? [dict get $rows $key] : 0}]
    set need [expr {$spare_factor * $count}]
    dict set required $key [list $count $need]
    if {$have < $need} {
      lappend failures "site $site holds $have $kind $vt $clock, needs $need"
    }
  }
}

# Measure the farthest register from a cluster
set centres {}
dict for {key points} $cluster_points {
  set sx 0
  set sy 0
  foreach point $points {
    lassign $point x y
    incr sx $x
    incr sy $y
  }
  lappend centres [list [expr {double($sx) / [llength $points]}] [expr {double($sy) / [llength $points]}]]
}
set farthest 0.0
set far_name ""
set beyond 0
foreach register $registers {
  lassign [$register getLocation] x y
  set best ""
  foreach centre $centres {
    lassign $centre cx cy
    set distance [expr {hypot($cx - $x, $cy - $y) / $unit}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  if {$best > 15.0} {
    incr beyond
  }
  if {$best > $farthest} {
    set farthest $best
    set far_name [$register getName]
  }
}

# Write the table
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $unit / $unit}]
set lines {}
lappend lines "# Generated by flow/lib/spare_report.tcl from $design [file tail $::env(CHECK_ODB)]"
lappend lines [format "# %d spare cells in %d clusters, %.1f um2 (%.2f%% of the core); cells and macros %.1f um2, utilization %.3f" \
  [llength $spares] [dict size $cluster_points] $spare_area [expr {100.0 * $spare_area / $core_area}] $cell_area \
  [expr {$cell_area / $core_area}]]
lappend lines [format "# %d registers, farthest %.1f um from a cluster centre (%s), %d beyond 15 um" \
  [llength $registers] $farthest $far_name $beyond]
lappend lines [format "%-20s %-10s %-5s %-6s %6s %9s %9s" site kind vt clock spares "1.0 used" required]
foreach key [lsort [dict keys $rows]] {
  lassign $key site kind vt clock
  set used -
  set need -
  if {[info exists required] && [dict exists $required $key]} {
    lassign [dict get $required $key] used need
  }
  lappend lines [format "%-20s %-10s %-5s %-6s %6d %9s %9s" $site $kind $vt $clock [dict get $rows $key] $used $need]
}
if {[info exists required]} {
  dict for {key value} $required {
    if {![dict exists $rows $key]} {
      lassign $key site kind vt clock
      lassign $value used need
      lappend lines [format "%-20s %-10s %-5s %-6s %6d %9s %9s" $site $kind $vt $clock 0 $used $need]
    }
  }
}
foreach failure $failures {
  lappend lines "FAIL: $failure"
}
set handle [open $::env(SPARE_TABLE) w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
puts "Spares: wrote $::env(SPARE_TABLE)"
if {[llength $failures] > 0} {
  exit 1
}
