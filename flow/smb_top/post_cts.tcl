# Top clock trunk and group balance

source $::env(DESIGN_DIR)/clock_groups.tcl

# Release the clock gates and branch roots
foreach inst $::fixed_clock_drivers {
  $inst setPlacementStatus PLACED
}

set block [ord::get_db_block]
set clock_net [$block findNet clk]
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]

# Scale the views' insertion to the estimate
# Placement estimates read the top's tree and trunk alike about 10% slower
# than sign-off's extraction of the routed top (537.6 against 488 ps for the
# top's registers, 411 against 371 ps for a slice pin, without derates), while
# a view gives its partition's insertion as extracted.
set ::estimate_scale 0.9

# Find the partition clock pins that were taken off clk before the tree
set partition_pins {}
foreach entry $::partition_clock_pins {
  lassign $entry inst_name pin_name
  lappend partition_pins [[$block findInst $inst_name] findITerm $pin_name]
}

# Find the port
set port_box [[$clock_net get1stBTerm] getBBox]
set port_x [microns [$port_box xCenter]]
set die [$block getDieArea]
set die_height [microns [$die yMax]]

# Group the partition pins into taps by x
set pins_by_x {}
foreach iterm $partition_pins {
  lassign [$iterm getAvgXY] found x y
  lappend pins_by_x [list [microns $x] [microns $y] $iterm]
}
set pins_by_x [lsort -real -index 0 $pins_by_x]
set taps {}
foreach entry $pins_by_x {
  lassign $entry x y iterm
  if {[llength $taps] > 0 && $x - [lindex $taps end 0] < 20.0} {
    lset taps end 2 [concat [lindex $taps end 2] [list $iterm]]
  } else {
    lappend taps [list $x $y [list $iterm]]
  }
}
set channel_y [mean [lmap entry $pins_by_x {lindex $entry 1}]]
set center_x [expr {([lindex $taps 0 0] + [lindex $taps end 0]) / 2.0}]
puts [format "Clock: %d trunk taps, channel at y %.2f um, trunk centre at x %.2f um" [llength $taps] $channel_y $center_x]

# Build the trunk from the port down the east strip and west along the channel
set spine_x [expr {min($port_x, [microns [$die xMax]] - 8.0)}]
set center_net [clock_path clkbuf_trunk $trunk_master [list [list $spine_x [expr {$die_height - 6.0}]] \
  [list $spine_x $channel_y] [list $center_x $channel_y]] $clock_net]
set trunk_head [$block findInst clkbuf_trunk_0]

# Build one branch a trunk tap, each with the same number of buffers
set branch_steps 1
foreach tap $taps {
  set steps [expr {int(ceil(abs([lindex $tap 0] - $center_x) / $::chain_pitch))}]
  set branch_steps [expr {max($branch_steps, $steps)}]
}
set tap_index 0
set tap_branches {}
foreach tap $taps {
  lassign $tap tap_x tap_y pins
  set net $center_net
  for {set step 1} {$step <= $branch_steps} {incr step} {
    set x [expr {$center_x + ($tap_x - $center_x) * $step / $branch_steps}]
    set net [clock_buffer clkbuf_trunk_tap_${tap_index}_$step $trunk_master $x $channel_y $net]
  }
  lappend tap_branches [list [$block findInst clkbuf_trunk_tap_${tap_index}_1] $pins]
  foreach iterm $pins {
    $iterm connect $net
    puts "Clock: [[$iterm getInst] getName]/clk on [$net getName]"
  }
  incr tap_index
}

# Legalize the new buffers
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Put one delay stage ahead of an input pin
proc ::delay_ahead {iterm name} {
  set block [ord::get_db_block]
  set feed [$iterm getNet]
  $iterm disconnect
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $iterm connect $net
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] $name]
  $inst setSourceType TIMING
  $inst setLocation {*}[[$iterm getInst] getLocation]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $feed
  [$inst findITerm Y] connect $net
}

# Give a partition's mean register arrival at the slow corner
proc ::partition_arrival {iterm} {
  set inst [$iterm getInst]
  set pin_arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
  lassign [view_range [[$inst getMaster] getName] slow] low high
  return [expr {$pin_arrival + ($low + $high) / 2.0 / $::estimate_scale}]
}

# Even out the trunk taps
# The statistics unit's own insertion is later than a slice's, and the outer
# taps see more wire, so each tap gets delay stages until its partitions'
# mean arrival meets the latest tap's.
for {set round 1} {$round <= 6} {incr round} {
  set values [lmap branch $tap_branches {mean [lmap iterm [lindex $branch 1] {partition_arrival $iterm}]}]
  set latest [tcl::mathfunc::max {*}$values]
  set added 0
  foreach branch $tap_branches value $values {
    puts [format "Clock: trunk tap of %s at %.1f ps, latest tap %.1f ps" \
      [[[lindex $branch 1 0] getInst] getName] $value $latest]
    if {$latest - $value > 10.0} {
      delay_ahead [[lindex $branch 0] findITerm A] clkbuf_trunk_tap_delay_${round}_[incr added]
    }
  }
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}

