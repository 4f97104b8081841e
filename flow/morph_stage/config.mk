export DESIGN_NAME = morph_stage
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
include $(FLOW_DIR)/partitions.mk

# FLOORPLAN
export DIE_AREA := $(call partition_die,$(STAGE_CORE_WIDTH),$(STAGE_CORE_HEIGHT))
export CORE_AREA := $(call partition_core,$(STAGE_CORE_WIDTH),$(STAGE_CORE_HEIGHT))
export IO_CONSTRAINTS = $(FLOW_DIR)/morph_stage/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/morph_stage/macros.tcl
export PDN_TCL = $(FLOW_DIR)/pdn_partition.tcl
# M5 straps of 0.12 um every 5.4 um, as in the top-hat partition, and over
# each register file three more pairs of 0.216 um, a quarter pitch apart.
# The files draw 6.7 mW each on 6.1 x 16.8 um. The own estimate of
# flow/ir_estimate.tcl (sources every 5.4 um along each strap) read at the
# files: 46.4 mV with 0.12 um straps fed every 10.8 um (sign-off read 4.7%
# of drop there), 8.0 mV with 0.216 um straps and one more pair over each
# file, and 5.0 mV with this grid. The 0.216 um straps everywhere cost the
# detailed router its convergence: 703 violations after pass 15 in 5 h 14
# min, where the routed stage with 0.12 um straps had 4 after pass 12 in 2 h;
# this grid, with the channel strays and the spread clock gates below, routed
# clean after pass 14 in 45 min on 10 threads.
export PDN_STRAP_WIDTH = 0.12
export PDN_STRAP_PITCH = 5.4
export PDN_DENSE_MASTERS = fakeregfile_32x46
export PDN_DENSE_WIDTH = 0.216
export PDN_DENSE_SPLIT = 4

# PLACEMENT AND ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export PLACE_DENSITY ?= 0.62

# CLOCK TREE
# The 202 clock gates form the tree's macro branch, which the builder
# clustered by fours within 168 um: one leaf of the routed stage ran 489 um of
# global route to a gate 77 um away across two banks. Clusters of gates stay
# within 50 um here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) \
  -macro_clustering_max_diameter 50 -apply_ndr none
# Clock gates of the row-pass register files, one an entry, spread on a 3 um
# grid (flow/cts_prepare.tcl); the gated branches' roots then have no
# non-default rule, which took three tracks a wire where 30 of them met.
export CTS_GATE_SPREAD = 3
# Gated roots beside their gates (flow/cts_repair.tcl): in the routed stage
# without them, chord 1's u_gate_back drove 22.6 fF of wire to its root at
# 358 ps of slew, and its back_even registers were clocked 267 ps after the
# SRAM that feeds them (hold -58.4 ps at SS). With them the worst setup at
# global route went from -460.1 to -356.7 ps (flow's timer).
export CTS_GATE_ROOTS = 1
# Each SRAM's clock target from the registers that drive it, rather than
# from the mean of all registers (-347.4 ps at global route with both)
export SRAM_CLOCK_REFERENCE = fanin
# The buffer at each SRAM's clock pin stands 12 um in from the macro's edge
# (flow/cts_repair.tcl), because the rows that end at an SRAM's edge have no
# supply via on their last microns, and a clock buffer there drew the
# stage's worst IR drop.
export SRAM_CLOCK_INSET = 12

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_prepare.tcl
# Repair on global-route parasitics took a minute per 1,000 nets here, so the
# routed database is repaired by ECO instead.
export SKIP_INCREMENTAL_REPAIR = 1
# Slew and capacitance repair alone, after global routing (flow/grt_repair.tcl)
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_repair.tcl
# and hold repair there too: the stage was built with it, but it kept no
# delay cell (271 endpoints, RSZ-0064, 10 cells resized; the worst, a
# link receiver's port-fed register, stayed at -52.0 ps), so hold is
# repaired by the physical ECO.
export GRT_REPAIR_HOLD = 1
# The kit has no antenna diode, and the flow's antenna repair after a global
# route with overflows drops the routes that the rest of the step reads.
export SKIP_ANTENNA_REPAIR = 1
# Placement density under the banks' channel mouths, in percent
export MOUTH_DENSITY ?= 35
# No cell stays in a bank channel on a net with pins in another channel
export CHANNEL_STRAYS = 1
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

