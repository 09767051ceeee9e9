# Top clock taps

source $::env(DESIGN_DIR)/clock_groups.tcl

# Estimate clock wires on M5
# The platform's default clock wire RC is 51 ohm/um, while the tree is routed
# on M5 at 19 ohm/um, so the default would oversize the tree.
set_wire_rc -clock -layer M5

# Take the partition clock pins off clk
# The tree builder would put the partitions on a macro tree that reaches
# their pins at the time of the top's registers, while their own registers
# sit one partition insertion later. They get a trunk of their own after the
# tree is built.
set block [ord::get_db_block]
set clock_net [$block findNet clk]
set ::partition_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend ::partition_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
  }
}
foreach entry $::partition_clock_pins {
  lassign $entry inst_name pin_name
  [[$block findInst $inst_name] findITerm $pin_name] disconnect
}
puts "Clock: [llength $::partition_clock_pins] partition clock pins taken off clk for the tree"

# Drive the gated branches from strong clock gates
# Each RTL clock gate is an ICGx1, which drives its branch's root buffer and
# wire: behind it, u_issue's launch registers arrived 123 ps after the gate's
# input. The x4 gate has the same function and pins.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "Clock: $gates clock gates made ICGx4_ASAP7_75t_SL"

# Group the registers by where they are placed
# A gated register counts where it stands, not where its gate stands.
set points {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set loads [list $iterm]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set loads {}
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {![$load isOutputSignal]} {
        lappend loads $load
      }
    }
  }
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    lappend points [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [[$load getInst] getName]]
  }
}
set ::clock_group_of [place_groups $points]

# Give each group its own copy of a clock gate
# A gate whose registers lie in several groups is copied once for each
# further group, with the same enable and test inputs, and every copy stands
# at the centre of its own registers. At the frozen outline one gate of
# u_issue fed launch registers in both west corridors, and its tree ran
# around the statistics unit.
set copies 0
foreach iterm [$clock_net getITerms] {
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set by_group [dict create]
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$load isOutputSignal]} {
      dict lappend by_group [dict get $::clock_group_of [[$load getInst] getName]] $load
    }
  }
  set order [lsort -decreasing -integer -index 1 \
    [lmap group [dict keys $by_group] {list $group [llength [dict get $by_group $group]]}]]
  foreach entry $order {
    set group [lindex $entry 0]
    set loads [dict get $by_group $group]
    if {$entry eq [lindex $order 0]} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$group]
      $copy setSourceType TIMING
      foreach pin [$gate getITerms] {
        set pin_name [[$pin getMTerm] getName]
        if {$pin_name ne "GCLK" && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] ni {POWER GROUND}} {
          [$copy findITerm $pin_name] connect [$pin getNet]
        }
      }
      set gated_net [odb::dbNet_create $block [$copy getName]_gclk]
      $gated_net setSigType CLOCK
      [$copy findITerm GCLK] connect $gated_net
      foreach load $loads {
        $load disconnect
        $load connect $gated_net
      }
      incr copies
    }
    set xs {}
    set ys {}
    foreach load $loads {
      lassign [$load getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    $copy setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
    $copy setPlacementStatus PLACED
    dict set ::clock_group_of [$copy getName] $group
  }
}
puts "Clock: $copies clock gate copies, [llength [lsort -unique [dict values $::clock_group_of]]] register groups"

# Sort the clk sinks into groups, registers apart from clock gates
set sinks [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gate" : "free"}]
  dict lappend sinks [list [clock_group [$inst getName]] $kind] $iterm
}

# Keep buffers out of the partitions
# A point inside a partition moves out across the partition's edge that
# faces the die's centre, which is the side of the channels.
set die [$block getDieArea]
set ::die_center [list [ord::dbu_to_microns [$die xCenter]] [ord::dbu_to_microns [$die yCenter]]]
set ::block_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::block_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      ord::dbu_to_microns $value
    }]
  }
}
proc ::outside_blocks {x y} {
  lassign $::die_center center_x center_y
  foreach box $::block_boxes {
    lassign $box left bottom right top
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} {
      continue
    }
    set toward_x [expr {($center_x - ($left + $right) / 2.0) / ($right - $left)}]
    set toward_y [expr {($center_y - ($bottom + $top) / 2.0) / ($top - $bottom)}]
    if {abs($toward_x) >= abs($toward_y)} {
      set x [expr {$toward_x > 0 ? $right + 2.0 : $left - 2.0}]
    } else {
      set y [expr {$toward_y > 0 ? $top + 2.0 : $bottom - 2.0}]
    }
  }
  return [list $x $y]
}

