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
export ADDITIONAL_GDS += $(foreach name,$(PARTITION_NAMES),$(call partition_results,$(name))/6_final.gds)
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

# PARASITICS
# Wire estimates on M4 to M7, and M8 and M9 with resistance for the power
# analysis
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/morph_top/parasitics.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/morph_top/clusters.tcl
export PLACE_DENSITY ?= 0.50

# CLOCK TREE
# clk gets the scripted H-tree. CTS then builds only the cluster's tree
# below its tap and the ring_clk tree.
export PRE_CTS_TCL = $(FLOW_DIR)/morph_top/htree.tcl
export POST_CTS_TCL = $(FLOW_DIR)/morph_top/cts_repair.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) \
  -clk_nets {clk_cluster ring_clk}
# The cluster follows the top-hat partition's insertion, and the registers
# of the return station that take stage 3's data follow the stage's, on a
# branch of its own (flow/morph_top/cts_repair.tcl). Its credit register,
# which drives stage 3, stays on the cluster: on the late branch too, it
# missed setup by 57.8 ps into u_stage3/dn_credit after the tree's repair,
# and by 1.7 ps with it on the cluster.
export CLUSTER_LATENCY_MASTERS = morph_tophat
export CLUSTER_LATE_CELLS = u_return_station0.dn_*
export CLUSTER_LATE_MASTERS = morph_stage

# ROUTING
# Clock nets above the leaves route on M6 and M7, the H-tree's layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M6
# The margins leave M2 to M5 free, and the router put the long nets there
# until it weighed resistance, which lifts them to M6 over the partitions.
export ENABLE_RESISTANCE_AWARE = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/morph_top/grt_prepare.tcl

# REPAIR
# Setup repair keeps the buffers that repair_design inserted. Set first
# against the 670 um credit hop into stage 3's east edge, which it did not
# mend on its own (-170 ps after the tree; the cause was the partitions'
# views without a pin slew limit, see morph_top/cts_repair.tcl). The top's
# runs since have both.
export SKIP_BUFFER_REMOVAL = 1

# PHYSICAL ECO
# flow/scan_ends.tcl (ECO_SCAN_ENDS) can begin and end the cluster's scan
# chain on two registers of the early branch with setup to spare, clocked
# from the net of the cluster's delay chains nearest the mean clock arrival,
# since sign-off holds the registers on port paths within 44.4 ps of that
# mean and the chain's ends stand 98.1 ps from it at SS. It is not used:
# in its trial (runs/, FLOW_VARIANT base, 27 December) the ends came within
# 10.2 ps of the mean, and the port budgets, which count from the register
# nearest the mean, then counted from them rather than from an early
# register 49 ps before the mean, and the stream inputs into the top-hat
# partition missed setup by 71.9 ps at SS (flow timer).
# export ECO_SCAN_ENDS = scan_in[0] scan_out[0] u_return_station1.reset_n* u_return_station1.up_credit*
export ECO_SCAN_END_NETS = clk_cluster_late_delay* clk_cluster_delay*
