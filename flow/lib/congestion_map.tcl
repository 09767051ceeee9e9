# Congestion map at global route

read_db $::env(CONGESTION_ODB)
source $::env(FASTROUTE_TCL)

# Route the database globally again, as the flow's global route step does
pin_access
global_route -congestion_report_file $::env(CONGESTION_OUT)/congestion.rpt -verbose

# Draw the routing congestion heat map over the placed cells
set ::congestion_png $::env(CONGESTION_OUT)/congestion.png
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible true
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  gui::set_heatmap Routing rebuild
  save_image -width 1200 $::congestion_png
} false
puts "Congestion: map written to $::congestion_png"