# Create a clock buffer at a point, driven by one net and driving a new one
proc ::clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  lassign [outside_blocks $x $y] x y
  set inst [odb::dbInst_create $block $master $name]
  $inst setSourceType TIMING
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  return $output_net
}

# Lay a buffer chain along a path of straight legs
# Buffers stand at a fixed pitch along each leg, so that every chain has the
# same delay per micron, and the first one stands at the path's start. At a
# 60 um pitch the south corridor's tap ended 16 ps after the partitions and
# the trunk had to wait for it, while at 90 um the whole clock came 35 ps
# earlier with the same window and 48 ps of slew at the chain inputs.
set ::chain_pitch 90.0
proc ::clock_path {name master corners input_net} {
  set points [list [lindex $corners 0]]
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    lassign $from from_x from_y
    lassign $to to_x to_y
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set steps [expr {int(ceil($length / $::chain_pitch))}]
    for {set step 1} {$step <= $steps} {incr step} {
      lappend points [list [expr {$from_x + ($to_x - $from_x) * $step / $steps}] \
        [expr {$from_y + ($to_y - $from_y) * $step / $steps}]]
    }
  }
  set net $input_net
  set index 0
  foreach point $points {
    set net [clock_buffer ${name}_$index $master {*}$point $net]
    incr index
  }
  return $net
}

# Find the port, the channel and the east strip
proc ::microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}
set port_box [[$clock_net get1stBTerm] getBBox]
set port_x [microns [$port_box xCenter]]
set die_height [microns [$die yMax]]
set spine_x [expr {min($port_x, [microns [$die xMax]] - 8.0)}]
set channel_y 0.0
foreach entry $::partition_clock_pins {
  lassign $entry inst_name pin_name
  lassign [[[$block findInst $inst_name] findITerm $pin_name] getAvgXY] found x y
  set channel_y [expr {$channel_y + [microns $y]}]
}
set channel_y [expr {$channel_y / [llength $::partition_clock_pins]}]

# Build the spine from the port down the east strip to the channel
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set root_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set spine_net [clock_path clkbuf_spine $buffer_master \
  [list [list $spine_x [expr {$die_height - 6.0}]] [list $spine_x $channel_y]] $clock_net]
puts [format "Clock: spine from x %.1f um down to the channel at y %.1f um" $spine_x $channel_y]
set first_spine_net [$block findNet clkbuf_spine_0_net]

# Detach the sinks from clk
dict for {key iterms} $sinks {
  foreach iterm $iterms {
    $iterm disconnect
  }
}

