# Statistics unit floorplan

source $::env(FLOW_DIR)/lib/floorplan.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Find the queue and the row state
set queue ""
set state ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  if {[string match *u_queue* [$inst getName]]} {
    set queue [$inst getName]
  } elseif {[string match *u_state* [$inst getName]]} {
    set state [$inst getName]
  }
}
if {$queue eq "" || $state eq ""} {
  error "Floorplan: expected the queue and row state regfiles, found '$queue' and '$state'"
}
set master [[ord::get_db] findMaster fakeregfile_64x64]
set regfile_width [ord::dbu_to_microns [$master getWidth]]
set regfile_height [ord::dbu_to_microns [$master getHeight]]

# Place the queue at the input side and the row state beside the max select
# Both face east, towards the merge pipeline that reads them.
set state_x [snap_down [expr {$core_left + 0.3 * ($core_right - $core_left)}] $core_left 0.054]
set state_y [snap_down [expr {$core_top - $regfile_height}] 0 $::sram_y_step]
set queue_y [snap_up $core_bottom 0 $::sram_y_step]
place_macro -macro_name $queue -location [list $core_left $queue_y] -orientation MY -exact
place_macro -macro_name $state -location [list $state_x $state_y] -orientation MY -exact
foreach name [list $queue $state] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  puts "Floorplan: $name at [$inst getLocation] [$inst getOrient]"
}

# Keep the placer off the regfile pins
# Each face carries about 200 pins on M4. A soft blockage keeps global
# placement away and still lets the legalizer put hold buffers there.
set halo $::env(MACRO_ROWS_HALO_X)
set face 4.0
foreach name [list $queue $state] {
  set box [[$block findInst $name] getBBox]
  set face_x [expr {[ord::dbu_to_microns [$box xMax]] + $halo}]
  create_blockage -soft -region [list $face_x [ord::dbu_to_microns [$box yMin]] \
    [expr {$face_x + $face}] [ord::dbu_to_microns [$box yMax]]]
}

# Place the statistics input on the west edge, above the queue
place_edge_pins {stat_valid stat_ready stat_data} west 0.42 0.95

# Place scale records, clock and control on the east edge, facing the channel
place_edge_pins {scale_valid scale_slot scale_row scale_first scale_last scale_swap scale_value} east 0.15 0.48
place_edge_pins {clk} east 0.49 0.51
place_edge_pins {scale_recip_valid scale_recip_slot scale_recip scale_credit stat_idle core_reset} east 0.52 0.85

# Place scan on the south edge
place_edge_pins {scan_en scan_in scan_out} south 0.35 0.65
