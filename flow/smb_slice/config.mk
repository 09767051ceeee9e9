# Accumulator slice

export DESIGN_NAME = smb_slice
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_MACRO_LIBS = $(ADDITIONAL_LIBS)
export FAST_MACRO_LIBS = $(ADDITIONAL_LIBS)
export TYPICAL_MACRO_LIBS = $(ADDITIONAL_LIBS)

# Floorplan
# The core holds the one-lane slice's cells grown by 30% and its four banks at 46%.
export DIE_AREA = 0 0 150.12 93.42
export CORE_AREA = 1.08 1.08 149.04 92.34
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.60
