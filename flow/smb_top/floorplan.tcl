# Top floorplan

source $::env(FLOW_DIR)/lib/floorplan.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Channel and corridor widths
# The corridors along the north and south edges carry each row's beats, the
# central channel the scale broadcast, credits and outputs.
set corridor 12.0
set channel 12.0
set column_gap 6.0
set staging 10.0

# Find the partitions
set slices {}
set stats ""
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    smb_slice { lappend slices [$inst getName] }
    smb_stats { set stats [$inst getName] }
  }
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 4 || $stats eq ""} {
  error "Floorplan: expected 4 slices and a statistics unit, found [llength $slices] and '$stats'"
}
set slice_master [[ord::get_db] findMaster smb_slice]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set stats_master [[ord::get_db] findMaster smb_stats]
set stats_width [ord::dbu_to_microns [$stats_master getWidth]]
set stats_height [ord::dbu_to_microns [$stats_master getHeight]]

# Grids for the partition origins
# A partition's M5 pins stand on the 48 nm track grid from its own origin, so
# its x must be a multiple of both that pitch and the 54 nm site from the die
# origin. The statistics unit's M4 side pins need y on the 48 nm tracks as
# well as the 0.27 um rows.
set x_step 0.432
set row_step 0.27
set m4_row_step 2.16

# Place the slices in two rows around the central channel
# Slices 0 and 1 form the south row and take din elements 0 to 3, slices 2
# and 3 the north row, which is mirrored about the x axis so that every slice
# has its beat pins on the outer edge and its scale, output and clock pins on
# the channel. Snapping down keeps every gap within its width.
set stats_x [snap_up [expr {$core_left + $staging}] 0 $x_step]
set west_x [snap_down [expr {$stats_x + $stats_width + $channel}] 0 $x_step]
set east_x [snap_down [expr {$west_x + $slice_width + $column_gap}] 0 $x_step]
set south_y [snap_down [expr {$core_bottom + $corridor}] 0 $row_step]
set north_y [snap_down [expr {$south_y + $slice_height + $channel}] 0 $row_step]
place_macro -macro_name [lindex $slices 0] -location [list $west_x $south_y] -orientation R0 -exact
place_macro -macro_name [lindex $slices 1] -location [list $east_x $south_y] -orientation R0 -exact
place_macro -macro_name [lindex $slices 2] -location [list $west_x $north_y] -orientation MX -exact
place_macro -macro_name [lindex $slices 3] -location [list $east_x $north_y] -orientation MX -exact

# Place the statistics unit at the west end of the channel
set channel_y [expr {$south_y + $slice_height + ($north_y - $south_y - $slice_height) / 2.0}]
set stats_y [snap_down [expr {$channel_y - $stats_height / 2.0}] 0 $m4_row_step]
place_macro -macro_name $stats -location [list $stats_x $stats_y] -orientation R0 -exact

foreach name [concat $slices $stats] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  puts "Floorplan: $name at [$inst getLocation] [$inst getOrient]"
}

# Check that every partition signal pin lands on a top routing track
set off_track 0
foreach name [concat $slices $stats] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    foreach shape [$iterm getGeometries] {
      lassign $shape tech_layer box
      set layer [$tech_layer getName]
      if {[$tech_layer getDirection] eq "VERTICAL"} {
        set center [expr {([$box xMin] + [$box xMax]) / 2}]
      } else {
        set center [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      # M4 and M5 tracks start 12 nm from the die origin at a 48 nm pitch
      if {($center - 12) % 48 != 0} {
        incr off_track
        puts "Floorplan: $name/[[$iterm getMTerm] getName] on $layer off its track"
      }
    }
  }
}
if {$off_track > 0} {
  error "Floorplan: $off_track partition pins off the top's tracks"
}
puts "Floorplan: every partition pin on a track"

set east_edge [expr {$east_x + $slice_width}]
puts [format "Floorplan: corridors %.2f and %.2f um, channel %.2f um, gather strip %.2f um" \
  [expr {$south_y - $core_bottom}] [expr {$core_top - $north_y - $slice_height}] \
  [expr {$north_y - $south_y - $slice_height}] [expr {$core_right - $east_edge}]]

# Place the tensor core inputs on the west edge
# The north row's din elements lie north of the statistics pins and the
# south row's south of them.
place_edge_pins {din_data[0:127]} west 0.05 0.40
place_edge_pins {stat_valid stat_ready stat_data din_valid din_ready din_tag} west 0.40 0.60
place_edge_pins {din_data[128:255]} west 0.60 0.95

# Place the write-back outputs on the east edge, centred on the channel
place_edge_pins {dout_valid dout_ready dout_tag dout_data} east 0.20 0.80

# Place the AHB port on the north edge above the AHB block
place_edge_pins {hclk hresetn hsel haddr htrans hwrite hsize hwdata hready hrdata hreadyout hresp} north 0.02 0.24

# Place the core clock and reset at the north-east corner
place_edge_pins {rst_n clk} north 0.96 0.99

# Place scan on the south edge
place_edge_pins {scan_en test_mode scan_in scan_out} south 0.30 0.70
