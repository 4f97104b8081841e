PARTITIONS := morph_stage morph_tophat
LEVELS     := $(PARTITIONS) morph_top

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
BUILD     ?= $(CURDIR)/build

# The platform overwrites DONT_USE_CELLS in its own config, so the list
# goes on the command line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Each level builds in a folder of its own, so levels run side by side
# (make -j2 runs the two partitions together). ORFS runs serially inside,
# because its rules race under a parallel make. CORES_<level> sets a
# level's thread count; NUM_CORES is the default.
orfs = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(BUILD)/$(1) \
	NUM_CORES=$(or $(CORES_$(1)),$(NUM_CORES)) \
	DONT_USE_CELLS='$(DONT_USE)' \
	PARTITION_BUILD=$(BUILD)

results = $(BUILD)/$(1)/results/asap7/$(1)/$(or $(FLOW_VARIANT),base)

.PHONY: all synth floorplan place signoff clean $(LEVELS)
all: place

synth:     $(addprefix synth-,$(LEVELS))
floorplan: $(addprefix floorplan-,$(LEVELS))
place:     $(addprefix place-,$(LEVELS))

# STAGES
# make <stage>-<level> runs ORFS up to that stage. Each stage leaves its
# database in the level's results folder, and a later run restarts from
# the newest one that is still up to date.
STAGES := synth floorplan place cts grt route finish

# Defaults of the hold trim and the hold Vt repair (rules below), set before
# the rules are expanded so that every level takes them
TRIM_ROUNDS ?= 4
TRIM_SETUP_MARGIN ?= 2
TRIM_MAX_ENDPOINTS ?= 200
HOLD_VT_ROUNDS ?= 4
HOLD_VT_TARGET ?= 2
HOLD_VT_SETUP_MARGIN ?= 2
# Levels whose physical ECO runs its root phase at global route (make
# eco-grt-LEVEL); their make eco-route-LEVEL runs the repair phase alone
ECO_GRT_PARTITIONS ?= morph_stage

define level_rules
.PHONY: $(addsuffix -$(1),$(STAGES)) repair-$(1) eco-grt-$(1) supply-vias-$(1) eco-$(1) eco-again-$(1) eco-repair-$(1) eco-route-$(1) eco-move-$(1) trim-$(1) hold-vt-$(1) eco-size-$(1) vt-recover-$(1) clean-$(1) abstract-$(1) check-floorplan-$(1) layout-$(1)
$(foreach stage,$(STAGES),$(stage)-$(1): $(if $(filter morph_top,$(1)),abstracts)
	$$(call orfs,$(1)) $(stage)
)
# Setup repair after placement, to judge a level's timing before the tree.
# It starts from the placed database as it stands, even if sources changed.
repair-$(1): $(call results,$(1))/3_place.odb
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/place_repair.tcl RUN_LOG_NAME_STEM=3_6_place_repair
$(call results,$(1))/3_place.odb:
	$$(call orfs,$(1)) place

# Setup repair on the routed database against extracted wires, by Vt swaps
# only. It reads the filled database and writes 5_route.odb, which finish
# then takes.
eco-$(1): $(call results,$(1))/5_3_fillcell.odb
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_4_eco_apply
$(call results,$(1))/5_3_fillcell.odb:
	$$(call orfs,$(1)) route

# The Vt swaps once more, on 5_route.odb and its own extracted wires, after
# a physical ECO has routed it again. It reads and writes 5_route.odb.
eco-again-$(1): $(call results,$(1))/5_route.odb
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_12_eco_again_extract \
		ECO_SOURCE=5_route ECO_SPEF=5_12_eco_again.spef
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_12_eco_again \
		ECO_SOURCE=5_route ECO_SPEF=5_12_eco_again.spef
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_12_eco_again_apply ECO_SOURCE=5_route

