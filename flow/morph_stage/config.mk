export DESIGN_NAME = morph_stage
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
include $(FLOW_DIR)/partitions.mk

# FLOORPLAN
export DIE_AREA := $(call partition_die,$(STAGE_CORE_WIDTH),$(STAGE_CORE_HEIGHT))
export CORE_AREA := $(call partition_core,$(STAGE_CORE_WIDTH),$(STAGE_CORE_HEIGHT))
export IO_CONSTRAINTS = $(FLOW_DIR)/morph_stage/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/morph_stage/macros.tcl
export PDN_TCL = $(FLOW_DIR)/pdn_partition.tcl

# PLACEMENT AND ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export PLACE_DENSITY ?= 0.62

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_prepare.tcl
# Repair on global-route parasitics took a minute per 1,000 nets here, so the
# routed database is repaired by ECO instead.
export SKIP_INCREMENTAL_REPAIR = 1
# The kit has no antenna diode, and the flow's antenna repair after a global
# route with overflows drops the routes that the rest of the step reads.
export SKIP_ANTENNA_REPAIR = 1
# Placement density under the banks' channel mouths, in percent
export MOUTH_DENSITY ?= 35
# Most of the stage's registers sit below clock gates, so the leaves of clk
# drive gates, not registers, and the leaf balance would read the gates'
# arrivals; it is left out here (four moves raised the mean by 7 ps).
export LEAF_BALANCE_PS = 0

# DETAILED ROUTE
# The router reached 4 violations in pass 12 and then repeated the same
# tiles at input bank 2's pin-edge corner until pass 60 with 3 left, for
# two more hours. Routing stops after pass 15 and the mend hook reroutes the
# nets at what is left (flow/drt_mend.tcl).
export DETAILED_ROUTE_END_ITERATION ?= 15
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/drt_mend.tcl
