# Spare cell clusters

# Spares are created after global placement, so that detailed placement
# legalizes them with the logic, and they are fixed once legal. They carry no
# dont_touch, because a dont_touch flop stops the tree builder (ODB-0370).
set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]

# Set the grid cluster's kinds, the grid and the sites' share
set spare_grid_cells {
  INVx2_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2 AOI21x1_ASAP7_75t_L 1
  OAI21x1_ASAP7_75t_L 1 XOR2x2_ASAP7_75t_L 1 BUFx2_ASAP7_75t_L 1 SDFHx1_ASAP7_75t_L 2
}
set spare_pitch 20.0
set spare_reach 15.0
set spare_cluster_size 12
set spare_factor 2

# Read the level's ECO sites
set spare_sites {}
set sites_file $::env(DESIGN_DIR)/spares.tcl
if {[file exists $sites_file]} {
  source $sites_file
}

# Collect the free row segments
# A segment is a stretch of row outside every placement blockage, so a
# cluster never lands in front of a macro's pins.
set ::spare_segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach blockage [$block getBlockages] {
    set bbox [$blockage getBBox]
    if {[$bbox yMax] <= [$box yMin] || [$bbox yMin] >= [$box yMax]} {
      continue
    }
    set cut {}
    foreach piece $pieces {
      lassign $piece low high
      if {[$bbox xMax] <= $low || [$bbox xMin] >= $high} {
        lappend cut $piece
        continue
      }
      if {[$bbox xMin] > $low} {
        lappend cut [list $low [$bbox xMin]]
      }
      if {[$bbox xMax] < $high} {
        lappend cut [list [$bbox xMax] $high]
      }
    }
    set pieces $cut
  }
  foreach piece $pieces {
    lappend ::spare_segments [list [$box yMin] {*}$piece]
  }
}
if {[llength $::spare_segments] == 0} {
  error "Spares: no free row"
}

# Find the free row point nearest to a point, keeping a margin for the cluster's width
proc ::spare_snap {x y width} {
  set best ""
  set best_distance ""
  foreach segment $::spare_segments {
    lassign $segment row_y low high
    if {$high - $low < $width} {
      continue
    }
    set snapped_x [expr {min(max($x - $width / 2, $low), $high - $width)}]
    set distance [expr {hypot($snapped_x + $width / 2 - $x, $row_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list [expr {$snapped_x + $width / 2}] $row_y]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "Spares: no free row near $x $y"
  }
  return $best
}

# Tell whether a spare's inputs are tied high
# Inverting kinds get high inputs and the rest low ones, so that every open
# output rests low. Flops have every input, the clock among them, tied low.
proc ::spare_ties_high {master} {
  return [expr {![$master isSequential] && [regexp {^(INV|NAND|NOR|AOI|OAI|XNOR)} [$master getName]]}]
}

# Take the tie cells that synthesis used, or the first in the libraries
# The placement stages no longer see the platform's TIEHI and TIELO settings.
proc ::spare_tie {prefix} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${prefix}* [[$inst getMaster] getName]]} {
      return [$inst getMaster]
    }
  }
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[string match ${prefix}x1_* [$master getName]]} {
        return $master
      }
    }
  }
  error "Spares: no $prefix cell"
}

proc ::spare_tie_output {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      return [$mterm getName]
    }
  }
  error "Spares: [$master getName] has no output"
}

set ::spare_tie_high [::spare_tie TIEHI]
set ::spare_tie_low [::spare_tie TIELO]
set ::spare_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::spare_clusters {}

# Create one cluster of spares around a point
# Its cells go into three rows side by side, centred on the point, and the
# legalizer takes them from there. One TIEHI and one TIELO cell feed every
# input of the cluster.
proc ::spare_cluster {name cells x y} {
  set block [ord::get_db_block]
  set high_net [odb::dbNet_create $block ${name}_high]
  set low_net [odb::dbNet_create $block ${name}_low]
  set tie_high [odb::dbInst_create $block $::spare_tie_high ${name}_tiehi]
  set tie_low [odb::dbInst_create $block $::spare_tie_low ${name}_tielo]
  [$tie_high findITerm [::spare_tie_output $::spare_tie_high]] connect $high_net
  [$tie_low findITerm [::spare_tie_output $::spare_tie_low]] connect $low_net

  set instances [list $tie_high $tie_low]
  set index 0
  foreach {master_name count} $cells {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "Spares: no cell $master_name"
    }
    set tie [expr {[::spare_ties_high $master] ? $high_net : $low_net}]
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block $master ${name}_$index]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
          [$inst findITerm [$mterm getName]] connect $tie
        }
      }
      lappend instances $inst
      incr index
    }
  }

  # Lay the cells out in three rows
  set total 0
  foreach inst $instances {
    incr total [[$inst getMaster] getWidth]
  }
  set row_width [expr {$total / 3 + 1}]
  lassign [::spare_snap $x $y $row_width] centre_x centre_y
  set core [$block getCoreArea]
  set first_row [expr {$centre_y + 3 * $::spare_row_height <= [$core yMax] ? $centre_y : $centre_y - 2 * $::spare_row_height}]
  set left [expr {$centre_x - $row_width / 2}]
  set row 0
  set used 0
  foreach inst $instances {
    set width [[$inst getMaster] getWidth]
    if {$used > 0 && $used + $width > $row_width && $row < 2} {
      incr row
      set used 0
    }
    $inst setLocation [expr {$left + $used}] [expr {$first_row + $row * $::spare_row_height}]
    $inst setPlacementStatus PLACED
    incr used $width
  }
  lappend ::spare_clusters [list $name $centre_x $centre_y]
  return [llength $instances]
}