# Physical ECO after the Vt swaps: repair that needs new or resized cells,
# with the changed nets routed again. It reads and writes 5_route.odb. A
# level with clock changes for the root phase (root delay, scan chain ends,
# port-register leaves, SRAM clock delays, early splits: flow/eco_route.tcl)
# gets them in a phase of its own, and is extracted again after it.
eco-route-$(1): $(call results,$(1))/5_route.odb
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_5_eco_route_extract \
		ECO_SOURCE=5_route ECO_SPEF=5_5_eco_route.spef
	$(if $(filter $(1),$(ECO_GRT_PARTITIONS)),,$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_root ECO_PHASE=root)
	[ -f $(call results,$(1))/5_5_eco_route.spef ] || $$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl \
		RUN_LOG_NAME_STEM=5_5_eco_route_extract2 ECO_SOURCE=5_route ECO_SPEF=5_5_eco_route.spef
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route ECO_PHASE=repair
$(call results,$(1))/5_route.odb:
	$(MAKE) eco-$(1)

# Physical ECO at global route (flow/eco_route.tcl, ECO_AT_GLOBAL_ROUTE =
# 1): the root phase's clock edits and the repair phase, each timed on
# global-route parasitics and written back to 5_1_grt.odb, so that the
# level's one detailed route takes them with the rest and the routed
# database is repaired afterwards by Vt swaps alone, which change no wire.
eco-grt-$(1): $(call results,$(1))/5_1_grt.odb
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/eco_grt_extract.tcl RUN_LOG_NAME_STEM=5_1_eco_grt_extract
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_1_eco_grt_root \
		ECO_PHASE=root ECO_AT_GLOBAL_ROUTE=1
	[ -f $(call results,$(1))/5_1_eco_grt_slow.spef ] || $$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/eco_grt_extract.tcl \
		RUN_LOG_NAME_STEM=5_1_eco_grt_extract2
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_1_eco_grt_repair \
		ECO_PHASE=repair ECO_AT_GLOBAL_ROUTE=1
$(call results,$(1))/5_1_grt.odb:
	$$(call orfs,$(1)) grt

# Repair round on the routed database after the physical ECO
# (flow/eco_route.tcl, ECO_PHASE = repair): setup sizing and hold repair on
# parasitics extracted from its routed wires, with no port hold strip and
# only the changed nets routed again. The physical ECO repairs on the
# parasitics of the routes that it then removes; on the stage, whose
# physical ECO routes every net again, the extracted result missed hold at
# FF by 14.2 ps on 27 row-pass registers and setup at SS by 17.0 ps in
# sign-off. It reads and writes 5_route.odb. make signoff does not run it
# (ECO_REPAIR_PARTITIONS below).
eco-repair-$(1): $(call results,$(1))/5_route.odb
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_9_eco_repair_extract \
		ECO_SOURCE=5_route ECO_SPEF=5_5_eco_route.spef
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_9_eco_repair ECO_PHASE=repair \
		ECO_PORT_HOLD_STRIP= ECO_REROUTE_ALL=0

# Setup repair by sizing on the routed database (flow/eco_route.tcl,
# ECO_PHASE = size): repair_timing on parasitics extracted from its own
# wires, by sizing and Vt alone, with no cell added or removed, and only
# the resized cells' nets routed again. It reads and writes 5_route.odb.
eco-size-$(1): $(call results,$(1))/5_route.odb
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_10_eco_size_extract \
		ECO_SOURCE=5_route ECO_SPEF=5_5_eco_route.spef
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_10_eco_size ECO_PHASE=size

# Hold repair by Vt swaps on the routed database (flow/hold_vt.tcl): data
# cells to a slower Vt and a register's or SRAM's own clock branch to a
# faster one, found at FF and kept where setup at SS allows, one corner a
# session, up to HOLD_VT_ROUNDS rounds. It reads and writes 5_route.odb;
# no wire changes.
hold-vt-$(1): $(call results,$(1))/5_route.odb
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_11_hold_vt_extract \
		ECO_SOURCE=5_route ECO_SPEF=5_11_hold_vt.spef
	rm -f $(call results,$(1))/5_11_hold_vt_swaps.txt
	set -e; for round in $$$$(seq $(HOLD_VT_ROUNDS)); do \
		$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/hold_vt.tcl RUN_LOG_NAME_STEM=5_11_hold_vt_find_$$$$round \
			HOLD_VT_PHASE=find CORNERS=fast HOLD_VT_TARGET=$(HOLD_VT_TARGET); \
		$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/hold_vt.tcl RUN_LOG_NAME_STEM=5_11_hold_vt_keep_$$$$round \
			HOLD_VT_PHASE=keep CORNERS=slow HOLD_VT_TARGET=$(HOLD_VT_TARGET) HOLD_VT_SETUP_MARGIN=$(HOLD_VT_SETUP_MARGIN); \
		[ "$$$$(cat $(call results,$(1))/5_11_hold_vt_round.txt)" != 0 ] || break; \
	done
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/hold_vt.tcl RUN_LOG_NAME_STEM=5_11_hold_vt_apply \
		HOLD_VT_PHASE=apply HOLD_VT_TARGET=$(HOLD_VT_TARGET)
	rm -f $(call results,$(1))/5_11_hold_vt.spef

