export DESIGN_NAME = morph_tophat
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
include $(FLOW_DIR)/partitions.mk

# FLOORPLAN
export DIE_AREA := $(call partition_die,$(TOPHAT_CORE_WIDTH),$(TOPHAT_CORE_HEIGHT))
export CORE_AREA := $(call partition_core,$(TOPHAT_CORE_WIDTH),$(TOPHAT_CORE_HEIGHT))
export IO_CONSTRAINTS = $(FLOW_DIR)/morph_tophat/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/morph_tophat/macros.tcl
export PDN_TCL = $(FLOW_DIR)/pdn_partition.tcl

# PLACEMENT AND ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export PLACE_DENSITY ?= 0.62
