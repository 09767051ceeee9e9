# Statistics unit, scan shift mode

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

# Derate the register files by 10%, because fakeregfile_64x64 has only a typical view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Derate their setup and hold checks by 10% too
# The early factor scales hold checks and the late one setup checks, so both lie above 1.
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]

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

# Entries from the input staging and slot credits from the issue control
set entry_inputs [get_ports {stat_valid stat_data[*]}]
set_input_delay {*}$core_clock -max 350 $entry_inputs
set_input_delay {*}$core_clock -min 0 $entry_inputs
set_input_delay {*}$core_clock -max 250 [get_ports scale_credit]
set_input_delay {*}$core_clock -min 0 [get_ports scale_credit]

# Queue space back to the input staging
set_output_delay {*}$core_clock -max 325 [get_ports stat_ready]
set_output_delay {*}$core_clock -min 0 [get_ports stat_ready]

# Scale records and reciprocals to the broadcast, idle to the core status
# The valid bits also enable the near broadcast clock gates.
set valid_outputs [get_ports {scale_valid scale_recip_valid}]
set_output_delay {*}$core_clock -max 250 $valid_outputs
set_output_delay {*}$core_clock -min 0 $valid_outputs
set record_outputs [get_ports {scale_slot[*] scale_row[*] scale_first scale_last scale_swap scale_value[*]
  scale_recip_slot[*] scale_recip[*] stat_idle}]
set_output_delay {*}$core_clock -max 150 $record_outputs
set_output_delay {*}$core_clock -min 0 $record_outputs

# Core reset from the top's reset register
set_input_delay {*}$core_clock -max 525 [get_ports core_reset]
set_input_delay {*}$core_clock -min 0 [get_ports core_reset]

# Scan ports, wired straight to the top's scan ports
set_input_delay {*}$core_clock -max 3425 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
set_input_delay {*}$core_clock -max 3325 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 3250 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]
