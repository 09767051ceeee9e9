# After the clock tree

set block [ord::get_db_block]

# Find the leaf nets of the free-running tree
# A leaf counts only if its buffers lead back to clk without a clock gate,
# because an SRAM on a gated leaf would miss every cycle that the gate stops.
proc ::free_running_leaf {net} {
  while {$net ne "NULL" && [$net getName] ne "clk"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return [expr {$net ne "NULL"}]
}

set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match SDFH* [$master getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [$net getName] eq "clk" || ![::free_running_leaf $net]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend leaves [list $x $y $net]
}

# Hang the SRAM clock pins on the register tree
# Each SRAM gets a buffer of its own beside its clock pin, driven from the
# net that feeds the leaf buffer of the register nearest to the pin. The SRAM
# is then clocked at the level of the logic around its pins, and the leaf's
# own load stays as the tree built it. Hung straight on a leaf, a pin some
# 45 um from the leaf's registers raised that leaf's clock slew to 72 ps at
# the typical corner, against a limit of 60 ps.
if {![info exists ::macro_clock_pins]} {
  set ::macro_clock_pins {}
}
set macro_index 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance ""
  foreach leaf $leaves {
    lassign $leaf x y net
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "Clock: no register leaf for $inst_name/$pin_name"
  }
  set leaf_driver [[$best getFirstOutput] getInst]
  set feed [[$leaf_driver findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] clkbuf_macro_$macro_index]
  $buffer setSourceType TIMING
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set macro_net [odb::dbNet_create $block clknet_macro_$macro_index]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $macro_net
  $iterm connect $macro_net
  puts [format "Clock: %s/%s on clkbuf_macro_%d, fed like %s, %.1f um from its register" \
    $inst_name $pin_name $macro_index [$leaf_driver getName] [ord::dbu_to_microns $best_distance]]
  incr macro_index
}
if {$macro_index > 0} {
  detailed_placement
}

# Time the ports against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/lib/flow_cts.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
global_connect
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# Hand the tree's constraints to the later stages
# write_sdc would tie every port budget to the register that is nearest the
# mean clock arrival now. Later stages read the constraints again, so that
# the reference follows the repaired tree.
proc ::orfs_write_sdc {output_file} {
  file copy -force $::env(FLOW_DIR)/lib/flow_cts.sdc $output_file
  puts "Clock: wrote [file tail $output_file] from the committed constraints"
}
