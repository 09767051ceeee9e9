# Register behind a clock gate in shift mode

set libraries $::env(GATED_LIBS)
puts "Gated shift: libraries $libraries"
foreach library $libraries {
  read_liberty $library
}
read_verilog [file join [file dirname [info script]] gated_shift.v]
link_design gated_shift

# Constrain it like the flat check in shift mode
create_clock -name clk -period 10000 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [get_ports {d enable scan_en}]
set_output_delay 0 -clock clk [get_ports q]
set_case_analysis 1 [get_ports scan_en]

# Show the gate's arcs and the capture register's clock
report_edges -from gate/CLK -to gate/GCLK
check_setup -verbose
set rise [get_property [get_pins capture/CLK] arrival_max_rise]
set fall [get_property [get_pins capture/CLK] arrival_max_fall]
puts "Gated shift: clk at capture/CLK rise $rise fall $fall"
report_checks -to capture/D -format full_clock_expanded

# Give the verdict with the flat check's own edge test
source [file join [file dirname [info script]] .. .. flat_edges.tcl]
set misses [clock_edge_misses [all_registers -clock_pins]]
set slack [get_property [get_pins capture/D] slack_max]
if {[llength $misses] || ![finite $slack]} {
  puts "GATED SHIFT UNTIMED: [llength $misses] register clock pins miss a clock edge ($misses), setup slack $slack"
  exit 1
}
puts "GATED SHIFT TIMED: setup slack $slack ps at capture/D"