# Placement ECO on the routed database (flow/eco_route.tcl, ECO_PHASE =
# move): the level's ECO_MOVES put at their new places and legalised, their
# nets and ECO_REROUTE_NETS routed again. It reads and writes 5_route.odb.
eco-move-$(1): $(call results,$(1))/5_route.odb
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_5_eco_move_extract \
		ECO_SOURCE=5_route ECO_SPEF=5_5_eco_route.spef
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_move ECO_PHASE=move

# Hold-cell trim after the physical ECO (flow/hold_trim.tcl): Vt swaps of
# delay cells on setup-failing paths, judged one corner a session as
# sign-off times them. Up to TRIM_ROUNDS rounds, until one keeps no swap.
# It reads and writes 5_route.odb; no wire changes.
trim-$(1): $(call results,$(1))/5_route.odb
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_trim_extract \
		ECO_SOURCE=5_route ECO_SPEF=5_6_trim.spef
	rm -f $(call results,$(1))/5_6_trim_swaps.txt
	set -e; for round in $$$$(seq $(TRIM_ROUNDS)); do \
		$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/hold_trim.tcl RUN_LOG_NAME_STEM=5_6_trim_setup_$$$$round \
			TRIM_PHASE=setup CORNERS=slow TRIM_SETUP_MARGIN=$(TRIM_SETUP_MARGIN) TRIM_MAX_ENDPOINTS=$(TRIM_MAX_ENDPOINTS); \
		$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/hold_trim.tcl RUN_LOG_NAME_STEM=5_6_trim_hold_$$$$round \
			TRIM_PHASE=hold CORNERS=fast; \
		[ "$$$$(cat $(call results,$(1))/5_6_trim_round.txt)" != 0 ] || break; \
	done
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/hold_trim.tcl RUN_LOG_NAME_STEM=5_6_trim_apply TRIM_PHASE=apply
	rm -f $(call results,$(1))/5_6_trim.spef

# SLVT recovery after the trim (flow/vt_recover.tcl): SLVT cells of the
# data paths swapped to LVT where setup at SS allows, until the level's
# SLVT share is at most VT_RECOVER_PERCENT. It reads and writes
# 5_route.odb; no wire changes.
vt-recover-$(1): $(call results,$(1))/5_route.odb
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_7_vt_extract \
		ECO_SOURCE=5_route ECO_SPEF=5_7_vt.spef
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/vt_recover.tcl RUN_LOG_NAME_STEM=5_7_vt_choose \
		VT_RECOVER_PHASE=choose CORNERS=slow
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/vt_recover.tcl RUN_LOG_NAME_STEM=5_7_vt_apply VT_RECOVER_PHASE=apply
	rm -f $(call results,$(1))/5_7_vt.spef

# Supply via heights (flow/pdn_via_height.tcl) on a routed database whose
# grid was built before the floorplan's POST_PDN_TCL hook had them (builds
# before commit 301f7b6). It is not part of make signoff, since the hook
# now gives every grid its vias. It reads and writes 5_route.odb; no wire or
# cell moves.
supply-vias-$(1): $(call results,$(1))/5_route.odb
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/pdn_via_height.tcl RUN_LOG_NAME_STEM=5_8_supply_vias \
		PDN_VIA_DB=$$(abspath $(call results,$(1))/5_route.odb)

clean-$(1):
	rm -rf $(BUILD)/$(1)

check-floorplan-$(1):
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		FLOORPLAN_CHECK_DB=$$(abspath $$(or $$(DB),$(call results,$(1))/3_place.odb))