# Split a site's cells into clusters of about a dozen
proc ::spare_split {cells size} {
  set total 0
  foreach {master count} $cells {
    incr total $count
  }
  set parts [expr {max(1, int(ceil(double($total) / $size)))}]
  set order {}
  foreach {master count} $cells {
    for {set i 0} {$i < $count} {incr i} {
      lappend order $master
    }
  }
  set split {}
  for {set part 0} {$part < $parts} {incr part} {
    set counts [dict create]
    for {set i $part} {$i < $total} {incr i $parts} {
      dict incr counts [lindex $order $i]
    }
    lappend split $counts
  }
  return $split
}

# Find the centre of a site
proc ::spare_site_centre {anchor} {
  set block [ord::get_db_block]
  lassign $anchor kind patterns
  set x 0.0
  set y 0.0
  set count 0
  if {$kind eq "instances"} {
    foreach inst [$block getInsts] {
      set name [$inst getName]
      foreach pattern $patterns {
        if {[string match $pattern $name] && [$inst isPlaced]} {
          lassign [$inst getLocation] inst_x inst_y
          set x [expr {$x + $inst_x}]
          set y [expr {$y + $inst_y}]
          incr count
          break
        }
      }
    }
  } elseif {$kind eq "ports"} {
    foreach name $patterns {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "Spares: no port $name"
      }
      set box [$bterm getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  } else {
    error "Spares: anchor kind $kind is neither instances nor ports"
  }
  if {$count == 0} {
    error "Spares: nothing placed matches $patterns"
  }
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}] $count]
}

# Place the ECO site clusters
set created 0
dict for {site description} $spare_sites {
  lassign [::spare_site_centre [dict get $description anchor]] x y found
  set cells {}
  foreach {master count} [dict get $description used] {
    lappend cells $master [expr {$spare_factor * $count}]
  }
  set parts [::spare_split $cells $spare_cluster_size]
  set index 0
  foreach counts $parts {
    set offset [expr {($index - ([llength $parts] - 1) / 2.0) * 4 * $::spare_row_height}]
    incr created [::spare_cluster spare_${site}_$index $counts $x [expr {round($y + $offset)}]]
    incr index
  }
  puts [format "Spares: site %s, %d clusters around (%.1f, %.1f) um, anchored on %d objects" $site [llength $parts] \
    [expr {double($x) / $unit}] [expr {double($y) / $unit}] $found]
}
set site_clusters [llength $::spare_clusters]

# Place the grid clusters over the free rows
# Grid points over a macro move to the nearest free row, and a point that
# lands within half a pitch of a cluster already placed is dropped.
set core [$block getCoreArea]
set columns [expr {max(1, round(([$core dx] / double($unit)) / $spare_pitch))}]
set rows [expr {max(1, round(([$core dy] / double($unit)) / $spare_pitch))}]
set step_x [expr {double([$core dx]) / $columns}]
set step_y [expr {double([$core dy]) / $rows}]
set spacing [expr {$spare_pitch / 2 * $unit}]

proc ::spare_nearest {x y} {
  set best ""
  foreach cluster $::spare_clusters {
    lassign $cluster name cluster_x cluster_y
    set distance [expr {hypot($cluster_x - $x, $cluster_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

set grid_index 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $step_y)}]
    lassign [::spare_snap $x $y 0] snapped_x snapped_y
    set nearest [::spare_nearest $snapped_x $snapped_y]
    if {$nearest ne "" && $nearest < $spacing} {
      continue
    }
    incr created [::spare_cluster spare_grid_$grid_index $spare_grid_cells $snapped_x $snapped_y]
    incr grid_index
  }
}

# Add clusters until every register has one within reach
# The farthest register gets the next cluster at its own place.
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match spare_* [$inst getName]] && ![string match ICG* [$master getName]]} {
    lappend registers $inst
  }
}
set reach [expr {$spare_reach * $unit}]
set added 0
while {1} {
  set worst ""
  set worst_distance 0
  foreach inst $registers {
    lassign [$inst getLocation] x y
    set distance [::spare_nearest $x $y]
    if {$distance > $worst_distance} {
      set worst $inst
      set worst_distance $distance
    }
  }
  puts [format "Spares: farthest register %.1f um from a cluster" [expr {$worst_distance / $unit}]]
  if {$worst_distance <= $reach || $added >= 50} {
    break
  }
  lassign [$worst getLocation] x y
  incr created [::spare_cluster spare_grid_$grid_index $spare_grid_cells $x $y]
  incr grid_index
  incr added
}
if {$worst_distance > $reach} {
  puts [format "Spares: WARNING register %s is %.1f um from the nearest cluster" [$worst getName] [expr {$worst_distance / $unit}]]
}
puts "Spares: $created cells in [llength $::spare_clusters] clusters, $site_clusters at ECO sites, $grid_index on the grid ($added for reach)"
