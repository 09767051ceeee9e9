# Accumulator slice

export DESIGN_NAME = smb_slice
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Synthesis
# The arithmetic modules are flattened into their units, and every other
# module boundary is kept (flow/lib/synth_keep_units.tcl).
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/lib/synth_keep_units.tcl
export SMB_FLATTEN_MODULES = smb_fp_* smb_bf16_round*
export SYNTH_MINIMUM_KEEP_SIZE = 1000000000

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_MACRO_LIBS = $(ADDITIONAL_LIBS)
export FAST_MACRO_LIBS = $(ADDITIONAL_LIBS)
export TYPICAL_MACRO_LIBS = $(ADDITIONAL_LIBS)

# Floorplan
# Outline at RTL freeze: the routed cell and bank area of the first full run at 46%
export DIE_AREA = 0 0 148.554 92.88
export CORE_AREA = 1.08 1.08 147.474 91.8
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.60

# Clock tree
export POST_CTS_TCL = $(FLOW_DIR)/lib/scan_restitch.tcl
