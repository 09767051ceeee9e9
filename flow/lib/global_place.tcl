# After global placement

source $::env(FLOW_DIR)/lib/spare_cells.tcl
source $::env(FLOW_DIR)/lib/scan_stitch.tcl
source $::env(FLOW_DIR)/lib/connect_supplies.tcl
