# Top flow constraints

source $::env(SMB_ROOT)/constraints/smb_top_func.sdc

# Time scan_en into the fabric registers over the shift period
# scan_en is timed against clk, so the flow's eight-cycle exception would
# count hclk periods for setup and clk periods for hold on these paths (4.8 ns
# of hold), and the synchronizers' one-cycle core bound would catch it as
# well. Five hclk cycles make the 10 ns shift period. The hold check keeps
# to the launch edge only if the setup multicycle is given as well as the
# bound.
set fabric_registers [all_registers -clock hclk]
set_multicycle_path 5 -setup -end -from [get_ports scan_en] -to $fabric_registers
set_multicycle_path 4 -hold -end -from [get_ports scan_en] -to $fabric_registers
set_max_delay 10000 -from [get_ports scan_en] -to $fabric_registers
