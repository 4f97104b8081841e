# Partition outlines, shared by each partition's own flow and by the top.
# Core widths follow from the bank rows and their pin channels, heights
# from 53% utilisation of the placed netlist (cells with scan flops, taps
# and macros, before timing repair), in whole rows of 0.27 um.
export STAGE_CORE_WIDTH ?= 300.024
export STAGE_CORE_HEIGHT ?= 159.57
export TOPHAT_CORE_WIDTH ?= 220.050
export TOPHAT_CORE_HEIGHT ?= 120.69
export PARTITION_MARGIN = 1.08

# A partition is its core and a margin that keeps cells off the pins. ORFS
# expands every variable once without arguments, hence the guards.
partition_size = $(if $(1),$(shell echo "$(1) + 2 * $(PARTITION_MARGIN)" | bc))
partition_die = $(if $(1),0 0 $(call partition_size,$(1)) $(call partition_size,$(2)))
partition_core = $(if $(1),$(PARTITION_MARGIN) $(PARTITION_MARGIN) $(shell echo "$(1) + $(PARTITION_MARGIN)" | bc) $(shell echo "$(2) + $(PARTITION_MARGIN)" | bc))
