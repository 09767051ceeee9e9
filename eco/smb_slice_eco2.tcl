# Slice ECO 2: non-finite detect

# The register nonfinite is set in the cycle after a word leaves (out_valid
# and out_pop) with an all-ones exponent in either BF16 half, and cleared by
# core_reset. Its output leaves on the new port nonfinite, at the slot that
# the floorplan keeps free between out_valid and out_data.

source $::env(FLOW_DIR)/lib/eco_procs.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set ::eco_added {}

# Check the start point
if {[$block findBTerm nonfinite] ne "NULL"} {
  error "ECO: the slice has a nonfinite port already"
}

# Find the word leaving the slice
# out_valid is taken on its port net, past the port buffer, because the port
# has little slack: a load on the buffer's input cost it 11 to 13 ps on
# placement estimates, one beside the buffer's 8 fF port load 4.
set valid [[$block findBTerm out_valid] getNet]
set valid_buffer [$valid getFirstOutput]
if {$valid_buffer eq "NULL"} {
  error "ECO: out_valid has no port buffer"
}
set pop [eco_port_signal out_pop]
foreach bit {30 29 28 27 26 25 24 23 14 13 12 11 10 9 8 7} {
  set data($bit) [eco_port_signal "out_data\[$bit\]"]
}
puts "ECO 2: taps on [$valid getName], [$pop getName] and the exponent bits of out_data"

# Match each half's exponent to all ones
set groups {upper_high {30 29 28 27} upper_low {26 25 24 23} lower_high {14 13 12 11} lower_low {10 9 8 7}}
foreach {group bits} $groups {
  set pins {}
  foreach bit $bits letter {A B C D} {
    lappend pins $letter $data($bit)
  }
  set ones($group) [eco_gate AND4x1_ASAP7_75t_R nonfinite_${group}_ones $pins]
  eco_place $ones($group)
}

set exponent [eco_gate AO22x1_ASAP7_75t_R nonfinite_exponent \
  [list A1 [eco_out $ones(upper_high)] A2 [eco_out $ones(upper_low)] \
        B1 [eco_out $ones(lower_high)] B2 [eco_out $ones(lower_low)]]]
eco_place $exponent

# Qualify with out_valid and out_pop, and clear on core_reset
set sent [eco_gate NAND3x1_ASAP7_75t_R nonfinite_not_sent [list A [eco_out $exponent] B $valid C $pop]]
eco_locate $sent {*}[[$valid_buffer getInst] getLocation]

lassign [$sent getLocation] sent_x sent_y
set reset [eco_nearest_in_tree [[$block findBTerm core_reset] getNet] $sent_x $sent_y]
set next [eco_gate NOR2x1_ASAP7_75t_R nonfinite_next [list A $reset B [eco_out $sent]]]
eco_place $next
puts "ECO 2: core_reset taken from [$reset getName]"

# Register the flag on a free clock leaf and link it into the nearest chain
lassign [$next getLocation] next_x next_y
set neighbour [eco_scan_neighbour $next_x $next_y clk]
set flop [eco_flop SDFHx1_ASAP7_75t_L {nonfinite$_SDFF_PP0_} [eco_out $next] $neighbour]
lassign [$neighbour getLocation] neighbour_x neighbour_y
eco_locate $flop [expr {($next_x + $neighbour_x) / 2}] [expr {($next_y + $neighbour_y) / 2}]
puts "ECO 2: [$flop getName] joins [[[$flop findITerm CLK] getNet] getName] and the chain after [$neighbour getName]"

# Add the port at its slot
# The slot is the midpoint of the out_valid and out_data[0] pins on the
# M5 track grid, where place_edge_pins left it free.
set valid_pin [lindex [[$block findBTerm out_valid] getBPins] 0]
set valid_box [lindex [$valid_pin getBoxes] 0]
set data_box [lindex [[lindex [[$block findBTerm "out_data\[0\]"] getBPins] 0] getBoxes] 0]
set pitch [expr {round(0.048 * $micron)}]
set offset [expr {round(0.012 * $micron)}]
set centre [expr {([$valid_box xMin] + [$valid_box xMax] + [$data_box xMin] + [$data_box xMax]) / 4}]
set centre [expr {$offset + round(double($centre - $offset) / $pitch) * $pitch}]
set half_width [expr {([$valid_box xMax] - [$valid_box xMin]) / 2}]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] == [$valid_box yMax] && abs(([$box xMin] + [$box xMax]) / 2 - $centre) < 4 * $pitch} {
        error "ECO: the nonfinite slot at [expr {double($centre) / $micron}] um is taken by [$bterm getName]"
      }
    }
  }
}

set port_net [odb::dbNet_create $block nonfinite]
set port [odb::dbBTerm_create $port_net nonfinite]
$port setIoType OUTPUT
$port setSigType SIGNAL
set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin [$valid_box getTechLayer] [expr {$centre - $half_width}] [$valid_box yMin] \
  [expr {$centre + $half_width}] [$valid_box yMax]
$pin setPlacementStatus PLACED
puts [format "ECO 2: port nonfinite on %s at x = %.3f um" [[$valid_box getTechLayer] getName] [expr {double($centre) / $micron}]]

# Drive the port from the flop's inverting output
set driver [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_R] nonfinite_port_gate]
[$driver findITerm A] connect [[$flop findITerm QN] getNet]
[$driver findITerm Y] connect $port_net
lappend ::eco_added $driver
lassign [$flop getLocation] flop_x flop_y
eco_locate $driver [expr {($flop_x + $centre) / 2}] [expr {($flop_y + [$valid_box yMin]) / 2}]

eco_report "ECO 2"
