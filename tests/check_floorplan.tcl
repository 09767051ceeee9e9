# Floorplan and scan check

# Targets of each level
# Utilization counts cells and macros over the core, and the top has no
# target of its own. Pin rules give each port group the die edge that the
# plan assigns it.
set targets {
  smb_slice {
    utilization 0.46 layer M6 chains {0 1 2 3} chain_limit 1000
    pins {{beat_*} south {scale_* clk core_reset scan_* out_* nonfinite} north}
  }
  smb_stats {
    utilization 0.50 layer M6 chains {0 1 2 3} chain_limit 1000
    pins {{stat_valid stat_ready stat_data*} west {scale_* clk core_reset stat_idle} east {scan_*} south}
  }
  smb_top {
    layer M7 chains {20 21 22 23 24} chain_limit 1000
    pins {{stat_* din_*} west {dout_*} east {h* clk rst_n} north {scan_* test_mode} south}
  }
}
set design $::env(DESIGN_NAME)
set target [dict get $targets $design]
set failures 0

proc verdict {ok message} {
  global failures
  if {$ok} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr failures
  }
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
puts "Checking $design in [file tail $::env(CHECK_ODB)]"

# Check utilization
# Filler and decap cells from the finishing stage are left out, so that a
# routed database reads like a placed one.
set cell_area 0.0
set macros {}
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[regexp {^(FILLER|DECAP)} $master_name]} {
    continue
  } elseif {![string match TAPCELL* $master_name]} {
    incr logic_cells
    if {[string match *_ASAP7_75t_SL $master_name]} {
      incr slvt_cells
    }
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
}
set core_area [expr {double([$core dx]) * [$core dy] / $unit / $unit}]
set utilization [expr {$cell_area / $core_area}]
if {[dict exists $target utilization]} {
  verdict [expr {$utilization <= [dict get $target utilization]}] \
    [format "utilization %.3f of %.1f um2, limit %.2f" $utilization $core_area [dict get $target utilization]]
} else {
  puts [format "info: utilization %.3f of %.1f um2" $utilization $core_area]
}

# Check the SLVT share of logic cells
set slvt_share [expr {$logic_cells > 0 ? double($slvt_cells) / $logic_cells : 1.0}]
verdict [expr {$logic_cells > 0 && $slvt_share <= 0.25}] \
  [format "SLVT %d of %d logic cells (%.1f%%), limit 25%%" $slvt_cells $logic_cells [expr {100.0 * $slvt_share}]]

# Check routing layers in the settings and on every pin and supply shape
set top_layer [dict get $target layer]
verdict [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), plan $top_layer"
set top_number [[[$block getTech] findLayer $top_layer] getRoutingLevel]
set high 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_number} {
        incr high
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_number} {
        incr high
      }
    }
  }
}
verdict [expr {$high == 0}] "$high pin or supply shapes above $top_layer"

# Check pin sides
set wrong 0
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected ""
  foreach {patterns edge} [dict get $target pins] {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    incr unplaced
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set sides {}
  if {$x - [$die xMin] < $unit} { lappend sides west }
  if {[$die xMax] - $x < $unit} { lappend sides east }
  if {$y - [$die yMin] < $unit} { lappend sides south }
  if {[$die yMax] - $y < $unit} { lappend sides north }
  if {$expected ne "" && $expected ni $sides} {
    puts "  $name is on '$sides', plan $expected"
    incr wrong
  }
}
verdict [expr {$unplaced == 0}] "$unplaced ports without a pin"
verdict [expr {$wrong == 0}] "$wrong pins off their planned edge"

# Check that every SRAM faces the core centre and has its keep-outs
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $unit)}]
foreach inst $macros {
  set master [$inst getMaster]
  if {![string match fake* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set pins_east [expr {[$inst getOrient] in {MY R180}}]
  set facing_east [expr {[$box xMin] + [$box xMax] < 2 * $centre_x}]
  verdict [expr {$pins_east == $facing_east}] "[$inst getName] [$inst getOrient], pins face the centre"

  # Look for a soft blockage just beyond the halo on the pin face
  set face_x [expr {$pins_east ? [$box xMax] + $halo + $unit / 2 : [$box xMin] - $halo - $unit / 2}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set bbox [$blockage getBBox]
    if {[$blockage isSoft] && [$bbox xMin] <= $face_x && $face_x <= [$bbox xMax] &&
        [$bbox yMin] <= [$box yMin] && [$box yMax] <= [$bbox yMax]} {
      set covered 1
    }
  }
  verdict $covered "[$inst getName] has a soft blockage in front of its pins"

  # Look for standard cell rows inside the halo
  set crowded 0
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$rbox xMax] &&
        [$rbox yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$rbox yMax]} {
      incr crowded
    }
  }
  verdict [expr {$crowded == 0}] "[$inst getName] keeps rows $::env(MACRO_ROWS_HALO_X) um away ($crowded rows inside)"
}