# Give far registers a leaf buffer of their own
# Below the size at which it clusters sinks, the tree builder reaches a small
# region's registers from one buffer at its centre: in the channel group, a
# register of u_core_status sat 95 um from its leaf buffer. Registers more
# than 40 um from their leaf buffer are grouped within 30 um of each other,
# and each group gets a copy of the nearest leaf buffer behind the same gate,
# fed like it. A copy fed from the far leaf's own feed came 100 ps late at
# the frozen outline and the leaf balance then raised its whole group.
proc ::branch_key {net} {
  if {[behind_gate $net]} {
    return [[gate_of $net] getName]
  }
  return free
}
set far_leaves [dict create]
set leaf_buffers [dict create]
set far_keys [dict create]
foreach clock_name {clk hclk} {
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set net [$iterm getNet]
    set key [list $clock_name [branch_key $net]]
    set driver [[$net getFirstOutput] getInst]
    if {[$driver findITerm A] ne "NULL" && ![dict exists $leaf_buffers [$driver getName]]} {
      lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
      dict set leaf_buffers [$driver getName] [list [microns $driver_x] [microns $driver_y] $key]
    }
    lassign [$iterm getAvgXY] found x y
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    if {[microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] > 40.0} {
      dict lappend far_leaves [$net getName] [list [microns $x] [microns $y] $iterm]
      dict set far_keys [$net getName] $key
    }
  }
}
proc ::nearest_leaf {x y key fallback leaf_buffers} {
  set best $fallback
  set best_distance 1e9
  dict for {name entry} $leaf_buffers {
    lassign $entry leaf_x leaf_y leaf_key
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$leaf_key eq $key && $distance < $best_distance} {
      set best [[ord::get_db_block] findInst $name]
      set best_distance $distance
    }
  }
  return $best
}
set split_index 0
dict for {net_name far} $far_leaves {
  set far_net [$block findNet $net_name]
  set far_driver [[$far_net getFirstOutput] getInst]
  set key [dict get $far_keys $net_name]
  while {[llength $far] > 0} {
    lassign [lindex $far 0] seed_x seed_y
    set cluster {}
    set rest {}
    foreach entry $far {
      lassign $entry x y iterm
      if {abs($x - $seed_x) + abs($y - $seed_y) <= 30.0} {
        lappend cluster $entry
      } else {
        lappend rest $entry
      }
    }
    set far $rest
    set center_x [mean [lmap entry $cluster {lindex $entry 0}]]
    set center_y [mean [lmap entry $cluster {lindex $entry 1}]]
    set leaf_driver [nearest_leaf $center_x $center_y $key $far_driver $leaf_buffers]
    if {[$leaf_driver findITerm A] eq "NULL"} {
      continue
    }
    set feed [[$leaf_driver findITerm A] getNet]
    set net [clock_buffer clkbuf_split_$split_index [$leaf_driver getMaster] $center_x $center_y $feed]
    foreach entry $cluster {
      set iterm [lindex $entry 2]
      $iterm disconnect
      $iterm connect $net
    }
    puts [format "Clock: %d registers of %s on clkbuf_split_%d at (%.1f, %.1f) um, fed like %s" \
      [llength $cluster] $net_name $split_index $center_x $center_y [$leaf_driver getName]]
    incr split_index
  }
}
if {$split_index > 0} {
  detailed_placement
  estimate_parasitics -placement
}

# Delay the early leaves of each branch
# The tree builder balances each net on estimates of its own, and leaves of
# one branch can still differ by tens of picoseconds. A leaf whose registers
# arrive more than 20 ps before its branch's latest leaf gets a delay stage
# ahead of its buffer, once a round.
proc ::leaf_arrivals {} {
  set leaves [dict create]
  dict for {key pins} [register_groups] {
    lassign $key group kind
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      set root [dict get $::clock_taps $group free]
      if {$kind eq "gated"} {
        set root [gate_of $net]
      }
      dict lappend leaves [list [$root getName] [$net getName]] [get_property $pin arrival_max_rise]
    }
  }
  return $leaves
}
# Each branch's target is its latest leaf before the first round, because a
# target taken afresh each round climbed with every stage that overshot it.
set stage 0
for {set round 1} {$round <= 10} {incr round} {
  set leaves [leaf_arrivals]
  if {$round == 1} {
    set latest [dict create]
    dict for {key arrivals} $leaves {
      set root [lindex $key 0]
      set value [mean $arrivals]
      if {![dict exists $latest $root] || $value > [dict get $latest $root]} {
        dict set latest $root $value
      }
    }
  }
  set added 0
  dict for {key arrivals} $leaves {
    lassign $key root net_name
    if {[dict get $latest $root] - [mean $arrivals] <= 20.0} {
      continue
    }
    set driver [[$block findNet $net_name] getFirstOutput]
    set input [[$driver getInst] findITerm A]
    if {$input ne "NULL"} {
      delay_ahead $input clkbuf_leaf_delay_[incr stage]
      incr added
    }
  }
  puts "Clock: $added leaf delay stages in round $round"
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}