layout-$(1):
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/layout_picture.tcl RUN_LOG_NAME_STEM=layout_picture \
		LAYOUT_DB=$$(abspath $$(or $$(DB),$(call results,$(1))/3_place.odb)) \
		LAYOUT_PNG=$(BUILD)/$(1)/layout.png LAYOUT_WIDTH=800
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# PARTITION VIEWS FOR THE TOP
# One session per corner, because a view written with several corners
# loaded takes the slow clock-to-output at the fast corner too.
# ABSTRACT_SOURCE = 3_6_place_repair serves for a trial of the top before
# the partitions are routed; ABSTRACT_SOURCE = 5_route, with a 5_route.spef
# from flow/eco_extract.tcl beside it, lets the top start while finish runs.
ABSTRACT_SOURCE ?= 6_final
abstract_orfs = $(call orfs,$(1)) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) \
	run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl RUN_LOG_NAME_STEM=write_views

define abstract_rules
abstract-$(1): $(call results,$(1))/$(1).lef
$(call results,$(1))/$(1).lef: $(call results,$(1))/$(ABSTRACT_SOURCE).odb
	$$(call abstract_orfs,$(1)) CORNERS=slow
	$$(call abstract_orfs,$(1)) CORNERS=fast
	$$(call abstract_orfs,$(1)) CORNERS=typ
$(call results,$(1))/3_6_place_repair.odb:
	$(MAKE) repair-$(1)
$(call results,$(1))/6_final.odb:
	$(MAKE) finish-$(1)
endef
$(foreach level,$(PARTITIONS),$(eval $(call abstract_rules,$(level))))

.PHONY: abstracts
abstracts: $(addprefix abstract-,$(PARTITIONS))

# SIGNOFF
# Full build of every level from a clean checkout, then the sign-off
# command on each level, the project's own checks and the gate-level
# scan and reset simulations.
# The stage takes its physical ECO's root phase and a first repair phase at
# global route (make eco-grt-LEVEL), so that its detailed route takes the
# clock edits; then the Vt ECO, the repair phase once more on the routed
# wires (make eco-route-LEVEL, every net routed again), the Vt ECO again on
# the new wires (make eco-again-LEVEL) and hold Vt swaps. The repair at
# global route alone did not hold: its global-route parasitics lacked the
# routes to some pins (EST-0026), and the routed stage read setup -103.8 ps
# at SS where they had read -0.1 ps (runs/2026-12-31-stage-eco-at-global-route.rst).
ECO_ROUTE_PARTITIONS ?= morph_tophat morph_stage
# The placement ECO (make eco-move-LEVEL) is not part of it: the stage's
# ECO_MOVES name four SRAM clock buffers of its routed build of 30 December
# (flow of commit 98bb958), placed without SRAM_CLOCK_INSET;
# ECO_MOVE_PARTITIONS = morph_stage runs it on such a build.
ECO_MOVE_PARTITIONS ?=
# The hold trim times each candidate swap; it has not run on the stage.
TRIM_PARTITIONS ?= morph_tophat
# The top-hat partition takes a second physical ECO round and trim, as in
# its signed-off build (runs/2026-12-26-hold-trim.rst): after one round the
# clean-checkout build missed setup by 11.7 ps at SS and hold by 32.7 ps at
# FF on its stream inputs.
ECO_ROUTE_AGAIN_PARTITIONS ?= morph_tophat
# Repair with new or resized cells on the routed wires (eco-repair,
# eco-size) is not part of it: routed incrementally, its cells left 387 and
# 414 violations after the router's passes, and the mend then took 12,925
# and 13,662 nets (runs/2026-12-30-stage-and-top-on-new-views.rst,
# runs/2026-12-30-stage-inset-and-routed-repair.rst).
ECO_REPAIR_PARTITIONS ?=
ECO_SIZE_PARTITIONS ?=
# The Vt ECO again after the physical ECO, then hold repair by Vt swaps on
# the routed wires
ECO_AGAIN_PARTITIONS ?= morph_stage
HOLD_VT_PARTITIONS ?= morph_stage
signoff:
	$(if $(strip $(ECO_GRT_PARTITIONS)),$(MAKE) $(addprefix eco-grt-,$(ECO_GRT_PARTITIONS)))
	$(MAKE) $(addprefix eco-,$(PARTITIONS))
	$(if $(strip $(ECO_MOVE_PARTITIONS)),$(MAKE) $(addprefix eco-move-,$(ECO_MOVE_PARTITIONS)))
	$(if $(strip $(ECO_ROUTE_PARTITIONS)),$(MAKE) $(addprefix eco-route-,$(ECO_ROUTE_PARTITIONS)))
	$(MAKE) $(addprefix trim-,$(TRIM_PARTITIONS))
	$(MAKE) $(addprefix eco-route-,$(ECO_ROUTE_AGAIN_PARTITIONS))
	$(MAKE) $(addprefix trim-,$(filter $(ECO_ROUTE_AGAIN_PARTITIONS),$(TRIM_PARTITIONS)))
	$(if $(strip $(ECO_REPAIR_PARTITIONS)),$(MAKE) $(addprefix eco-repair-,$(ECO_REPAIR_PARTITIONS)))
	$(if $(strip $(ECO_AGAIN_PARTITIONS)),$(MAKE) $(addprefix eco-again-,$(ECO_AGAIN_PARTITIONS)))
	$(if $(strip $(filter $(ECO_SIZE_PARTITIONS),$(HOLD_VT_PARTITIONS))),$(MAKE) $(addprefix hold-vt-,$(filter $(ECO_SIZE_PARTITIONS),$(HOLD_VT_PARTITIONS))))
	$(if $(strip $(ECO_SIZE_PARTITIONS)),$(MAKE) $(addprefix eco-size-,$(ECO_SIZE_PARTITIONS)))
	$(if $(strip $(HOLD_VT_PARTITIONS)),$(MAKE) $(addprefix hold-vt-,$(HOLD_VT_PARTITIONS)))
	$(MAKE) $(addprefix finish-,$(PARTITIONS))
	$(MAKE) abstracts
	$(MAKE) eco-morph_top
	$(MAKE) eco-route-morph_top
	$(MAKE) eco-route-morph_top
	$(MAKE) trim-morph_top
	$(MAKE) vt-recover-morph_top
	$(MAKE) finish-morph_top
	status=0; \
	for level in $(LEVELS); do \
		signoff run signoff/$$level.toml -j $(NUM_CORES) || status=1; \
	done; \
	$(MAKE) --no-print-directory own-checks OWN_CHECKS_THREADS=$(NUM_CORES) || status=1; \
	$(MAKE) --no-print-directory scan-shift reset-xprop || status=1; \
	exit $$status

