export DESIGN_NAME = morph_top
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
include $(FLOW_DIR)/partitions.mk

# PARTITIONS
# Each partition comes in as its abstract, one Liberty view a corner
PARTITION_NAMES = morph_stage morph_tophat
PARTITION_BUILD ?= $(PROJECT_ROOT)/build
partition_results = $(PARTITION_BUILD)/$(1)/results/asap7/$(1)/base
export SYNTH_BLACKBOXES = $(PARTITION_NAMES)
export ADDITIONAL_LEFS += $(foreach name,$(PARTITION_NAMES),$(call partition_results,$(name))/$(name).lef)
export ADDITIONAL_LIBS += $(foreach name,$(PARTITION_NAMES),$(call partition_results,$(name))/$(name)_slow.lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RAM_DIR)/lib/NLDM/fakeram_256x128.lib $(RAM_DIR)/lib/NLDM/fakeregfile_32x46.lib \
  $(foreach name,$(PARTITION_NAMES),$(call partition_results,$(name))/$(name)_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RAM_DIR)/lib/NLDM/fakeram_256x128.lib $(RAM_DIR)/lib/NLDM/fakeregfile_32x46.lib \
  $(foreach name,$(PARTITION_NAMES),$(call partition_results,$(name))/$(name)_fast.lib)

# FLOORPLAN
# Partitions stand in one row, the top-hat partition at the west end, with
# channels of at most TOP_CHANNEL between them and in all four margins.
# Each partition snaps down onto the 0.048 um pin grid, so the die allows
# 9.95 um a channel and no margin grows past 10 um.
export TOP_CHANNEL = 10.0
TOP_DIE_CHANNEL = 9.95
export TOP_DIE_WIDTH := $(shell echo "$(call partition_size,$(TOPHAT_CORE_WIDTH)) + 4 * $(call partition_size,$(STAGE_CORE_WIDTH)) + 6 * $(TOP_DIE_CHANNEL)" | bc)
export TOP_DIE_HEIGHT := $(shell echo "$(call partition_size,$(STAGE_CORE_HEIGHT)) + 2 * $(TOP_DIE_CHANNEL)" | bc)
export DIE_AREA := 0 0 $(TOP_DIE_WIDTH) $(TOP_DIE_HEIGHT)
export CORE_AREA := $(PARTITION_MARGIN) $(PARTITION_MARGIN) $(shell echo "$(TOP_DIE_WIDTH) - $(PARTITION_MARGIN)" | bc) $(shell echo "$(TOP_DIE_HEIGHT) - $(PARTITION_MARGIN)" | bc)
export IO_CONSTRAINTS = $(FLOW_DIR)/morph_top/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/morph_top/macros.tcl
export PDN_TCL = $(FLOW_DIR)/morph_top/pdn.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO = 1.08 1.08

# PLACEMENT AND ROUTING
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/morph_top/clusters.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY ?= 0.50
