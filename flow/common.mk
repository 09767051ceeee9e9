# Shared flow settings

export SMB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR = $(SMB_ROOT)/flow
export PLATFORM = asap7

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export DESIGN_JSON ?= designs/$(DESIGN_NAME).json
export SMB_SOURCE ?= $(SMB_ROOT)
export VERILOG_FILES ?= $(addprefix $(SMB_SOURCE)/,$(shell cd $(SMB_ROOT) && python3 flow/lib/rtl_files.py $(DESIGN_JSON) $(RTL_FILE_OPTIONS)))
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Constraints
export SDC_FILE = $(FLOW_DIR)/lib/flow.sdc
export SMB_FUNC_SDC ?= $(SMB_ROOT)/constraints/$(DESIGN_NAME)_func.sdc

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLOW_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAST_MACRO_LIBS)

# Typical libraries, for the partitions' power views only
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TYPICAL_MACRO_LIBS)

# Floorplan
export FOOTPRINT_TCL = $(DESIGN_DIR)/floorplan.tcl
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/lib/scan_replace.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/lib/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/lib/detail_place.tcl
export SCAN_CHAINS ?= clk {0 1 2 3}

# Clock tree
# The first trees, built from BUFx24 in LVT, reached the registers at 300 to
# 313 ps at the slow corner against the partition budget of 250 ps. A tree of
# BUFx12f in SLVT, estimated on M5, is faster by about 40 ps at this size.
export PRE_CTS_TCL = $(DESIGN_DIR)/clock.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL

# Stage metrics are not read; the final report is
export SKIP_REPORT_METRICS = 1

# Repair waits for POST_CTS_TCL, which hangs the SRAMs on the register tree
# and reads the constraints again, so that port budgets count from the tree.
# The hold margin covers the 4 to 6 ps by which hold inside a partition reads
# worse in flat timing than alone.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/lib/post_cts.tcl
export HOLD_SLACK_MARGIN = 10

# Repair slew to a margin below the SDC's limit
# The first routed statistics unit read 9 pins at the slow corner and 25 at
# the fast corner up to 14 ps over the limit of 320 ps, on nets that the
# repair had left just under it on estimated wires.
export SLEW_MARGIN ?= 20