include checks/checks.mk
include checks/sim/sim.mk

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

# ---------------------------------------------------------------------------
# CI
# make ci is the README's test command. Every step records PASS or FAIL in
# build/ci/results.txt and keeps its log beside it, so one failing step hides
# no other. The last line counts them. Steps run CI_JOBS at a time, and each
# tool takes CI_THREADS threads. Mutants run at every level; the top's draw
# is the longest (about 12 minutes on 4 threads), so it starts early.
CI_DIR     := $(BUILD)/ci
CI_JOBS    ?= 3
CI_THREADS ?= $(NUM_CORES)
CI_MUTANTS ?= $(LEVELS)
comma := ,

# $(call ci_step,NAME,COMMAND)
define ci_step
	@if ( $(2) ) > $(CI_DIR)/$(1).log 2>&1; then \
		echo "PASS $(1)" | tee -a $(CI_DIR)/results.txt; \
	else \
		echo "FAIL $(1) (log: $(CI_DIR)/$(1).log)" | tee -a $(CI_DIR)/results.txt; \
	fi
endef

stage_placed = $(call results,morph_stage)/3_3_place_gp.odb

.PHONY: ci ci-steps
ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j$(CI_JOBS) ci-steps; \
	echo "make ci took $$(( $$(date +%s) - start )) s"; \
	passed=$$(grep -c '^PASS' $(CI_DIR)/results.txt); \
	failed=$$(grep -c '^FAIL' $(CI_DIR)/results.txt); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0

# The main partition's placement and the top's mutants are the longest chains, so they start first
ci-steps: ci-early-morph_stage ci-mutants-morph_top ci-checked-morph_stage ci-floorplan-morph_stage \
	$(addprefix ci-signoff-,$(LEVELS)) $(addprefix ci-coverage-,$(LEVELS)) $(addprefix ci-mutants-,$(CI_MUTANTS)) \
	ci-early-morph_tophat ci-early-morph_top

