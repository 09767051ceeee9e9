# Statistics unit clock tree

# Estimate clock wires on M5
# The platform's default clock wire RC is 51 ohm/um, while the tree is routed
# on M5 at 19 ohm/um, so the default would oversize the tree.
set_wire_rc -clock -layer M5

# Keep the SRAMs off a macro tree
source $::env(FLOW_DIR)/lib/detach_macro_clocks.tcl
