export DESIGN_NAME = morph_tophat
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
include $(FLOW_DIR)/partitions.mk

# FLOORPLAN
export DIE_AREA := $(call partition_die,$(TOPHAT_CORE_WIDTH),$(TOPHAT_CORE_HEIGHT))
export CORE_AREA := $(call partition_core,$(TOPHAT_CORE_WIDTH),$(TOPHAT_CORE_HEIGHT))
export IO_CONSTRAINTS = $(FLOW_DIR)/morph_tophat/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/morph_tophat/macros.tcl
export PDN_TCL = $(FLOW_DIR)/pdn_partition.tcl
# Logic in a pin channel connects to logic in the next one straight over the
# banks, where the partition has no horizontal layer, so the channels are
# kept nearly empty. Each carries the 534 pin nets of its pair down to the
# logic strip on 21.5 um of M3 and M5. The delay's write data and address
# load banks in every channel, and each channel's loads get a buffer of
# their own, which timing-driven placement would remove again.
export CHANNEL_DENSITY = 1
export CHANNEL_BUFFERS = 1
export GPL_TIMING_DRIVEN = 0

# CLOCK TREE
# The delay's bank registers move from the channels into the strip before
# the tree (flow/channel_strays.tcl), so that the tree stands in the strip.
export CTS_STRIP_REGISTERS = 1

# PLACEMENT AND ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export PLACE_DENSITY ?= 0.62

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_prepare.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# PHYSICAL ECO
# Every net is routed again after the ECO's edits (flow/eco_route.tcl): the
# incremental route round the port hold cells did not converge here.
export ECO_REROUTE_ALL ?= 1
# ECO_REROUTE_ALL = 0 on make's command line routes only the changed nets,
# for a second round on a database that the first has routed.
# No root delay (ECO_ROOT_DELAY_PS). This partition's tree (257 ps of
# insertion at SS in its view) is about 280 ps shorter than the stage's
# (539 ps), and the top's sign-off on these views missed setup into its
# inputs by up to 130 ps. A trial added 182 ps of root delay on the routed
# partition: its worst hold at FF before repair went from -24.0 to
# -38.8 ps, which reads as the derates on the longer clock path to the port
# budgets' reference register, and the physical ECO's port hold repair left 82 port-fed
# endpoints (s_axis into u_slave, down to -18.5 ps of hold with 10 to 20 ps
# of setup), so the partition keeps its tree as signed off.
