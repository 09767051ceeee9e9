# Written for the top's netlist of releases 1.0 and 1.1. It runs as eco/smb_top_eco2.tcl
# at commit 18fec83 (release 1.1) and 2b1c177 (release 1.0); the build of this tree reads
# eco/smb_top_eco2.tcl, written for the netlist of the repaired RTL, and not this file.
#
# Top ECO 2: non-finite flags and their status bit

# Each slice's nonfinite output sets its own sticky flag in u_clear_core, and
# the registered OR of the four flags becomes error flag 1. The flag crosses
# to hclk in its own synchronizer bit, reads as bit 1 of the error register,
# and is cleared by a write of one to that bit through clear mask bit 1.
# Registers and gates that the edit taps or rewires are found by the names
# that synthesis gave them, and each rewired pin is checked against the net
# it must be on before it moves.

source $::env(FLOW_DIR)/lib/eco_procs.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set ::eco_added {}

# Connect each slice's nonfinite output
# The slices stand on the view with the nonfinite pin already, built again on
# it by eco/smb_top_masters.tcl when the database was read.
for {set slice 0} {$slice < 4} {incr slice} {
  set pin [[eco_inst u_slice$slice] findITerm nonfinite]
  if {$pin eq "NULL"} {
    error "ECO: u_slice$slice has no nonfinite pin"
  }
  set flag($slice) [odb::dbNet_create $block "nonfinite\\\[$slice\\\]"]
  $pin connect $flag($slice)
  puts "ECO 2: u_slice$slice nonfinite on [$flag($slice) getName]"
}

# Find the core side's taps
set request [eco_net u_clear_core/request]
set request_seen [eco_pin_net {u_clear_core/request_seen$_SDFF_PP0_} QN]
set flags_register [eco_inst {u_clear_core/flags$_SDFF_PP0_}]
lassign [$flags_register getLocation] core_x core_y
set core_reset [eco_nearest_in_tree [eco_net core_reset] $core_x $core_y]
puts "ECO 2: core reset taken from [$core_reset getName]"

# Find the fabric side's taps
set pending_register [eco_inst {u_clear_fabric/pending$_SDFF_PN0_}]
set pending_0 [eco_pin_net {u_clear_fabric/pending$_SDFF_PN0_} QN]
lassign [$pending_register getLocation] fabric_x fabric_y
set fabric_reset [eco_nearest_in_tree [[$block findBTerm hresetn] getNet] $fabric_x $fabric_y]
puts "ECO 2: fabric reset taken from [$fabric_reset getName]"

# Register the new flags
# Each flop is placed beside the register of its kind and joins the scan
# chain of its nearest neighbour on a free leaf of its own clock.
proc eco_flag_flop {name data clock anchor} {
  lassign [[eco_inst $anchor] getLocation] x y
  set neighbour [eco_scan_neighbour $x $y $clock]
  set flop [eco_flop SDFHx1_ASAP7_75t_L $name $data $neighbour]
  eco_locate $flop $x $y
  puts "ECO 2: [$flop getName] joins [[[$flop findITerm CLK] getNet] getName] and the chain after [$neighbour getName]"
  return $flop
}

# Hold a sticky flag per slice
# nonfinite_seen[i] takes !core_reset && (nonfinite[i] || (seen && !clear_bits[1])), formed as
# AOI21(!nonfinite[i], clear_bits[1] || !seen, core_reset).
for {set slice 0} {$slice < 4} {incr slice} {
  set seen_next [odb::dbNet_create $block "u_clear_core/nonfinite_seen_next_$slice"]
  set seen($slice) [eco_flag_flop "u_clear_core/nonfinite_seen\[$slice\]\$_SDFF_PP0_" $seen_next clk \
    {u_clear_core/flags$_SDFF_PP0_}]
  set seen_qn($slice) [[$seen($slice) findITerm QN] getNet]
}

set flag_next [odb::dbNet_create $block u_clear_core/nonfinite_flag_next]
set flag_register [eco_flag_flop {u_clear_core/nonfinite_flag$_SDFF_PP0_} $flag_next clk \
  {u_clear_core/flags$_SDFF_PP0_}]

# Carry the flag through the status synchronizer's new bit
set stage_1_data [odb::dbNet_create $block u_clear_core/nonfinite_flag]
set stage_2_data [odb::dbNet_create $block "u_ahb_regs/u_status_sync/stage1\\\[3\\\]"]
set stage_1 [eco_flag_flop {u_ahb_regs/u_status_sync/stage1[3]$_DFF_P_} $stage_1_data hclk \
  {u_ahb_regs/u_status_sync/stage1[2]$_DFF_P_}]