# Collect each group's branches with their register arrivals
# A group's free-running registers form one branch, and the registers
# behind each clock gate form one branch of their own.
proc ::group_branches {} {
  set branches [dict create]
  dict for {key pins} [register_groups] {
    lassign $key group kind
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      set root [dict get $::clock_taps $group free]
      if {$kind eq "gated"} {
        set root [gate_of [$iterm getNet]]
      }
      dict lappend branches [list $group $root] [get_property $pin arrival_max_rise]
    }
  }
  return $branches
}
proc ::branch_input {root} {
  if {[string match ICG* [[$root getMaster] getName]]} {
    return [$root findITerm CLK]
  }
  return [$root findITerm A]
}

# Bring the gated and free branches of each group to one latency
# The tree builder balances each net on its own, so a gate's registers came
# one gate delay and one subtree later than the free registers that feed
# them, and hold failed on u_stage's entries. Each branch that is more than
# 10 ps ahead of its group's latest branch gets a delay stage ahead of its
# root, once a round.
set branch_stage 0
for {set round 1} {$round <= 16} {incr round} {
  set branches [group_branches]
  if {$round == 1} {
    set latest [dict create]
    dict for {key arrivals} $branches {
      set group [lindex $key 0]
      set value [mean $arrivals]
      if {![dict exists $latest $group] || $value > [dict get $latest $group]} {
        dict set latest $group $value
      }
    }
  }
  set added 0
  dict for {key arrivals} $branches {
    lassign $key group root
    if {[dict get $latest $group] - [mean $arrivals] > 10.0} {
      delay_ahead [branch_input $root] clkbuf_branch_delay_[incr branch_stage]
      incr added
    }
  }
  puts "Clock: $added branch delay stages in round $round"
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}

# Bring every group to the partitions' arrival
# The target is the partitions' mean register arrival on the shortest trunk.
# Each group more than 10 ps early gets a delay stage ahead of its tap, once
# a round. Only when a group ends more than 10 ps after the target does the
# trunk get one delay stage, and never a second, because raising the trunk
# to the latest group raised the flat insertion by 170 ps.
proc ::partition_target {pins} {
  return [mean [lmap iterm $pins {partition_arrival $iterm}]]
}
proc ::group_means {} {
  set means [dict create]
  dict for {key pins} [register_groups] {
    lassign $key group kind
    foreach pin $pins {
      dict lappend means $group [get_property $pin arrival_max_rise]
    }
  }
  dict for {group arrivals} $means {
    dict set means $group [mean $arrivals]
  }
  return $means
}
set trunk_stages 0
for {set round 1} {$round <= 40} {incr round} {
  set target [partition_target $partition_pins]
  set means [group_means]
  set added 0
  dict for {group value} $means {
    puts [format "Clock: round %d, %s group at %.1f ps, partitions at %.1f ps" $round $group $value $target]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  if {$latest - $target > 10.0 && $trunk_stages == 0} {
    delay_ahead [$trunk_head findITerm A] clkbuf_trunk_delay_$round
    incr trunk_stages
    incr added
  } else {
    dict for {group value} $means {
      if {$target - $value > 10.0} {
        delay_ahead [[dict get $::clock_taps $group head] findITerm A] clkbuf_${group}_delay_$round
        incr added
      }
    }
  }
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}
if {$round > 40} {
  error "Clock: 40 rounds of delay stages do not bring the groups to the partitions"
}

# Report the groups that end after the target
# Such a group's tap is too far from the spine to reach the partitions'
# arrival, and the flat window grows by its lateness.
dict for {group value} $means {
  if {$value - $target > 10.0} {
    set chain 0
    foreach inst [$block getInsts] {
      if {[string match clkbuf_${group}_tap_* [$inst getName]]} {
        incr chain
      }
    }
    puts [format "Clock: %s group ends %.1f ps after the partitions, behind %d tap buffers" \
      $group [expr {$value - $target}] $chain]
  }
}
puts "Clock: $trunk_stages trunk delay stages"

# Legalize the chains and hand over to the common steps
detailed_placement

# Free the RVT hold buffers for the repair
# The 256-bit input and launch registers of the top sit on gated leaves up
# to 100 ps apart, and with plain buffers alone hold repair runs out of its
# buffer allowance (RSZ-0060) on the fast corner.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
source $::env(FLOW_DIR)/lib/post_cts.tcl
