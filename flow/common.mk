export PLATFORM = asap7

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
export FLOW_DIR

# SOURCES AND CONSTRAINTS
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/$(DESIGN_NAME)_func.sdc

# MACROS
RAM_DIR = $(PLATFORM_DIR)
export ADDITIONAL_LEFS += $(RAM_DIR)/lef/fakeram_256x128.lef \
                          $(RAM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS += $(RAM_DIR)/lib/NLDM/fakeram_256x128.lib \
                          $(RAM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
# Synthesis maps at the slow corner. The stock adder map and ABC's inner
# pass inside synth are dropped, because they were slow at this size.
export CORNER = WC
export ASAP7_USE_VT ?= LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS ?= -noabc
export ABC_AREA ?= 0
export SYNTH_HIERARCHICAL ?= 0

# TIMING CORNERS FOR REPAIR
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The partitions' typical views are written from these
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN ?= 10
# Slew and capacitance margins of repair_design, in percent of the limits
export SLEW_MARGIN ?= 30
export CAP_MARGIN ?= 10
export SETUP_SLACK_MARGIN ?= 0
# PHYSICAL ECO
# Long routed nets and far clock sinks split by a buffer (flow/eco_split.tcl):
# signal pins over 90% of the 320 ps slew limit, register clock pins over 50
# ps (the clock limit is 60 ps at TT).
export ECO_SPLIT_SLEW ?= 288
export ECO_SPLIT_BUFFER ?= BUFx4f_ASAP7_75t_L
export ECO_SPLIT_CLOCK_SLEW ?= 50
export ECO_SPLIT_CLOCK_BUFFER ?= BUFx4_ASAP7_75t_SL

# FLOORPLAN
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export TAPCELL_TCL = $(PLATFORM_DIR)/openRoad/tapcell.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export MACRO_PLACE_HALO = 2.16 2.16
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/keepouts.tcl
# Supply vias whose M4 would be an even multiple of M4's minimum width
# (M4.W.3) are made one width lower, inside the bar they land on.
export POST_PDN_TCL = $(FLOW_DIR)/pdn_via_height.tcl
# Placement density allowed in the bank pin channels during global placement
export CHANNEL_DENSITY ?= 10
# Buffers that split nets loading banks in several pin channels
export CHANNEL_BUFFERS ?= 0
# Cells in a bank channel on nets with pins in another channel move into the strip
export CHANNEL_STRAYS ?= 0

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_done.tcl
export SKIP_REPORT_METRICS ?= 1

# CLOCK TREE
# The tree is estimated on M5 and built of SLVT BUFx12 cells, which gave 44 ps less insertion and
# 19 ps less skew at SS than LVT ones in the stage. Repair waits for the POST_CTS_TCL hook,
# which reads the SDC again once the clock arrives at the registers. ORFS drops SDC_FILE after
# floorplan, so the hook finds the file under a name of its own.
export CTS_BUF_LIST ?= BUFx12_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export CTS_SDC_FILE := $(SDC_FILE)
# SRAM clock lead on the register tree at FF, in ps
export SRAM_CLOCK_LEAD ?= 50
# SRAM clock target: the registers' mean arrival (mean) or that of the registers that drive
# each SRAM (fanin)
export SRAM_CLOCK_REFERENCE ?= mean
# Gated branch roots beside their clock gates (flow/cts_repair.tcl)
export CTS_GATE_ROOTS ?= 0
export CTS_STRIP_REGISTERS ?= 0
# Delay between a partition's clock port and its tree (flow/cts_repair.tcl), in ps at SS; none by default
export CTS_ROOT_DELAY_PS ?= 0
export CTS_ROOT_DELAY_CELL ?= BUFx4_ASAP7_75t_L
# The same on the routed database, in the physical ECO (flow/eco_route.tcl)
export ECO_ROOT_DELAY_PS ?= 0
# Delay cells in series at an SRAM's clock pin for ECO_SRAM_DELAYS (flow/sram_delay.tcl)
export ECO_SRAM_DELAY_CELL ?= BUFx2_ASAP7_75t_R
# SLVT recovery on the routed database (flow/vt_recover.tcl): share of cells
# to reach, in percent, and the setup slack in ps that a swapped cell's paths keep
export VT_RECOVER_PERCENT ?= 26
export VT_RECOVER_MARGIN ?= 20
# Clock leaves further than this from the mean arrival move to another tree net (flow/leaf_balance.tcl)
export LEAF_BALANCE_PS ?= 15
export LEAF_BALANCE_REACH ?= 60
# Scan chains stitched again by clock leaf after the tree (flow/scan_restitch.tcl)
export SCAN_RESTITCH ?= 1