set stage_2 [eco_flag_flop {u_ahb_regs/u_status_sync/sync_out[3]$_DFF_P_} $stage_2_data hclk \
  {u_ahb_regs/u_status_sync/sync_out[2]$_DFF_P_}]

# Add the fabric's pending bit and mask bit
set pending_next [odb::dbNet_create $block u_clear_fabric/pending_next_1]
set mask_next [odb::dbNet_create $block u_clear_fabric/clear_mask_next_1]
set pending_1_register [eco_flag_flop {u_clear_fabric/pending[1]$_SDFF_PN0_} $pending_next hclk \
  {u_clear_fabric/pending$_SDFF_PN0_}]
set mask_1_register [eco_flag_flop {u_clear_fabric/clear_mask[1]$_DFFE_PP_} $mask_next hclk \
  {u_clear_fabric/clear_mask$_DFFE_PP_}]
set pending_1 [[$pending_1_register findITerm QN] getNet]

# Drive the flag and mask bit from their inverting outputs
set flag_driver [eco_gate INVx1_ASAP7_75t_L u_clear_core/nonfinite_flag \
  [list A [[$flag_register findITerm QN] getNet]] $stage_1_data]
eco_place $flag_driver

set stage_driver [eco_gate INVx1_ASAP7_75t_L u_ahb_regs/u_status_sync/stage1_3 \
  [list A [[$stage_1 findITerm QN] getNet]] $stage_2_data]
eco_place $stage_driver

set mask_driver [eco_gate INVx1_ASAP7_75t_L clear_mask_1 [list A [[$mask_1_register findITerm QN] getNet]]]
eco_place $mask_driver
set clear_mask_1 [eco_out $mask_driver]

# Form the slice flags' next states
for {set slice 0} {$slice < 4} {incr slice} {
  set hold [eco_gate AO31x2_ASAP7_75t_L u_clear_core/nonfinite_keep_$slice \
    [list A1 $request A2 $request_seen A3 $clear_mask_1 B $seen_qn($slice)]]
  set flag_inverted [eco_gate INVx1_ASAP7_75t_L u_clear_core/nonfinite_inverted_$slice [list A $flag($slice)]]
  set next [eco_gate AOI21x1_ASAP7_75t_L u_clear_core/nonfinite_seen_next_$slice \
    [list A1 [eco_out $flag_inverted] A2 [eco_out $hold] B $core_reset] [[$seen($slice) findITerm D] getNet]]
  eco_place $hold
  eco_place $next
  eco_place $flag_inverted
}

# Register the OR of the slice flags
set none_seen [eco_gate AND4x1_ASAP7_75t_L u_clear_core/nonfinite_none \
  [list A $seen_qn(0) B $seen_qn(1) C $seen_qn(2) D $seen_qn(3)]]
eco_place $none_seen
set flag_gate [eco_gate NOR2x1_ASAP7_75t_L u_clear_core/nonfinite_flag_next \
  [list A $core_reset B [eco_out $none_seen]] $flag_next]
eco_place $flag_gate

# Buffer hwdata[1], which the base leaves unread
set hwdata_port [$block findBTerm "hwdata\[1\]"]
set hwdata_1 [$hwdata_port getNet]
if {[llength [$hwdata_1 getITerms]] != 0} {
  error "ECO: hwdata\[1\] has loads already"
}
set hwdata_buffer [eco_gate BUFx2_ASAP7_75t_L hwdata_1_buffered [list A $hwdata_1]]
set pin_box [$hwdata_port getBBox]
eco_locate $hwdata_buffer [$pin_box xMin] [$pin_box yMin]

# Decode the write of one to error bit 1 as bit 0's decode does, with hwdata[1]
set clear_write_0 [eco_net clear_write]
set decode [$clear_write_0 getFirstOutput]
set hwdata_0 [eco_port_signal "hwdata\[0\]"]
set inputs {}
foreach iterm [[$decode getInst] getITerms] {
  if {[$iterm isInputSignal]} {
    set net [$iterm getNet]
    lappend inputs [[$iterm getMTerm] getName] [expr {$net eq $hwdata_0 ? [eco_out $hwdata_buffer] : $net}]
  }
}
if {[lsearch -exact $inputs [eco_out $hwdata_buffer]] < 0} {
  error "ECO: the driver of clear_write does not read [$hwdata_0 getName]"
}
set decode_1 [eco_gate [[[$decode getInst] getMaster] getName] u_ahb_regs/clear_write_1 $inputs]
eco_place $decode_1
set clear_write_1 [eco_out $decode_1]