# Build one tap a group
# Each tap runs at the chain pitch from the spine to the centre of its
# registers, and the balance after the tree adds delay stages ahead of its
# first buffer. There it splits into a free-running branch and a branch to
# the group's clock gates, so that a delay stage can go ahead of either.
# Each branch root is a BUFx16f, because the tree builder leaves a net alone
# when a buffer of its own list drives it.
lassign [west_partition_box] west_left west_bottom west_right west_top
set gap_right [microns [$die xMax]]
foreach box $::block_boxes {
  if {[lindex $box 0] > $west_left} {
    set gap_right [expr {min($gap_right, [lindex $box 0])}]
  }
}
set gap_x [expr {($west_right + $gap_right) / 2.0}]
set corridor_y [expr {$die_height - 6.0}]
set ::clock_taps [dict create]
set tree_nets {}
foreach group [lsort -unique [dict values $::clock_group_of]] {
  if {![dict exists $sinks [list $group free]] && ![dict exists $sinks [list $group gate]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach kind {free gate} {
    if {[dict exists $sinks [list $group $kind]]} {
      foreach iterm [dict get $sinks [list $group $kind]] {
        lassign [$iterm getAvgXY] found x y
        lappend xs [microns $x]
        lappend ys [microns $y]
      }
    }
  }
  lassign [outside_blocks [mean $xs] [mean $ys]] tap_x tap_y

  # Choose the tap's path
  # West of the statistics unit's east edge, the north corridor and the
  # strip are reached along the north corridor from the spine's first
  # buffer, and the south corridor from the channel's west end down the gap
  # between the statistics unit and the slices. A path to the unit's centre
  # would wander around its corners.
  if {$tap_x >= $west_right} {
    set start_net $spine_net
    set start_y $channel_y
    set corners [list [list $spine_x $channel_y] [list $tap_x $channel_y] [list $tap_x $tap_y]]
  } elseif {$tap_y > $west_top || $tap_x < $west_left} {
    set start_net $first_spine_net
    set start_y $corridor_y
    set corners [list [list $spine_x $corridor_y] [list $tap_x $corridor_y] [list $tap_x $tap_y]]
  } else {
    set start_net $spine_net
    set start_y $channel_y
    set corners [list [list $spine_x $channel_y] [list $gap_x $channel_y] [list $gap_x $tap_y] \
      [list $tap_x $tap_y]]
  }

  set tap_net [clock_path clkbuf_${group}_tap $buffer_master $corners $start_net]
  set head [$block findInst clkbuf_${group}_tap_0]
  dict set ::clock_taps $group head $head
  foreach kind {free gate} {
    if {![dict exists $sinks [list $group $kind]]} {
      continue
    }

    # Place the branch root at the centre of its own sinks
    # The channel group's clock gates lie along the channel while its
    # free registers reach into the north corridor, and a gate root at the
    # group's centre came 50 ps late.
    set kind_xs {}
    set kind_ys {}
    foreach iterm [dict get $sinks [list $group $kind]] {
      lassign [$iterm getAvgXY] found x y
      lappend kind_xs [microns $x]
      lappend kind_ys [microns $y]
    }
    lassign [outside_blocks [mean $kind_xs] [mean $kind_ys]] root_x root_y
    set net [clock_buffer clkbuf_${group}_$kind $root_master $root_x $root_y $tap_net]
    foreach iterm [dict get $sinks [list $group $kind]] {
      $iterm connect $net
    }
    dict set ::clock_taps $group $kind [[$net getFirstOutput] getInst]
    lappend tree_nets [$net getName]
    puts [format "Clock: %s tap at (%.1f, %.1f) um, %d %s sinks on %s" $group $root_x $root_y \
      [llength [dict get $sinks [list $group $kind]]] $kind [$net getName]]
  }
}

# List the gated nets and hclk for the tree builder
# Given a list of nets, the builder builds a tree below each of them and
# leaves the spine and taps as they are. A net behind a clock gate gets a
# tree only if it is listed.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend tree_nets hclk

# Legalize the spine and taps
detailed_placement

# Fix the clock gates and branch roots for the tree builder
# The builder clones a gate or root whose loads lie far apart, and the
# clone's net then gets no tree, because it is not on the list. On the first
# try, half of u_issue's launch registers hung on such a clone and spread
# over 133 ps. Fixed drivers are not cloned, and they are released after
# the tree.
set ::fixed_clock_drivers {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match ICG* $name] || [string match clkbuf_*_free [$inst getName]]
      || [string match clkbuf_*_gate [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend ::fixed_clock_drivers $inst
  }
}

# Keep leaf clusters within 40 um
# The tree builder's default clusters reached a register 132 um from its
# leaf buffer, whose clock pin then saw 187 ps of slew at the typical corner.
# The builder splits the net list at spaces and looks each name up as it
# stands, so the list goes in as one plain string.
set ::env(CTS_ARGS) [list -clk_nets [join $tree_nets " "] -sink_clustering_enable \
  -sink_clustering_max_diameter 40 -sink_clustering_size 20 \
  -buf_list $::env(CTS_BUF_LIST) -repair_clock_nets]
puts "Clock: [llength $tree_nets] nets for the tree builder"