# PHYSICAL ECO
# make signoff runs the root phase and a first repair phase at global
# route (make eco-grt-morph_stage), so that the detailed route takes the
# clock edits, and the repair phase once more on the routed database
# (make eco-route-morph_stage, which skips the root phase for this level).
# The settings below serve both.
# The incremental global route of the physical ECO (flow/eco_route.tcl) gets
# the stage's layer adjustment and ends with congestion left, as the stage's
# own global route does (flow/grt_prepare.tcl). Without them it ran
# single-threaded for over 42 minutes on 6,868 nets and was stopped; with
# them it rerouted 2,009 nets in under five minutes.
export ECO_LAYER_ADJUSTMENT = 0.20
export ECO_GRT_ALLOW_CONGESTION = 1
# Root phase
# The 76 port registers hang on the plain register tree, 49 to 67 ps after
# the mean clock arrival at SS, where sign-off allows 44.4: new leaves from
# the tree nets nearest the mean (flow/port_clock.tcl).
export ECO_PORT_CLOCK = 1
export PORT_CLOCK_PS = 20
export PORT_CLOCK_REACH = 40
export PORT_CLOCK_BUFFER = BUFx4_ASAP7_75t_SL
# The SRAMs' write paths from the chord registers missed setup (chord 2's
# extrema bank 1 by 63.7 ps at SS, its clock 200 ps ahead of the buffer_b
# registers that feed it), while their read paths had 410 to 612 ps to
# spare: their clocks come later by these amounts at SS (flow/sram_delay.tcl).
# The input buffer's bank 2 then missed setup by 12.4 ps at SS on ce_in from
# step (runs/2026-12-27-stage-port-leaves-and-sram-skew.rst), with 128 ps of
# hold at FF on its write inputs: 25 ps later.
export ECO_SRAM_DELAYS = u_column_pass.g_chord?2?.u_chord.u_extrema.g_bank?1?.u_sram.u_macro 80 \
  u_column_pass.u_input_buffer.g_bank?2?.u_sram.u_macro 25 \
  u_column_pass.g_chord?1?.u_chord.u_extrema.g_bank?0?.u_sram.u_macro 60 \
  u_column_pass.g_chord?1?.u_chord.u_extrema.g_bank?1?.u_sram.u_macro 25 \
  u_column_pass.g_chord?2?.u_chord.u_extrema.g_bank?0?.u_sram.u_macro 25 \
  u_column_pass.g_chord?0?.u_chord.u_extrema.g_bank?0?.u_sram.u_macro 25 \
  u_column_pass.g_chord?0?.u_chord.u_extrema.g_bank?1?.u_sram.u_macro 25
# Chord 2's buffer_b leaves reached 250.4 ps of clock slew at TT (limit 60):
# split in the root phase, for clock pins over 66 ps at SS (60 at TT)
export ECO_SPLIT_PHASE = root
export ECO_SPLIT_CLOCK_SLEW = 66
# A root phase on the routed database routes every net again on its
# global-route guides, since routed incrementally its edits held 1,393
# violations round the nets whose wires it had removed. At global route
# there are no wires and this has no effect.
export ECO_ROOT_REROUTE_ALL ?= 1
# Repair phase: sizing and Vt only for setup, on extracted parasitics with
# placement estimates for the changed nets, and no repair_design
# (flow/eco_route.tcl)
export ECO_REPAIR_DESIGN = 0
export ECO_SETUP_SKIP_BUFFERING = 1
export ECO_REPAIR_PARASITICS = placement
# The receiver's port-fed registers stand 23 to 31 ps after the mean at SS
# and 19 to 28 ps after it at FF on the root phase's extracted database,
# and each input carries two HB4xp67 cells from the global-route step's
# hold repair (67.6 ps at FF, 205.7 ps at SS): with them, the port hold
# repair mended 5 of 39 endpoints and left 34. Those cells come off, and
# the repair builds each branch again from the cells with the least SS
# delay for their FF delay (flow/port_hold.tcl). In a trial to global route
# on that database, it took 68 cells off 34 endpoints and mended all 39
# with 340 cells (16 rounds), and setup at SS read +24.9 ps at global route
# against +13.9 without (runs/2026-12-28-clean-checkout-build.rst).
export ECO_PORT_HOLD_STRIP = u_receiver.arrived?[0-9]*
export PORT_HOLD_ROUNDS = 16
# On the routed database the repair phase routes every net again too,
# since routed incrementally its 418 new or resized cells held 2,140
# violations after the router's passes.
export ECO_REROUTE_ALL ?= 1
# Placement ECO (make eco-move-morph_stage), outside make signoff and CI:
# it moves the named cells of one routed build along their rows, towards
# the nearest supply via, because that build's worst IR drop stood at
# these SRAM clock buffers on the last 5 um of rows that end at a macro's
# edge. The names are those of the build of the flow of commit 98bb958,
# placed without SRAM_CLOCK_INSET; on another build a named cell that is
# missing or stands elsewhere is skipped with a warning (FLW-977, FLW-979).
export ECO_MOVES = sram_clock10425 252.0 22.68 sram_clock10423 195.0 22.68 \
  sram_clock10437 270.0 160.11 sram_clock10433 211.0 160.11
export ECO_REROUTE_NETS =
# Setup repair by sizing on the routed wires (make eco-size-morph_stage,
# outside make signoff and CI, since its incremental route left hundreds of
# violations), with delay cells for the hold misses that the Vt swaps of
# make hold-vt-morph_stage leave (flow/eco_route.tcl, ECO_PHASE = size)
export ECO_SIZE_SETUP_MARGIN ?= 3
export ECO_SIZE_HOLD_MARGIN ?= 1