# Show a pending write of bit 1 in the status register as well
set pending_view [eco_gate OR2x2_ASAP7_75t_L u_ahb_regs/clear_write_any [list A $clear_write_0 B $clear_write_1]]
eco_rewire u_ahb_regs/_367_ B $clear_write_0 [eco_out $pending_view]
eco_place $pending_view

# Count pending bit 1 as pending
# pending != 0 feeds both the start of a request and clear_pending.
set pending_any [eco_gate NAND2x1_ASAP7_75t_L u_clear_fabric/pending_any [list A $pending_0 B $pending_1]]
set pending_0_true [eco_pin_net u_clear_fabric/_34_ B]
if {[[[$pending_0_true getFirstOutput] getInst] findITerm A] eq "NULL"
    || [[[[$pending_0_true getFirstOutput] getInst] findITerm A] getNet] ne $pending_0} {
  error "ECO: u_clear_fabric/_34_/B is not pending\[0\]"
}
eco_rewire u_clear_fabric/_34_ B $pending_0_true [eco_out $pending_any]
eco_rewire u_clear_fabric/_30_ A $pending_0_true [eco_out $pending_any]
eco_place $pending_any

# Take each mask bit from its pending bit at the start of a request
# The base sets the mask at every start, since a start needed pending bit 0
# then. With two bits it takes pending[i], as mask = (start || mask) && (!start || pending).
set start [eco_gate AND2x2_ASAP7_75t_L u_clear_fabric/start \
  [list A [eco_pin_net u_clear_fabric/_41_ Y] B [eco_pin_net u_clear_fabric/_34_ Y]]]
eco_place $start

set mask_0_register [eco_inst {u_clear_fabric/clear_mask$_DFFE_PP_}]
set mask_0_set [[$mask_0_register findITerm D] getNet]
set keep_0 [eco_gate NAND2x1_ASAP7_75t_L u_clear_fabric/clear_mask_keep_0 [list A [eco_out $start] B $pending_0]]
set mask_0_gate [eco_gate AND2x2_ASAP7_75t_L u_clear_fabric/clear_mask_next_0 \
  [list A $mask_0_set B [eco_out $keep_0]]]
eco_rewire {u_clear_fabric/clear_mask$_DFFE_PP_} D $mask_0_set [eco_out $mask_0_gate]
eco_place $keep_0
eco_place $mask_0_gate

set keep_1 [eco_gate NAND2x1_ASAP7_75t_L u_clear_fabric/clear_mask_keep_1 [list A [eco_out $start] B $pending_1]]
set mask_1_gate [eco_gate OA21x2_ASAP7_75t_L u_clear_fabric/clear_mask_next_1 \
  [list A1 [eco_out $start] A2 $clear_mask_1 B [eco_out $keep_1]] $mask_next]
eco_place $keep_1
eco_place $mask_1_gate

# Set pending bit 1 from the write, and clear it at the start
set stay_1 [eco_gate NOR2x1_ASAP7_75t_L u_clear_fabric/pending_stay_1 [list A $pending_1 B [eco_out $start]]]
set pending_1_gate [eco_gate OA21x2_ASAP7_75t_L u_clear_fabric/pending_next_1 \
  [list A1 $clear_write_1 A2 [eco_out $stay_1] B $fabric_reset] $pending_next]
eco_place $stay_1
eco_place $pending_1_gate

# Read error bit 1 from the synchronizer
# hrdata[1] takes NOR2(!read, !word_1), and word_1 gains flags[1] for the
# error word: the gate's input becomes !word_1 && !(error word && flags[1]).
set error_read [eco_gate OA31x2_ASAP7_75t_L u_ahb_regs/read_word_1 \
  [list A1 [eco_pin_net u_ahb_regs/_359_ Y] A2 [eco_pin_net u_ahb_regs/_372_ Y] \
        A3 [[$stage_2 findITerm QN] getNet] B1 [eco_pin_net u_ahb_regs/_370_ Y]]]
eco_rewire u_ahb_regs/_371_ B [eco_pin_net u_ahb_regs/_370_ Y] [eco_out $error_read]
eco_place $error_read

eco_report "ECO 2"
