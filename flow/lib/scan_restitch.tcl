# Scan chains after the clock tree

# Stitch each chain again, one clock leaf at a time
# A link between flops on two leaves loses about 8 ps of hold, and up to 15,
# to the derate on the clock branches that they do not share. Chains stitched
# by location before the tree change leaf at more than half of their links
# (1,799 of 3,217 in the statistics unit, 1,512 of 2,575 in the slice), and
# most of those take a hold buffer. Each chain keeps its flops and both its
# ends, so its ports and the paths to them stay as they are.
set block [ord::get_db_block]

# Read the chains that stitching wrote
set chains_path $::env(RESULTS_DIR)/scan_chains.txt
set handle [open $chains_path]
set chains {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^chain (\d+) (\S+) (\d+)} $line -> number clock length]} {
    lappend chains [list $number $clock]
    set members($number) {}
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    set flop [$block findInst $name]
    if {$flop eq "NULL"} {
      error "Scan: $name of chain $number is not in the database"
    }
    if {[string match spare_* $name]} {
      error "Scan: spare $name is listed on chain $number"
    }
    lappend members($number) $flop
  }
}
close $handle

# Measure a chain order by leaf changes and link length
proc ::leaf_of {flop} {
  return [[[$flop findITerm CLK] getNet] getName]
}

proc ::link_length {flops} {
  set total 0
  set previous ""
  foreach flop $flops {
    lassign [$flop getLocation] x y
    if {$previous ne ""} {
      lassign $previous px py
      incr total [expr {abs($x - $px) + abs($y - $py)}]
    }
    set previous [list $x $y]
  }
  return $total
}

proc ::leaf_changes {flops} {
  set changes 0
  set previous ""
  foreach flop $flops {
    set leaf [::leaf_of $flop]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

# Order the flops of one leaf by nearest neighbour from a start point
proc ::walk_leaf {flops x y} {
  set ordered {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance ""
    set index 0
    foreach flop $flops {
      lassign [$flop getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend ordered $flop
    lassign [$flop getLocation] x y
  }
  return $ordered
}

set unit [$block getDbUnitsPerMicron]
set stale_nets {}
set handle [open $chains_path w]
foreach entry $chains {
  lassign $entry number clock
  set old $members($number)
  set first [lindex $old 0]
  set last [lindex $old end]

  # Group the flops by leaf, in the order of their mean position
  set leaves [dict create]
  set index 0
  foreach flop $old {
    dict lappend leaves [::leaf_of $flop] [list $index $flop]
    incr index
  }
  set first_leaf [::leaf_of $first]
  set last_leaf [::leaf_of $last]
  set groups {}
  dict for {leaf entries} $leaves {
    set mean [expr {[tcl::mathop::+ {*}[lmap item $entries {lindex $item 0}]] / double([llength $entries])}]
    if {$leaf eq $first_leaf} {
      set mean -1
    } elseif {$leaf eq $last_leaf} {
      set mean [llength $old]
    }
    lappend groups [list $mean $leaf [lmap item $entries {lindex $item 1}]]
  }
  set groups [lsort -real -index 0 $groups]

  # Walk each leaf from the end of the previous one
  set ordered [list $first]
  lassign [$first getLocation] x y
  foreach group $groups {
    set flops [lsearch -all -inline -not -exact [lindex $group 2] $first]
    set flops [lsearch -all -inline -not -exact $flops $last]
    set walked [::walk_leaf $flops $x $y]
    if {[llength $walked] > 0} {
      lassign [[lindex $walked end] getLocation] x y
    }
    lappend ordered {*}$walked
  }
  if {$last ne $first} {
    lappend ordered $last
  }
  if {[llength $ordered] != [llength $old]} {
    error "Scan: chain $number has [llength $ordered] flops after ordering, [llength $old] before"
  }

  # Connect each scan input to the previous flop's output
  # The first flop keeps its scan input net, and the last flop keeps its
  # path to scan_out.
  set previous [[$first findITerm QN] getNet]
  foreach flop [lrange $ordered 1 end] {
    set iterm [$flop findITerm SI]
    set net [$iterm getNet]
    if {$net ne $previous} {
      lappend stale_nets $net
      $iterm disconnect
      $iterm connect $previous
    }
    set previous [[$flop findITerm QN] getNet]
  }
  puts [format "Scan: chain %d restitched, leaf changes %d to %d, link length %.0f to %.0f um" \
    $number [::leaf_changes $old] [::leaf_changes $ordered] \
    [expr {[::link_length $old] / double($unit)}] [expr {[::link_length $ordered] / double($unit)}]]

  puts $handle "chain $number $clock [llength $ordered]"
  foreach flop $ordered {
    puts $handle "  [$flop getName]"
  }
}
close $handle

# Remove buffers left driving nothing
# Repair before the tree buffered some long links, and those buffers lose
# their scan input load here.
set removed 0
while {[llength $stale_nets] > 0} {
  set next {}
  foreach net [lsort -unique $stale_nets] {
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    lappend next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
  }
  set stale_nets $next
}
puts "Scan: $removed buffers without loads removed"

source $::env(FLOW_DIR)/lib/post_cts.tcl
