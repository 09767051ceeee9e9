# Statistics unit

export DESIGN_NAME = smb_stats
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Synthesis
# The arithmetic modules are flattened into their units, and every other
# module boundary is kept (flow/lib/synth_keep_units.tcl).
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/lib/synth_keep_units.tcl
export SMB_FLATTEN_MODULES = smb_fp_* smb_bf16_round*
export SYNTH_MINIMUM_KEEP_SIZE = 1000000000

# The exp and reciprocal seed tables are constant ROMs of up to 18,944 bits,
# which synthesis maps to logic, so the inferred-memory guard is raised.
export SYNTH_MEMORY_MAX_BITS = 20000

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export SLOW_MACRO_LIBS = $(ADDITIONAL_LIBS)
export FAST_MACRO_LIBS = $(ADDITIONAL_LIBS)
export TYPICAL_MACRO_LIBS = $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# Outline at RTL freeze: the routed cell and regfile area of the first full run at 50%
export DIE_AREA = 0 0 91.422 144.18
export CORE_AREA = 1.08 1.08 90.342 143.1
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.60

# Clock tree
export POST_CTS_TCL = $(FLOW_DIR)/lib/scan_restitch.tcl
