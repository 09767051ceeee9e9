# Accumulator slice, scan shift mode

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan shift on for the whole mode
set_case_analysis 1 [get_ports scan_en]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the banks by 10%, because fakeram_256x64 has only a typical view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Derate their setup and hold checks by 10% too
# The early factor scales hold checks and the late one setup checks, so both lie above 1.
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x64]

# Drive the inputs from the top's buffers
# The abstract's timing views are written with timing_view set, because
# write_timing_model would add the driver to every arc of the clock port.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 8 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# The functional ports keep their functional budgets, because the wires
# and registers outside are the same in both modes.

# Scale records from the broadcast registers in the channel
set scale_inputs [get_ports {scale_*}]
set_input_delay {*}$core_clock -max 275 $scale_inputs
set_input_delay {*}$core_clock -min 0 $scale_inputs

# Beats from the launch registers along the corridors
set beat_inputs [get_ports {beat_*}]
set_input_delay {*}$core_clock -max 525 $beat_inputs
set_input_delay {*}$core_clock -min 0 $beat_inputs

# Output buffer and gather
set_output_delay {*}$core_clock -max 965 [get_ports out_valid]
set_output_delay {*}$core_clock -min 0 [get_ports out_valid]
set_output_delay {*}$core_clock -max 250 [get_ports {out_data[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {out_data[*]}]
set_input_delay {*}$core_clock -max 350 [get_ports out_pop]
set_input_delay {*}$core_clock -min 0 [get_ports out_pop]

# Non-finite flag to the top's sticky flags
# Only the ECO 2 revision has this port, so one file serves both revisions.
set flag_outputs [get_ports -quiet nonfinite]
if {[llength $flag_outputs]} {
  set_output_delay {*}$core_clock -max 375 $flag_outputs
  set_output_delay {*}$core_clock -min 0 $flag_outputs
}

# Core reset from the top's reset register
set_input_delay {*}$core_clock -max 400 [get_ports core_reset]
set_input_delay {*}$core_clock -min 0 [get_ports core_reset]

# Scan ports, wired straight to the top's scan ports
set_input_delay {*}$core_clock -max 3425 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
set_input_delay {*}$core_clock -max 3325 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 3250 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]
