# Top scan replacement and register fence

source $::env(FLOW_DIR)/lib/scan_replace.tcl
source $::env(FLOW_DIR)/lib/floorplan.tcl

# Hold the far broadcast registers in the middle of the channel
# They drive each scale record and reciprocal to all four slices. Left to
# itself, the placer drew them to the statistics unit at the west end of the
# channel, 243 um from the farthest slice pin against the 170 um that the
# slices' scale budget allows. A fence centred between the slices' scale pins
# halves that. It is made after scan replacement, which creates the flops
# anew and so would drop them from the fence.
set block [ord::get_db_block]
set scale_left 1e9
set scale_right -1e9
set channel_bottom 1e9
set channel_top -1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "smb_slice"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match scale_* [[$iterm getMTerm] getName]]} {
      lassign [$iterm getAvgXY] found x y
      set scale_left [expr {min($scale_left, [ord::dbu_to_microns $x])}]
      set scale_right [expr {max($scale_right, [ord::dbu_to_microns $x])}]
      set channel_bottom [expr {min($channel_bottom, [ord::dbu_to_microns $y])}]
      set channel_top [expr {max($channel_top, [ord::dbu_to_microns $y])}]
    }
  }
}

# Span the channel's rows between the two slice rows' scale pins
# The detailed placer rejects a cell in a row that the fence covers only in
# part, so the fence keeps to whole rows and sites.
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set fence_width 24.0
set fence_center [expr {($scale_left + $scale_right) / 2.0}]
set fence_left [snap_down [expr {$fence_center - $fence_width / 2.0}] $core_left 0.054]
set fence_right [snap_down [expr {$fence_center + $fence_width / 2.0}] $core_left 0.054]
set fence_bottom [snap_up $channel_bottom $core_bottom 0.27]
set fence_top [snap_down $channel_top $core_bottom 0.27]
set fence [odb::dbRegion_create $block far_broadcast]
odb::dbBox_create $fence [ord::microns_to_dbu $fence_left] [ord::microns_to_dbu $fence_bottom] \
  [ord::microns_to_dbu $fence_right] [ord::microns_to_dbu $fence_top]
set fence_group [odb::dbGroup_create $fence far_broadcast]
set fenced 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_broadcast/record_* $name] || [string match u_broadcast/recip_* $name]
      || [string match u_broadcast/u_far_* $name]} {
    $fence_group addInst $inst
    incr fenced
  }
}
puts [format "Floorplan: %d far broadcast cells fenced at x = %.1f um, between scale pins at %.1f and %.1f um" \
  $fenced $fence_center $scale_left $scale_right]
