# Softmax merge buffer, scan shift mode

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 35 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Hold test mode and scan shift on for the whole mode
set_case_analysis 1 [get_ports {test_mode scan_en}]

# Hold the scale's sign bit at its tie
# The statistics unit ties scale_value[31] low, because the scale is never
# negative, so its timing view has no arc to that pin.
set_case_analysis 0 [get_pins {u_stats/scale_value[31]}]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10%, because their views are typical only
# Only flat timing holds SRAM instances. Where their Liberty is not loaded the
# list is empty and derates nothing. Each command stands on one line, because
# the clock balance puts the derates back line by line.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells -quiet {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells -quiet {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 1.10 -cell_check [get_lib_cells -quiet {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_check [get_lib_cells -quiet {*/fakeram_256x64 */fakeregfile_64x64}]

# Drive the inputs and load the outputs like the neighbouring blocks
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set fabric_clock [at_mean_arrival hclk]

# Every port keeps 30% of the shift period outside.

# Statistics and data from the tensor core
set core_inputs [get_ports {stat_valid stat_data[*] din_valid din_data[*] din_tag[*] dout_ready}]
set_input_delay {*}$core_clock -max 3000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs

# Readies and write-back data
set core_outputs [get_ports {stat_ready din_ready dout_valid dout_data[*] dout_tag[*]}]
set_output_delay {*}$core_clock -max 3000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# AHB-Lite, with hresetn deasserted on an hclk edge by the fabric
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$fabric_clock -max 3000 $ahb_inputs
set_input_delay {*}$fabric_clock -min 0 $ahb_inputs
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$fabric_clock -max 3000 $ahb_outputs
set_output_delay {*}$fabric_clock -min 0 $ahb_outputs

# Scan ports of the core chains
set core_scan_inputs [get_ports {test_mode scan_en scan_in[23:0]}]
set_input_delay {*}$core_clock -max 3000 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 3000 [get_ports {scan_out[23:0]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[23:0]}]

# Scan ports of the fabric chain
set_input_delay {*}$fabric_clock -max 3000 [get_ports {scan_in[24]}]
set_input_delay {*}$fabric_clock -min 0 [get_ports {scan_in[24]}]
set_output_delay {*}$fabric_clock -max 3000 [get_ports {scan_out[24]}]
set_output_delay {*}$fabric_clock -min 0 [get_ports {scan_out[24]}]

# Core reset, which bypasses its synchronizer in test mode
set_input_delay {*}$core_clock -max 3000 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]

# Find the registers of a clock whose names match a pattern
proc clock_registers {clock pattern} {
  set found {}
  foreach register [all_registers -clock $clock -cells] {
    if {[string match $pattern [get_full_name $register]]} {
      lappend found $register
    }
  }
  if {![llength $found]} {
    error "no register of $clock matches $pattern"
  }
  return $found
}

# Core to fabric crossings
set fabric_synchronizers [clock_registers hclk *stage1*]
# Bound every core path into a first synchronizer stage to one core cycle,
# so that the bits of the Gray row count arrive within one count step.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to $fabric_synchronizers
# Skip their hold checks, because the two clocks are asynchronous
set_false_path -hold -from [get_clocks clk] -to $fabric_synchronizers

# Non-finite flag of the ECO revision
# The OR of the slices' sticky flags is registered in the core and crosses as
# a level into the status synchronizer, under the same bound as the other core
# flags. Only the ECO revision has the register, so one file serves both.
set nonfinite_flag {}
foreach register [all_registers -clock clk -cells] {
  if {[string match *u_clear_core*nonfinite_flag* [get_full_name $register]]} {
    lappend nonfinite_flag $register
  }
}
if {[llength $nonfinite_flag]} {
  set_max_delay 1250 -ignore_clock_latency -from $nonfinite_flag -to $fabric_synchronizers
  set_false_path -hold -from $nonfinite_flag -to $fabric_synchronizers
}

# Fabric to core crossings
set core_synchronizers [clock_registers clk *stage1*]
# Bound every fabric path into a first synchronizer stage to one core cycle
set_max_delay 1250 -ignore_clock_latency -from [get_clocks hclk] -to $core_synchronizers
# Skip their hold checks, because the two clocks are asynchronous
set_false_path -hold -from [get_clocks hclk] -to $core_synchronizers

# Held clear mask
set clear_mask [clock_registers hclk *clear_mask*]
# Bound the mask into the core flags to one core cycle. The core reads it
# only on the synchronized request, at least two core cycles after it changes.
set_max_delay 1250 -ignore_clock_latency -from $clear_mask -to [get_clocks clk]
# Skip its hold check, because the mask is steady while the core reads it
set_false_path -hold -from $clear_mask -to [get_clocks clk]
