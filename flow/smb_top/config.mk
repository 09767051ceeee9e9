# Softmax merge buffer top level

export DESIGN_NAME = smb_top

# Read the functional constraints with the top's own flow exceptions
export SMB_FUNC_SDC := $(dir $(lastword $(MAKEFILE_LIST)))flow.sdc

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Synthesis
# The partitions are black boxes, so that the top synthesizes before they are
# placed. Their RTL is read all the same, which brings in the SRAM wrappers
# and so the SRAM views. The partitions' abstracts and timing views join at
# the floorplan, and their Liberty is read per corner only, because in
# synthesis it would clash with the black boxes.
export DESIGN_JSON = design.json
export SYNTH_BLACKBOXES = smb_slice smb_stats
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/lib/synth_blackboxes.tcl
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# Hardened partitions
export SMB_BUILD ?= $(SMB_ROOT)/build
export ADDITIONAL_LEFS = $(SMB_BUILD)/smb_slice/views/smb_slice.lef $(SMB_BUILD)/smb_stats/views/smb_stats.lef
export SLOW_MACRO_LIBS = $(SMB_BUILD)/smb_slice/views/smb_slice_slow.lib $(SMB_BUILD)/smb_stats/views/smb_stats_slow.lib
export FAST_MACRO_LIBS = $(SMB_BUILD)/smb_slice/views/smb_slice_fast.lib $(SMB_BUILD)/smb_stats/views/smb_stats_fast.lib
export TYPICAL_MACRO_LIBS = $(SMB_BUILD)/smb_slice/views/smb_slice_typical.lib $(SMB_BUILD)/smb_stats/views/smb_stats_typical.lib
# The ECO revision merges the partitions' closed layouts (SMB_PARTITION_STAGE = 7_close).
export SMB_PARTITION_STAGE ?= 6_final
export ADDITIONAL_GDS = $(SMB_BUILD)/smb_slice/results/asap7/smb_slice/base/$(SMB_PARTITION_STAGE).gds \
	$(SMB_BUILD)/smb_stats/results/asap7/smb_stats/base/$(SMB_PARTITION_STAGE).gds
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# Two slice rows with three 12 um corridors and channels give the height, and the width is twice it.
export DIE_AREA = 0 0 447.84 223.92
export CORE_AREA = 1.08 1.08 446.76 222.84
export MAX_ROUTING_LAYER = M7

# Scan replacement, then the fence of the far broadcast registers
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/post_floorplan.tcl

# Placement
export PLACE_DENSITY = 0.60
export SCAN_CHAINS = clk {20 21 22 23} hclk {24}

# Clock tree
# The partitions' clock pins are kept out of the tree builder and get a trunk
# along the central channel, balanced against the top's own tree.
export POST_CTS_TCL = $(DESIGN_DIR)/post_cts.tcl

# Margins for the routed top
# The first routed top read 59 pins over the slew limit at the slow corner,
# worst 487 ps against 320 on beat_data nets that cross the die to the four
# slices, and hold 15.7 ps short at the fast corner on 20 scan inputs of
# u_issue, against the flow's margin of 10 ps. A hold margin of 30 ps ran the
# repair out of buffers after the tree (RSZ-0060 at 2,808).
export SLEW_MARGIN = 40
export HOLD_SLACK_MARGIN = 20
