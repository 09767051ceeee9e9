# Slice floorplan

source $::env(FLOW_DIR)/lib/floorplan.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Find the banks
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4} {
  error "Floorplan: expected 4 banks of fakeram_256x64, found [llength $banks]"
}
set master [[ord::get_db] findMaster fakeram_256x64]
set bank_width [ord::dbu_to_microns [$master getWidth]]
set bank_height [ord::dbu_to_microns [$master getHeight]]

# Place two banks at each end, pins towards the lanes
set west_x $core_left
set east_x [snap_down [expr {$core_right - $bank_width}] $core_left 0.054]
set south_y [snap_up $core_bottom 0 $::sram_y_step]
set north_y [snap_down [expr {$core_top - $bank_height}] 0 $::sram_y_step]
place_macro -macro_name [lindex $banks 0] -location [list $west_x $south_y] -orientation MY -exact
place_macro -macro_name [lindex $banks 1] -location [list $west_x $north_y] -orientation MY -exact
place_macro -macro_name [lindex $banks 2] -location [list $east_x $south_y] -orientation R0 -exact
place_macro -macro_name [lindex $banks 3] -location [list $east_x $north_y] -orientation R0 -exact
foreach name $banks {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  puts "Floorplan: $name at [$inst getLocation] [$inst getOrient]"
}

# Keep the placer off the bank pins
# Each bank face carries about 140 pins on M4 for read data, write data and
# address. A soft blockage keeps global placement away from the face and still
# lets the legalizer put hold buffers there, which the bank inputs will need.
set halo $::env(MACRO_ROWS_HALO_X)
set face 4.0
set west_face [expr {$west_x + $bank_width + $halo}]
set east_face [expr {$east_x - $halo}]
create_blockage -soft -region [list $west_face $core_bottom [expr {$west_face + $face}] $core_top]
create_blockage -soft -region [list [expr {$east_face - $face}] $core_bottom $east_face $core_top]

# Place the beat pins on the outer edge
place_edge_pins {beat_valid beat_slot beat_index beat_data} south 0.25 0.75

# Place scale, clock, control and output pins on the inner edge
place_edge_pins {scale_valid scale_slot scale_row scale_first scale_last scale_swap scale_value
  scale_recip_valid scale_recip_slot scale_recip} north 0.20 0.48
place_edge_pins {clk} north 0.49 0.51
place_edge_pins {core_reset scan_en scan_in scan_out} north 0.52 0.62
place_edge_pins {out_pop out_valid nonfinite out_data} north 0.64 0.80