# Check that the north row of slices is mirrored about the x axis
set partitions {}
foreach inst $macros {
  if {[string match smb_* [[$inst getMaster] getName]]} {
    lappend partitions $inst
  }
}
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst $partitions {
  if {[[$inst getMaster] getName] ne "smb_slice"} {
    continue
  }
  set north [expr {[[$inst getBBox] yMin] > $centre_y}]
  set expected [expr {$north ? "MX" : "R0"}]
  verdict [expr {[$inst getOrient] eq $expected}] "[$inst getName] [$inst getOrient], plan $expected"
}

# Check the channel from each hardened partition to its neighbour east and north
foreach a $partitions {
  set abox [$a getBBox]
  foreach direction {east north} {
    set nearest ""
    foreach b $partitions {
      set bbox [$b getBBox]
      if {$direction eq "east"} {
        set facing [expr {[$bbox yMin] < [$abox yMax] && [$abox yMin] < [$bbox yMax]}]
        set gap [expr {([$bbox xMin] - [$abox xMax]) / double($unit)}]
      } else {
        set facing [expr {[$bbox xMin] < [$abox xMax] && [$abox xMin] < [$bbox xMax]}]
        set gap [expr {([$bbox yMin] - [$abox yMax]) / double($unit)}]
      }
      if {$a ne $b && $facing && $gap >= 0 && ($nearest eq "" || $gap < $nearest)} {
        set nearest $gap
        set neighbour [$b getName]
      }
    }
    if {$nearest ne ""} {
      verdict [expr {$nearest <= 12.0}] [format "channel %s to %s %.2f um, limit 12" [$a getName] $neighbour $nearest]
    }
  }
}

# Collect the sinks of a net and of the buffers and hold delay cells that repair put on it
proc sinks_through_buffers {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
    foreach bterm [$current getBTerms] {
      lappend sinks $bterm
    }
  }
  return $sinks
}

# Trace every scan chain from its input port to its output port
set listed [dict create]
set file [open [file join [file dirname $::env(CHECK_ODB)] scan_chains.txt]]
foreach line [split [read $file] "\n"] {
  if {[regexp {^chain (\d+) (\S+) (\d+)} $line -> number clock count]} {
    dict set listed $number $count
  }
}
close $file
set chained 0
foreach number [dict get $target chains] {
  set out_port [$block findBTerm "scan_out\[$number\]"]
  set net [[$block findBTerm "scan_in\[$number\]"] getNet]
  set length 0
  set reached 0
  while {$length <= 5000} {
    set next ""
    foreach sink [sinks_through_buffers $net] {
      if {$sink eq $out_port} {
        set reached 1
      } elseif {[string match *ITerm* $sink] && [[$sink getMTerm] getName] eq "SI"} {
        set next [$sink getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    incr length
    set net [[$next findITerm QN] getNet]
    set last $next
  }
  set expected [expr {[dict exists $listed $number] ? [dict get $listed $number] : -1}]
  verdict [expr {$reached && $length == $expected && $length <= [dict get $target chain_limit]}] \
    "chain $number: $length flops from scan_in to scan_out, listed $expected, limit [dict get $target chain_limit]"
  if {$length > 0} {
    verdict [expr {![string match */stage1* [$last getName]]}] "chain $number ends on [$last getName], no synchronizer first stage"
  }
  incr chained $length
}
set flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
  } else {
    incr flops
  }
}
verdict [expr {$flops == $chained}] "$chained of $flops scan flops on chains"
puts "info: $spare_flops spare scan flops off the chains"

if {$failures > 0} {
  puts "Floorplan check of $design: $failures failed"
  exit 1
}
puts "Floorplan check of $design: all passed"