# The partitions are black boxes in the top's synthesis, so CI builds it
# without their views, from the memory views alone.
ci_ram_views = $(FLOW_HOME)/platforms/asap7/$(1)/fakeram_256x128.$(2) $(FLOW_HOME)/platforms/asap7/$(1)/fakeregfile_32x46.$(2)
ci_top_views = ADDITIONAL_LIBS='$(call ci_ram_views,lib/NLDM,lib)' ADDITIONAL_LEFS='$(call ci_ram_views,lef,lef)'

# Sign-off on the sources, then mutants once that level's bench passes
define ci_level_rules
.PHONY: ci-signoff-$(1) ci-coverage-$(1) ci-mutants-$(1) ci-synth-$(1) ci-early-$(1)
ci-signoff-$(1):
	$(call ci_step,signoff-$(1),signoff run signoff/$(1).toml --only lock$(comma)design$(comma)bench -j $(CI_THREADS) --out $(CI_DIR)/signoff-$(1))

ci-coverage-$(1): ci-signoff-$(1)
	$(call ci_step,coverage-$(1),grep -qx 'PASS signoff-$(1)' $(CI_DIR)/results.txt && signoff run signoff/$(1).toml --only coverage -j $(CI_THREADS) --out $(CI_DIR)/coverage-$(1))

ci-mutants-$(1): ci-signoff-$(1)
	$(call ci_step,mutants-$(1),grep -qx 'PASS signoff-$(1)' $(CI_DIR)/results.txt && signoff run signoff/$(1).toml --only mutants -j $(CI_THREADS) --out $(CI_DIR)/mutants-$(1))

ci-synth-$(1):
	$(call ci_step,synth-$(1),$(call orfs,$(1)) -j1 $(if $(filter morph_top,$(1)),$(ci_top_views)) $(call results,$(1))/1_2_yosys.v)
endef
$(foreach level,$(LEVELS),$(eval $(call ci_level_rules,$(level))))

# Placement of the main partition and its own checks. ORFS runs serially
# inside, because its rules race under a parallel make.
.PHONY: ci-place-morph_stage ci-checked-morph_stage ci-floorplan-morph_stage
ci-place-morph_stage: ci-synth-morph_stage
	$(call ci_step,place-morph_stage,$(call orfs,morph_stage) -j1 $(stage_placed))

ci-checked-morph_stage: ci-place-morph_stage
	$(call ci_step,placed-morph_stage-func,CHECK_DB=$(stage_placed) CHECK_SDC=constraints/morph_stage_func.sdc \
		openroad -no_init -no_splash -exit -threads $(CI_THREADS) constraints/check_placed.tcl)
	$(call ci_step,placed-morph_stage-shift,CHECK_DB=$(stage_placed) CHECK_SDC=constraints/morph_stage_shift.sdc \
		openroad -no_init -no_splash -exit -threads $(CI_THREADS) constraints/check_placed.tcl)

ci-floorplan-morph_stage: ci-place-morph_stage
	$(call ci_step,floorplan-morph_stage,$(MAKE) --no-print-directory check-floorplan-morph_stage DB=$(stage_placed))

# Early sign-off: the placed database of the main partition, the
# synthesised netlists of the other levels
ci-early-morph_stage: ci-place-morph_stage
	$(call ci_step,early-morph_stage,signoff run signoff/morph_stage.toml --early $(stage_placed) -j $(CI_THREADS) --out $(CI_DIR)/early-morph_stage)

ci-early-morph_tophat: ci-synth-morph_tophat
	$(call ci_step,early-morph_tophat,signoff run signoff/morph_tophat.toml --early $(call results,morph_tophat)/1_2_yosys.v -j $(CI_THREADS) --out $(CI_DIR)/early-morph_tophat)

ci-early-morph_top: ci-synth-morph_top
	$(call ci_step,early-morph_top,signoff run signoff/morph_top.toml --early $(call results,morph_top)/1_2_yosys.v \
		-D stage=$(call results,morph_stage) -D tophat=$(call results,morph_tophat) -j $(CI_THREADS) --out $(CI_DIR)/early-morph_top)
