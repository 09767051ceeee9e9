# Flow constraints

source $::env(SMB_FUNC_SDC)

# Free the scan enable for the flow
# Under case analysis the scan_en net counts as a constant, and repair leaves
# its thousands of SE pins unbuffered. Freed, it is buffered like any net.
# The sign-off modes hold it by case analysis again.
unset_case_analysis [get_ports scan_en]

# Give scan_en paths the shift period
# scan_en changes only in shift mode, whose 10 ns period is eight core
# cycles, so its paths get eight cycles here and keep their hold check at the
# launch edge.
set_multicycle_path 8 -setup -from [get_ports scan_en]
set_multicycle_path 7 -hold -from [get_ports scan_en]
