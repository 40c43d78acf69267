# Jamesonite-Merger implementation flow

# Each stage saves a database under build/LEVEL/ and leaves a stamp named
# by a hash of its inputs' contents and the stage before it. A stage is
# redone when that hash changes, whatever the files' dates.

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := lane

PROJECT_ROOT := $(CURDIR)
include flow/common/settings.mk
include flow/common/rtl.mk

# Run openroad with the pinned thread count
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

# Hash the named files' names (from the project's root) and contents, and an earlier key
key = $(shell { echo '$(2) $(patsubst $(PROJECT_ROOT)/%,%,$(1))'; cat $(1); } | sha1sum | cut -c1-12)

# Run one openroad stage: script, input database, output database, and the
# level's prefix, whose LEVEL_OPENROAD may set another thread count
define run_stage
	mkdir -p $(dir $(3)) $($(4)_BUILD)/logs
	env $($(4)_ENV) STAGE_INPUT=$(2) STAGE_OUTPUT=$(3) \
	  $(or $($(4)_OPENROAD),$(OPENROAD)) $(1) 2>&1 | tee $($(4)_BUILD)/logs/$(notdir $(basename $(3))).log
endef

# Keep only the stamp of the current key
define restamp
	rm -f $(dir $(1))$(firstword $(subst ., ,$(notdir $(1)))).*
	touch $(1)
endef

# Run the checks that CI holds the project to. The mutants runs, the
# longest, start first. The units' tests, each level's bench, coverage and
# mutants, and the flow go side by side; the flow takes the partition
# through placement and its checks, then runs the top's early check on the
# placed partition's views, and its openroad takes THREADS cores.
CI_MUTANTS := ci-signoff-merger-mutants ci-signoff-lane-mutants
CI_SIGNOFF := ci-signoff-merger-bench ci-signoff-merger-coverage \
  ci-signoff-lane-bench ci-signoff-lane-coverage
CI_UNITS := ci-unit-latency ci-unit-top ci-unit-lane ci-unit-receive ci-unit-predictor \
  ci-unit-equivalence
.PHONY: ci ci-flow $(CI_MUTANTS)
ci:
	$(MAKE) --no-print-directory -j8 --output-sync=target $(CI_MUTANTS) ci-flow $(CI_SIGNOFF) $(CI_UNITS)
ci-flow:
	$(MAKE) --no-print-directory -j1 lane-gate lane-check lane-check-cases lane-early
	$(MAKE) --no-print-directory merger-early MERGER_LANE_ODB=$(LANE_BUILD)/5_place.odb

# Run the units' own tests, the latency probe and the equivalence proofs, each on its own
.PHONY: ci-units $(CI_UNITS)
ci-units: $(CI_UNITS)
$(CI_UNITS): ci-unit-%:
	python3 tests/$*/run.py

# Run the bench, its coverage and its mutants at each level, each into a folder of its own
.PHONY: $(CI_SIGNOFF)
ci-signoff-merger-bench:
	signoff run signoff/chirp_merger.toml --only lock,design,bench --out build/signoff/ci_merger_bench
ci-signoff-merger-coverage:
	signoff run signoff/chirp_merger.toml --only coverage --out build/signoff/ci_merger_coverage
ci-signoff-merger-mutants:
	signoff run signoff/chirp_merger.toml --only mutants --out build/signoff/ci_merger_mutants
ci-signoff-lane-bench:
	signoff run signoff/chirp_lane.toml --only lock,design,bench --out build/signoff/ci_lane_bench
ci-signoff-lane-coverage:
	signoff run signoff/chirp_lane.toml --only coverage --out build/signoff/ci_lane_coverage
ci-signoff-lane-mutants:
	signoff run signoff/chirp_lane.toml --only mutants --out build/signoff/ci_lane_mutants

# Run the Murphi models, outside CI
.PHONY: model
model:
	$(MAKE) -C model/murphi

# Run the four-state reset simulation in Icarus, outside CI until Icarus reads the RTL
.PHONY: reset-x
reset-x:
	python3 tests/reset_x/run.py

.PHONY: help
help:
	@echo "Lane partition: make lane-synth lane-floorplan lane-pdn lane-scan lane-place lane-check lane-image lane-check-cases"
	@echo "make lane runs the lane partition through placement and its checks; make ci runs CI's checks"

# ==============================================================================
# Lane partition (chirp_lane)
# ==============================================================================

LANE_FLOW := flow/chirp_lane
LANE_BUILD := build/chirp_lane
LANE_STAMPS := $(LANE_BUILD)/stamps
LANE_FUNC_SDC := constraints/chirp_lane_func.sdc
LANE_ORFS_RESULTS := $(LANE_BUILD)/orfs/results/$(PLATFORM)/chirp_lane/base

# Call ORFS for synthesis, with the flow's own list of cells kept out.
# ORFS names the netlist and its SDC as two targets of one rule, which a
# parallel make runs twice at once into the same files, so it runs serially.
LANE_ORFS := $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/$(LANE_FLOW)/config.mk \
  WORK_HOME=$(PROJECT_ROOT)/$(LANE_BUILD)/orfs \
  NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE_CELLS)"

# Pass the settings to the openroad stages
LANE_ENV := PROJECT_ROOT=$(PROJECT_ROOT) THREADS=$(THREADS) \
  PLATFORM_DIR=$(PLATFORM_DIR) ASAP7_USE_VT="$(ASAP7_USE_VT)" \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" FAKERAM_LIB=$(FAKERAM_LIB) \
  LEVEL_FLOW=$(LANE_FLOW) LEVEL_BUILD=$(LANE_BUILD) \
  FUNC_SDC=$(LANE_FUNC_SDC)

# Key each stage by its inputs and the key of the stage before it
LANE_COMMON := flow/common/settings.mk flow/common/stage.tcl $(LANE_FLOW)/layout.tcl
lane_synth_key := $(call key,$(LANE_RTL) flow/common/settings.mk flow/common/rtl.mk \
  $(LANE_FLOW)/config.mk $(LANE_FLOW)/synth.tcl flow/common/count_cells.tcl)
lane_floorplan_key := $(call key,$(LANE_COMMON) $(LANE_FLOW)/floorplan.tcl,$(lane_synth_key))
lane_pdn_key := $(call key,$(LANE_COMMON) $(LANE_FLOW)/pdn.tcl,$(lane_floorplan_key))
lane_scan_key := $(call key,$(LANE_COMMON) $(LANE_FUNC_SDC) $(LANE_FLOW)/scan.tcl \
  flow/common/scan_replace.tcl flow/common/connect_supplies.tcl,$(lane_pdn_key))
lane_global_place_key := $(call key,$(LANE_COMMON) $(LANE_FUNC_SDC) \
  $(LANE_FLOW)/global_place.tcl,$(lane_scan_key))
lane_place_key := $(call key,$(LANE_COMMON) $(LANE_FUNC_SDC) $(LANE_FLOW)/place.tcl \
  flow/common/scan_stitch.tcl flow/common/report.tcl flow/common/connect_supplies.tcl,$(lane_global_place_key))

LANE_SYNTH := $(LANE_STAMPS)/synth.$(lane_synth_key)
LANE_FLOORPLAN := $(LANE_STAMPS)/floorplan.$(lane_floorplan_key)
LANE_PDN := $(LANE_STAMPS)/pdn.$(lane_pdn_key)
LANE_SCAN := $(LANE_STAMPS)/scan.$(lane_scan_key)
LANE_GLOBAL_PLACE := $(LANE_STAMPS)/global_place.$(lane_global_place_key)
LANE_PLACE := $(LANE_STAMPS)/place.$(lane_place_key)

# Key the stages after placement alike
LANE_SHIFT_SDC := constraints/chirp_lane_shift.sdc
lane_cts_tree_key := $(call key,$(LANE_COMMON) $(LANE_FUNC_SDC) $(LANE_FLOW)/cts.tcl \
  flow/common/clock_tree.tcl flow/common/hold_buffers.tcl flow/common/port_buffers.tcl \
  flow/common/report.tcl flow/common/connect_supplies.tcl,$(lane_place_key))
LANE_CTS_TREE := $(LANE_STAMPS)/cts_tree.$(lane_cts_tree_key)
lane_cts_key := $(call key,$(LANE_COMMON) $(LANE_SHIFT_SDC) $(LANE_FLOW)/cts_shift.tcl flow/common/eco.tcl \
  flow/common/hold_buffers.tcl flow/common/report.tcl flow/common/connect_supplies.tcl,$(lane_cts_tree_key))
LANE_CTS := $(LANE_STAMPS)/cts.$(lane_cts_key)
lane_global_route_key := $(call key,$(LANE_COMMON) $(LANE_FUNC_SDC) $(LANE_FLOW)/global_route.tcl \
  flow/common/clock_tree.tcl flow/common/hold_buffers.tcl flow/common/report.tcl \
  flow/common/connect_supplies.tcl,$(lane_cts_key))
LANE_GLOBAL_ROUTE := $(LANE_STAMPS)/global_route.$(lane_global_route_key)
lane_detail_route_key := $(call key,$(LANE_COMMON) $(LANE_FUNC_SDC) $(LANE_FLOW)/detail_route.tcl \
  flow/common/connect_supplies.tcl,$(lane_global_route_key))
LANE_DETAIL_ROUTE := $(LANE_STAMPS)/detail_route.$(lane_detail_route_key)
lane_eco_extract_key := $(call key,$(LANE_FLOW)/eco_extract.tcl flow/common/port_nets.tcl,$(lane_detail_route_key))
LANE_ECO_EXTRACT := $(LANE_STAMPS)/eco_extract.$(lane_eco_extract_key)
lane_eco_key := $(call key,$(LANE_COMMON) $(LANE_SHIFT_SDC) $(LANE_FLOW)/eco.tcl flow/common/eco.tcl \
  flow/common/port_nets.tcl flow/common/hold_buffers.tcl flow/common/report.tcl flow/common/connect_supplies.tcl,$(lane_eco_extract_key))
LANE_ECO := $(LANE_STAMPS)/eco.$(lane_eco_key)
lane_slew_key := $(call key,$(LANE_COMMON) $(LANE_FUNC_SDC) $(LANE_FLOW)/eco_slew.tcl $(LANE_FLOW)/eco_extract.tcl flow/common/eco.tcl \
  flow/common/port_nets.tcl flow/common/connect_supplies.tcl,$(lane_eco_key))
LANE_SLEW := $(LANE_STAMPS)/slew.$(lane_slew_key)
lane_swap_key := $(call key,$(LANE_COMMON) $(LANE_FUNC_SDC) $(LANE_FLOW)/eco_swap.tcl $(LANE_FLOW)/eco_extract.tcl \
  flow/common/port_nets.tcl flow/common/report.tcl,$(lane_slew_key))
LANE_SWAP := $(LANE_STAMPS)/swap.$(lane_swap_key)
lane_final_key := $(call key,$(LANE_COMMON) $(LANE_FUNC_SDC) $(LANE_FLOW)/final.tcl \
  flow/common/clock_tree.tcl flow/common/hold_buffers.tcl flow/common/report.tcl \
  flow/common/physical_cells.tcl flow/common/port_nets.tcl flow/common/connect_supplies.tcl,$(lane_swap_key))
LANE_FINAL := $(LANE_STAMPS)/final.$(lane_final_key)
lane_gds_key := $(call key,flow/common/check_gds.py,$(lane_final_key))
LANE_GDS := $(LANE_STAMPS)/gds.$(lane_gds_key)
lane_views_key := $(call key,$(LANE_FUNC_SDC) flow/common/write_views.tcl flow/common/clock_tree.tcl flow/common/split_supply_pins.tcl,$(lane_final_key))
LANE_VIEWS := $(LANE_STAMPS)/views.$(lane_views_key)

.PHONY: lane lane-synth lane-floorplan lane-pdn lane-scan lane-place lane-check lane-image lane-check-cases
lane: lane-place lane-check lane-image
lane-synth: $(LANE_SYNTH)
lane-floorplan: $(LANE_FLOORPLAN)
lane-pdn: $(LANE_PDN)
lane-scan: $(LANE_SCAN)
lane-place: $(LANE_PLACE)

# Synthesize through ORFS with the project's Yosys script, then count the cells
$(LANE_SYNTH):
	mkdir -p $(LANE_STAMPS) $(LANE_BUILD)/logs $(LANE_BUILD)/reports
	$(LANE_ORFS) clean_synth
	$(LANE_ORFS) synth
	cp $(LANE_ORFS_RESULTS)/1_synth.odb $(LANE_BUILD)/1_synth.odb
	cp $(LANE_ORFS_RESULTS)/1_2_yosys.v $(LANE_BUILD)/1_synth.v
	$(call run_stage,flow/common/count_cells.tcl,$(LANE_BUILD)/1_synth.odb,$(LANE_BUILD)/reports/synth_cells.txt,LANE)
	$(call restamp,$@)

# Size the die, place the RAMs, taps and pins
$(LANE_FLOORPLAN): | $(LANE_SYNTH)
	$(call run_stage,$(LANE_FLOW)/floorplan.tcl,$(LANE_BUILD)/1_synth.odb,$(LANE_BUILD)/2_floorplan.odb,LANE)
	$(call restamp,$@)

# Build the power grid
$(LANE_PDN): | $(LANE_FLOORPLAN)
	$(call run_stage,$(LANE_FLOW)/pdn.tcl,$(LANE_BUILD)/2_floorplan.odb,$(LANE_BUILD)/3_pdn.odb,LANE)
	$(call restamp,$@)

# Swap flops for scan flops
$(LANE_SCAN): | $(LANE_PDN)
	$(call run_stage,$(LANE_FLOW)/scan.tcl,$(LANE_BUILD)/3_pdn.odb,$(LANE_BUILD)/4_scan.odb,LANE)
	$(call restamp,$@)

# Place globally
$(LANE_GLOBAL_PLACE): | $(LANE_SCAN)
	$(call run_stage,$(LANE_FLOW)/global_place.tcl,$(LANE_BUILD)/4_scan.odb,$(LANE_BUILD)/5_1_global_place.odb,LANE)
	$(call restamp,$@)

# Stitch the chains, repair and legalize
$(LANE_PLACE): | $(LANE_GLOBAL_PLACE)
	$(call run_stage,$(LANE_FLOW)/place.tcl,$(LANE_BUILD)/5_1_global_place.odb,$(LANE_BUILD)/5_place.odb,LANE)
	$(call restamp,$@)

# Buffer bare inputs, build the clock trees, hang the RAMs on early
# branches, repair setup and hold
.PHONY: lane-cts
lane-cts: $(LANE_CTS)
$(LANE_CTS_TREE): | $(LANE_PLACE)
	$(call run_stage,$(LANE_FLOW)/cts.tcl,$(LANE_BUILD)/5_place.odb,$(LANE_BUILD)/6_1_cts.odb,LANE)
	$(call restamp,$@)

# Repair hold in scan shift, with the shift constraints in place of the functional ones
LANE_SHIFT_ENV := $(LANE_ENV) FUNC_SDC=$(LANE_SHIFT_SDC)
LANE_SHIFT_BUILD := $(LANE_BUILD)
$(LANE_CTS): | $(LANE_CTS_TREE)
	$(call run_stage,$(LANE_FLOW)/cts_shift.tcl,$(LANE_BUILD)/6_1_cts.odb,$(LANE_BUILD)/6_cts.odb,LANE_SHIFT)
	$(call restamp,$@)

# Route globally and repair on the routed estimates; judge this before detailed routing
.PHONY: lane-global-route lane-route
lane-global-route: $(LANE_GLOBAL_ROUTE)
$(LANE_GLOBAL_ROUTE): | $(LANE_CTS)
	$(call run_stage,$(LANE_FLOW)/global_route.tcl,$(LANE_BUILD)/6_cts.odb,$(LANE_BUILD)/7_1_global_route.odb,LANE)
	$(call restamp,$@)

# Fill the rows and route in detail
lane-route: $(LANE_DETAIL_ROUTE)
$(LANE_DETAIL_ROUTE): | $(LANE_GLOBAL_ROUTE)
	$(call run_stage,$(LANE_FLOW)/detail_route.tcl,$(LANE_BUILD)/7_1_global_route.odb,$(LANE_BUILD)/7_route.odb,LANE)
	$(call restamp,$@)

# Repair shift-mode hold and removal on the routed database: extract it,
# then edit and reroute what changed
.PHONY: lane-eco
lane-eco: $(LANE_ECO)
$(LANE_ECO_EXTRACT): | $(LANE_DETAIL_ROUTE)
	$(call run_stage,$(LANE_FLOW)/eco_extract.tcl,$(LANE_BUILD)/7_route.odb,$(LANE_BUILD)/7_3_extract.spef,LANE)
	$(call restamp,$@)
LANE_ECO_ENV := $(LANE_SHIFT_ENV) ECO_SPEF=$(LANE_BUILD)/7_3_extract.spef
LANE_ECO_BUILD := $(LANE_BUILD)
$(LANE_ECO): | $(LANE_ECO_EXTRACT)
	$(call run_stage,$(LANE_FLOW)/eco.tcl,$(LANE_BUILD)/7_route.odb,$(LANE_BUILD)/7_4_eco.odb,LANE_ECO)
	$(call restamp,$@)

# Buffer the nets that pass the slew limit as extracted, and route them again
LANE_SLEW_ENV := $(LANE_ENV) ECO_SPEF=$(LANE_BUILD)/7_5_extract.spef
LANE_SLEW_BUILD := $(LANE_BUILD)
$(LANE_SLEW): | $(LANE_ECO)
	$(call run_stage,$(LANE_FLOW)/eco_extract.tcl,$(LANE_BUILD)/7_4_eco.odb,$(LANE_BUILD)/7_5_extract.spef,LANE)
	$(call run_stage,$(LANE_FLOW)/eco_slew.tcl,$(LANE_BUILD)/7_4_eco.odb,$(LANE_BUILD)/7_5_slew.odb,LANE_SLEW)
	$(call restamp,$@)

# Mend the last setup, recovery and hold misses by threshold-voltage swaps
# on the extracted layout, which move no cell and no wire
LANE_SWAP_ENV := $(LANE_ENV) ECO_SPEF=$(LANE_BUILD)/7_6_extract.spef
LANE_SWAP_BUILD := $(LANE_BUILD)
$(LANE_SWAP): | $(LANE_SLEW)
	$(call run_stage,$(LANE_FLOW)/eco_extract.tcl,$(LANE_BUILD)/7_5_slew.odb,$(LANE_BUILD)/7_6_extract.spef,LANE)
	$(call run_stage,$(LANE_FLOW)/eco_swap.tcl,$(LANE_BUILD)/7_5_slew.odb,$(LANE_BUILD)/7_6_swap.odb,LANE_SWAP)
	$(call restamp,$@)

# Write the final database, DEF, netlist and extracted parasitics
.PHONY: lane-final lane-gds lane-views lane-complete lane-signoff
lane-final: $(LANE_FINAL)
$(LANE_FINAL): | $(LANE_SWAP)
	$(call run_stage,$(LANE_FLOW)/final.tcl,$(LANE_BUILD)/7_6_swap.odb,$(LANE_BUILD)/8_final.odb,LANE)
	$(call restamp,$@)

# Stream the GDS through KLayout with the platform's layer map, then hold
# its vias to the DEF's. The run-time .lyt names its LEFs from the DEF's
# folder, or the GDS loses its vias. The kit ships no layout for
# fakeram_256x64, which stays an empty cell.
LANE_GDS_DIR := $(LANE_BUILD)/gds
LANE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(subst VT,,$(ASAP7_USE_VT)),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(FAKERAM_LEF)
LANE_CELL_GDS := $(foreach vt,$(subst VT,,$(ASAP7_USE_VT)),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LANE_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

# Write a .lyt (1: output, 2: folder its LEF paths count from) and stream
# the final DEF through it (3: GDS, 4: log)
define lane_stream
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(LANE_TECH) \
	  --output $(1) --lef-files $(LANE_LEFS) --reference-dir $(2)
	env GDS_ALLOW_EMPTY=fakeram_256x64 klayout -zz -rd design_name=chirp_lane \
	  -rd in_def=$(LANE_BUILD)/8_final.def -rd in_files="$(LANE_CELL_GDS)" -rd seal_file= \
	  -rd out_file=$(3) -rd tech_file=$(1) -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(4)
endef
LANE_CHECK_GDS := $(PYTHON_EXE) flow/common/check_gds.py --def $(LANE_BUILD)/8_final.def \
  --tech $(LANE_TECH) --lef $(LANE_LEFS) --gds

lane-gds: $(LANE_GDS)
$(LANE_GDS): | $(LANE_FINAL)
	mkdir -p $(LANE_GDS_DIR)
	$(call lane_stream,$(LANE_GDS_DIR)/klayout.lyt,$(LANE_BUILD),$(LANE_BUILD)/8_final.gds,$(LANE_BUILD)/logs/8_gds.log)
	$(LANE_CHECK_GDS) $(LANE_BUILD)/8_final.gds | tee $(LANE_BUILD)/logs/8_gds_check.log
	$(call restamp,$@)

# Show that the GDS check fails on a GDS streamed through a .lyt whose LEF
# paths count from another folder than the DEF's, the trap that loses the
# vias. That folder is the file system's root: the project's root served
# only while the checkout and the build folder stood at unequal depths.
LANE_GDS_CASES := $(LANE_GDS_DIR)/cases
.PHONY: lane-gds-cases
lane-gds-cases: | $(LANE_FINAL)
	mkdir -p $(LANE_GDS_CASES)
	$(call lane_stream,$(LANE_GDS_CASES)/lef_from_root.lyt,/,$(LANE_GDS_CASES)/lef_from_root.gds,$(LANE_GDS_CASES)/lef_from_root.log)
	if $(LANE_CHECK_GDS) $(LANE_GDS_CASES)/lef_from_root.gds > $(LANE_GDS_CASES)/lef_from_root_check.log; then \
	  echo "A GDS with LEF paths from the root passed"; exit 1; fi
	grep "^FAIL V2" $(LANE_GDS_CASES)/lef_from_root_check.log
	@echo "The GDS check failed on the GDS that lost its vias"

# Write the hand-off views, each corner in a session of its own, from the
# functional constraints without set_driving_cell
LANE_VIEW_DIR := $(LANE_BUILD)/views
lane-views: $(LANE_VIEWS)
$(LANE_VIEWS): | $(LANE_FINAL)
	mkdir -p $(LANE_VIEW_DIR)
	grep -v '^ *set_driving_cell' $(LANE_FUNC_SDC) > $(LANE_VIEW_DIR)/chirp_lane_views.sdc
	for corner in slow typical fast; do \
	  env $(LANE_ENV) VIEW_CORNER=$$corner VIEW_ODB=$(LANE_BUILD)/8_final.odb VIEW_SPEF=$(LANE_BUILD)/8_final.spef \
	    VIEW_SDC=$(LANE_VIEW_DIR)/chirp_lane_views.sdc VIEW_DIR=$(LANE_VIEW_DIR) VIEW_REPORTS=$(LANE_BUILD)/reports \
	    WRITE_LEF=$$([ $$corner = typical ] && echo 1 || echo 0) \
	    $(OPENROAD) flow/common/write_views.tcl 2>&1 | tee $(LANE_BUILD)/logs/views_$$corner.log; \
	  cp $(LANE_BUILD)/8_final.spef $(LANE_VIEW_DIR)/chirp_lane_$$corner.spef; \
	done
	cp $(LANE_BUILD)/8_final.v $(LANE_VIEW_DIR)/chirp_lane.v
	$(call restamp,$@)

# Take the partition to its GDS and views
lane-complete: lane-gds lane-views lane-gds-cases

# Run the whole sign-off on the partition. SIGNOFF_ARGS passes options to
# both levels' runs, such as --record to write the figures to runs/.
SIGNOFF_ARGS ?=
lane-signoff: lane-complete
	signoff run signoff/chirp_lane.toml $(SIGNOFF_ARGS) --out build/signoff/lane_full

# Fail on an unconstrained endpoint, an unmatched constraint, an illegal macro or a floating supply.
# The timer prints some findings outside the log that the gate reads, so its whole output is searched too.
GATE_FAILURES := There are [0-9]+ unconstrained endpoints|is not a valid endpoint|not found|STA-03[3-6][0-9]
.PHONY: lane-gate
lane-gate: | $(LANE_PLACE)
	$(call run_stage,flow/common/gate.tcl,$(LANE_BUILD)/5_place.odb,$(LANE_BUILD)/reports/gate.txt,LANE)
	grep -q "^gate: PASS" $(LANE_BUILD)/logs/gate.log
	! grep -E "$(GATE_FAILURES)" $(LANE_BUILD)/logs/gate.log

# Hold the partition's constraints and taps to the sign-off limits before routing
.PHONY: lane-early
lane-early: | $(LANE_PLACE)
	signoff run signoff/chirp_lane.toml --early $(LANE_BUILD)/5_place.odb

# Hold the placed partition to its floorplan and scan targets
lane-check: | $(LANE_PLACE)
	python3 scripts/check_floorplan.py chirp_lane

# Draw the placed partition through KLayout
lane-image: | $(LANE_PLACE)
	env STAGE_INPUT=$(LANE_BUILD)/5_place.odb STAGE_OUTPUT=$(LANE_BUILD)/5_place.boxes \
	  $(OPENROAD) flow/common/dump_placement.tcl > $(LANE_BUILD)/logs/5_place_boxes.log
	$(PYTHON_EXE) flow/common/save_image.py $(LANE_BUILD)/5_place.boxes $(LANE_BUILD)/5_place.png

# Show that the floorplan check fails on its bad inputs, on the item meant
LANE_CASES := $(LANE_BUILD)/logs/check_cases
lane-check-cases: | $(LANE_PLACE)
	mkdir -p $(LANE_CASES)
	if python3 scripts/check_floorplan.py chirp_lane --settings tests/cases/floorplan/wrong_top_layer.tcl \
	  > $(LANE_CASES)/wrong_top_layer.log; then echo "A top layer of M7 passed"; exit 1; fi
	grep "^FAIL" $(LANE_CASES)/wrong_top_layer.log
	grep -q "^FAIL max routing layer" $(LANE_CASES)/wrong_top_layer.log
	if python3 scripts/check_floorplan.py chirp_lane --def tests/cases/floorplan/macro_off_edge.def \
	  > $(LANE_CASES)/macro_off_edge.log; then echo "A macro off the edge passed"; exit 1; fi
	grep "^FAIL" $(LANE_CASES)/macro_off_edge.log
	grep -q "^FAIL macro flush slot_ram.*3" $(LANE_CASES)/macro_off_edge.log
	@echo "The floorplan check failed on both bad inputs, on the items meant"

# ==============================================================================
# Top level (chirp_merger)
# ==============================================================================

include flow/chirp_merger/chirp_merger.mk
include flow/common/handoff.mk

# Fail on an unconstrained endpoint, an unmatched constraint, an illegal macro or a floating supply
MERGER_GATE_BUILD := $(MERGER_BUILD)
MERGER_GATE_ENV := $(MERGER_ENV) STAGE_SETUP=$(PROJECT_ROOT)/$(MERGER_FLOW)/top_stage.tcl
MERGER_GATE_OPENROAD := $(MERGER_OPENROAD)
.PHONY: merger-gate
merger-gate: | $(MERGER_PLACE)
	$(call run_stage,flow/common/gate.tcl,$(MERGER_BUILD)/5_place.odb,$(MERGER_BUILD)/reports/gate.txt,MERGER_GATE)
	grep -q "^gate: PASS" $(MERGER_BUILD)/logs/gate.log
	! grep -E "$(GATE_FAILURES)" $(MERGER_BUILD)/logs/gate.log

# Hold the top's constraints to its limits on its synthesized netlist, with
# the partition's views that the top's flow used
.PHONY: merger-early
merger-early: | $(MERGER_SYNTH)
	signoff run signoff/chirp_merger.toml --early $(MERGER_BUILD)/1_synth.v -D lane_views=$(MERGER_VIEWS)

# Copy the bumps' feed points from the power grid's list into the top's
# sign-off configuration
.PHONY: merger-sources
merger-sources: | $(MERGER_PDN)
	python3 $(MERGER_FLOW)/power_sources.py $(MERGER_BUILD)/bumps.toml signoff/chirp_merger.toml

# Run the whole sign-off on the top, from its GDS and the partition's hand-off views
.PHONY: merger-signoff
merger-signoff: merger-complete
	signoff run signoff/chirp_merger.toml $(SIGNOFF_ARGS) --out build/signoff/top_full

# ==============================================================================
# Netlist simulations: four-state reset and scan shift
# ==============================================================================

XSIM_BUILD := build/xsim

# Simulate each level's synthesized netlist in Icarus from an unknown start through
# its resets, and list the RTL run, which Icarus cannot read. Outside CI: about 3 minutes.
.PHONY: reset-x-netlist reset-x-netlist-cases
reset-x-netlist:
	python3 tests/reset_x/netlist.py

# Show that the reset check fails on a partition netlist with one counter flop's reset removed
reset-x-netlist-cases:
	mkdir -p $(XSIM_BUILD)/reset_x_cases
	python3 tests/cases/reset_x/remove_reset.py $(XSIM_BUILD)/reset_x_cases/no_missing_reset.v
	if python3 tests/reset_x/netlist.py --levels lane --lane-netlist $(XSIM_BUILD)/reset_x_cases/no_missing_reset.v \
	  --out $(XSIM_BUILD)/reset_x_cases > $(XSIM_BUILD)/reset_x_cases/no_missing_reset.log; then \
	  echo "A counter flop without reset passed"; exit 1; fi
	grep "unknown in" $(XSIM_BUILD)/reset_x_cases/no_missing_reset.log
	grep -q "^  cnt_missing unknown in" $(XSIM_BUILD)/reset_x_cases/no_missing_reset.log
	test "$$(grep -c 'unknown in' $(XSIM_BUILD)/reset_x_cases/no_missing_reset.log)" = 1
	@echo "The reset check failed on the flop without reset, and on that output only"

# Shift a pattern through every chain of both levels' stitched netlists in Verilator.
# Outside CI: about 8 minutes. Give the final databases once they exist.
SCAN_LANE_ODB ?= $(LANE_BUILD)/5_place.odb
SCAN_MERGER_ODB ?= $(MERGER_BUILD)/5_place.odb
.PHONY: scan-shift scan-shift-cases
scan-shift:
	python3 tests/scan_shift/run.py --lane-odb $(SCAN_LANE_ODB) --merger-odb $(SCAN_MERGER_ODB)

# Show that the scan check fails on a partition netlist with one chain cut, on that chain only
scan-shift-cases:
	mkdir -p $(XSIM_BUILD)/scan_shift_cases
	python3 tests/cases/scan_shift/break_chain.py --odb $(SCAN_LANE_ODB) $(XSIM_BUILD)/scan_shift_cases/broken_chain.v
	if python3 tests/scan_shift/run.py --levels lane --lane-netlist $(XSIM_BUILD)/scan_shift_cases/broken_chain.v \
	  --out $(XSIM_BUILD)/scan_shift_cases > $(XSIM_BUILD)/scan_shift_cases/broken_chain.log; then \
	  echo "A broken chain passed"; exit 1; fi
	grep "FAIL" $(XSIM_BUILD)/scan_shift_cases/broken_chain.log | head -5
	grep -q "^ *3 .*FAIL trace breaks after 100 flops; scan_out\[3\] repeats scan_in\[3\] at no delay" \
	  $(XSIM_BUILD)/scan_shift_cases/broken_chain.log
	test "$$(grep -cE '^ +[0-9]+ +[0-9]+ .*FAIL' $(XSIM_BUILD)/scan_shift_cases/broken_chain.log)" = 1
	@echo "The scan check failed on the broken chain, in its trace and its shift, and on no other chain"

# ==============================================================================
# Own measurements: clock trees, hold buffers, SLVT share, flat timing
# ==============================================================================

# Measure the final netlists, parasitics and databases by default. With
# MEASURE_FROM=odb the clock report and flat timing take the databases named
# by MEASURE_LANE_DB and MEASURE_TOP_DB instead, with parasitics estimated
# from placement, for example after the clock trees:
#   make clock-report MEASURE_FROM=odb MEASURE_LANE_DB=build/chirp_lane/6_cts.odb \
#     MEASURE_TOP_DB=build/chirp_merger/6_cts.odb
MEASURE_BUILD := build/measure
MEASURE_FROM ?= final
MEASURE_LANE_DB ?= $(LANE_BUILD)/8_final.odb
MEASURE_TOP_DB ?= $(MERGER_BUILD)/8_final.odb
MEASURE_LANE_NETLIST ?= $(LANE_BUILD)/8_final.v
MEASURE_TOP_NETLIST ?= $(MERGER_BUILD)/8_final.v
MEASURE_LANE_SPEF ?= $(LANE_BUILD)/8_final.spef
MEASURE_TOP_SPEF ?= $(MERGER_BUILD)/8_final.spef
MEASURE_PARTITION_LIBS := SS=$(MERGER_VIEWS)/chirp_lane_slow.lib TT=$(MERGER_VIEWS)/chirp_lane_typical.lib \
  FF=$(MERGER_VIEWS)/chirp_lane_fast.lib

# Give both levels to the flat scripts, and their parasitics to the hold buffer count
ifeq ($(MEASURE_FROM),final)
MEASURE_LEVELS := --lane-netlist $(MEASURE_LANE_NETLIST) --lane-spef $(MEASURE_LANE_SPEF) \
  --top-netlist $(MEASURE_TOP_NETLIST) --top-spef $(MEASURE_TOP_SPEF)
MEASURE_LANE_PARASITICS := --spef $(MEASURE_LANE_SPEF)
MEASURE_TOP_PARASITICS := --spef $(MEASURE_TOP_SPEF)
else
MEASURE_LEVELS := --lane-odb $(MEASURE_LANE_DB) --top-odb $(MEASURE_TOP_DB)
endif

# Clock skew and insertion; MEASURE_LANE_ONLY=1 measures the partition alone
.PHONY: clock-report hold-buffers slvt-share flat-timing measure-cases
clock-report:
	python3 scripts/clock_report.py $(MEASURE_LEVELS) $(if $(MEASURE_LANE_ONLY),--lane-only) \
	  --reports $(MEASURE_BUILD)/clock_report

# Hold buffers of each level at each corner, both run before either fails
hold-buffers:
	status=0; \
	python3 scripts/hold_buffers.py chirp_lane $(MEASURE_LANE_DB) --limit 8 --vts "$(ASAP7_USE_VT)" \
	  --sdc $(LANE_FUNC_SDC) --sdc constraints/chirp_lane_shift.sdc $(MEASURE_LANE_PARASITICS) \
	  --logs $(MEASURE_BUILD)/hold_buffers || status=1; \
	python3 scripts/hold_buffers.py chirp_merger $(MEASURE_TOP_DB) --limit 10 --vts "$(MERGER_VT)" \
	  --sdc $(MERGER_FUNC_SDC) --sdc $(MERGER_SHIFT_SDC) $(addprefix --lib ,$(MEASURE_PARTITION_LIBS)) \
	  $(MEASURE_TOP_PARASITICS) --logs $(MEASURE_BUILD)/hold_buffers || status=1; \
	exit $$status

# SLVT share of each level's cells
slvt-share:
	python3 scripts/slvt_share.py chirp_lane=$(MEASURE_LANE_DB) chirp_merger=$(MEASURE_TOP_DB)

# Setup and hold of the top with its partitions, flat, at each corner and mode
flat-timing:
	python3 scripts/flat_timing.py $(MEASURE_LEVELS) --reports $(MEASURE_BUILD)/flat_timing

# Prove the partition's shift hold exceptions on its final netlist
SHIFT_PROOF := python3 scripts/shift_exceptions.py --netlist $(MEASURE_LANE_NETLIST) \
  $(foreach vt,$(ASAP7_USE_VT),--liberty $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
.PHONY: shift-exceptions
shift-exceptions:
	$(SHIFT_PROOF) --sdc constraints/chirp_lane_shift.sdc

# Show that each measurement fails on its bad input, on the item meant
MEASURE_CASES := $(MEASURE_BUILD)/cases

# Clock report's small top and partitions
CLOCK_CASES := tests/cases/clock_report

# Flat timing of the small top and partition, whose inputs each case gives
FLAT_CASES := tests/cases/flat_timing
FLAT_CASE := python3 scripts/flat_timing.py --top top --partition part --vts LVT \
  --lane-netlist $(FLAT_CASES)/late_capture_part.v --lane-spef $(FLAT_CASES)/late_capture_part.spef
measure-cases:
	mkdir -p $(MEASURE_CASES)
	if python3 scripts/slvt_share.py too_many_slvt=tests/cases/slvt_share/too_many_slvt.def \
	  > $(MEASURE_CASES)/slvt_share.log; then echo "A 30% SLVT share passed"; exit 1; fi
	grep "^FAIL" $(MEASURE_CASES)/slvt_share.log
	grep -q "^FAIL SLVT share too_many_slvt: 30.0% (3 of 10 cells)" $(MEASURE_CASES)/slvt_share.log
	if python3 scripts/hold_buffers.py too_many_hold_buffers tests/cases/hold_buffers/too_many_hold_buffers.def \
	  --limit 8 --vts LVT --sdc tests/cases/hold_buffers/too_many_hold_buffers.sdc \
	  --logs $(MEASURE_CASES)/hold_buffers > $(MEASURE_CASES)/hold_buffers.log; then \
	  echo "Hold buffers of a fifth of the area passed"; exit 1; fi
	grep "^FAIL" $(MEASURE_CASES)/hold_buffers.log
	test "$$(grep -c '^FAIL hold buffers too_many_hold_buffers [A-Z]*: inserted 20.00% (3 cells' \
	  $(MEASURE_CASES)/hold_buffers.log)" = 3
	if python3 scripts/clock_report.py --lane-only --partition skewed_rx_tree --vts LVT \
	  --lane-netlist tests/cases/clock_report/skewed_rx_tree.v --lane-spef tests/cases/clock_report/skewed_rx_tree.spef \
	  --lane-sdc tests/cases/clock_report/skewed_rx_tree.sdc --reports $(MEASURE_CASES)/clock_report \
	  > $(MEASURE_CASES)/clock_report.log; then echo "A skewed rx_clk tree passed"; exit 1; fi
	grep "^FAIL" $(MEASURE_CASES)/clock_report.log
	test "$$(grep -c '^FAIL rx_clk [A-Z]* skew' $(MEASURE_CASES)/clock_report.log)" = 3
	test "$$(grep -c '^FAIL' $(MEASURE_CASES)/clock_report.log)" = 3
	if python3 scripts/clock_report.py --top top --partition part --vts LVT \
	  --lane-netlist $(CLOCK_CASES)/late_core_pin_part.v --lane-spef $(CLOCK_CASES)/late_core_pin_part.spef \
	  --top-netlist $(CLOCK_CASES)/late_core_pin_top.v --top-spef $(CLOCK_CASES)/late_core_pin_top.spef \
	  --top-sdc $(CLOCK_CASES)/late_core_pin.sdc --reports $(MEASURE_CASES)/clock_report_pins \
	  > $(MEASURE_CASES)/clock_report_pins.log; then echo "A clk_core pin late on its rx_clk pin passed"; exit 1; fi
	grep "^FAIL" $(MEASURE_CASES)/clock_report_pins.log
	test "$$(grep -c '^FAIL u_part2 [A-Z]* clk_core after rx_clk at the pins: ' $(MEASURE_CASES)/clock_report_pins.log)" = 3
	test "$$(grep -c '^FAIL' $(MEASURE_CASES)/clock_report_pins.log)" = 3
	test "$$(grep -c '^PASS u_part[013] [A-Z]* clk_core after rx_clk at the pins: ' \
	  $(MEASURE_CASES)/clock_report_pins.log)" = 9
	if python3 scripts/clock_report.py --lane-only --partition cell_named_net --vts LVT \
	  --lane-netlist tests/cases/parasitics/cell_named_net.v --lane-spef tests/cases/parasitics/cell_named_net.spef \
	  --lane-sdc tests/cases/parasitics/cell_named_net.sdc --reports $(MEASURE_CASES)/clock_report_parasitics \
	  > $(MEASURE_CASES)/clock_report_parasitics.log; then echo "A loaded net without parasitics passed"; exit 1; fi
	grep "^FAIL" $(MEASURE_CASES)/clock_report_parasitics.log
	test "$$(grep -c '^FAIL [A-Z]*: 1 net with loads has no or partial parasitics (1 none, 0 partial), first rx_buffer;' \
	  $(MEASURE_CASES)/clock_report_parasitics.log)" = 3
	test "$$(grep -c '^FAIL' $(MEASURE_CASES)/clock_report_parasitics.log)" = 3
	if $(FLAT_CASE) --top-netlist $(FLAT_CASES)/late_capture_top.v --top-spef $(FLAT_CASES)/late_capture_top.spef \
	  --mode func=$(FLAT_CASES)/late_capture.sdc --reports $(MEASURE_CASES)/flat_timing \
	  > $(MEASURE_CASES)/flat_timing.log; then echo "A hold miss across the partition's edge passed"; exit 1; fi
	grep "^FAIL" $(MEASURE_CASES)/flat_timing.log
	test "$$(grep -c '^FAIL flat func [A-Z]* hold: .*worst at u_part[0-3]/capture/D' $(MEASURE_CASES)/flat_timing.log)" = 3
	test "$$(grep -c '^FAIL' $(MEASURE_CASES)/flat_timing.log)" = 3
	if $(FLAT_CASE) --top-netlist $(FLAT_CASES)/long_path_top.v --top-spef $(FLAT_CASES)/long_path_top.spef \
	  --mode func=$(FLAT_CASES)/partition_bound.sdc --reports $(MEASURE_CASES)/flat_timing_long_path \
	  > $(MEASURE_CASES)/flat_timing_long_path.log; then \
	  echo "A path over its bound by more than the partition's clock insertion passed"; exit 1; fi
	grep "^FAIL" $(MEASURE_CASES)/flat_timing_long_path.log
	test "$$(grep -c '^FAIL flat func [A-Z]* setup: .*worst at u_part[0-3]/capture/D' $(MEASURE_CASES)/flat_timing_long_path.log)" = 3
	test "$$(grep -c '^FAIL' $(MEASURE_CASES)/flat_timing_long_path.log)" = 3
	if ! $(FLAT_CASE) --top-netlist $(FLAT_CASES)/late_capture_top.v --top-spef $(FLAT_CASES)/late_capture_top.spef \
	  --mode func=$(FLAT_CASES)/partition_bound.sdc --reports $(MEASURE_CASES)/flat_timing_bound \
	  > $(MEASURE_CASES)/flat_timing_bound.log; then \
	  echo "A path over its bound by less than the partition's clock insertion failed"; exit 1; fi
	grep "^PASS" $(MEASURE_CASES)/flat_timing_bound.log
	test "$$(grep -c '^PASS flat func [A-Z]* setup: ' $(MEASURE_CASES)/flat_timing_bound.log)" = 3
	test "$$(grep -c '^note: flat func [A-Z]*: 4 paths of the top.s bounds' $(MEASURE_CASES)/flat_timing_bound.log)" = 3
	if $(FLAT_CASE) --top-netlist $(FLAT_CASES)/late_capture_top.v --top-spef $(FLAT_CASES)/late_capture_top.spef \
	  --mode func=$(FLAT_CASES)/output_budget.sdc --reports $(MEASURE_CASES)/flat_timing_budget \
	  > $(MEASURE_CASES)/flat_timing_budget.log; then echo "Outputs late on the top's own clock arrival passed"; exit 1; fi
	grep "^FAIL" $(MEASURE_CASES)/flat_timing_budget.log
	test "$$(grep -c '^FAIL flat func [A-Z]* setup: .*worst at q[0-3]$$' $(MEASURE_CASES)/flat_timing_budget.log)" = 3
	test "$$(grep -c '^FAIL' $(MEASURE_CASES)/flat_timing_budget.log)" = 3
	test "$$(grep -c '^note: flat func [A-Z]*: port budgets count from clk at launch/CLK$$' \
	  $(MEASURE_CASES)/flat_timing_budget.log)" = 3
	if $(FLAT_CASE) --top-netlist $(FLAT_CASES)/long_path_top.v --top-spef $(FLAT_CASES)/long_path_top.spef \
	  --mode func=$(FLAT_CASES)/partition_pin_bound.sdc --reports $(MEASURE_CASES)/flat_timing_pin_bound \
	  > $(MEASURE_CASES)/flat_timing_pin_bound.log; then echo "A long path bounded to the partitions' pins passed"; exit 1; fi
	grep "^FAIL" $(MEASURE_CASES)/flat_timing_pin_bound.log
	test "$$(grep -c '^FAIL flat func [A-Z]* setup: .*worst at u_part[0-3]/capture/D' $(MEASURE_CASES)/flat_timing_pin_bound.log)" = 3
	test "$$(grep -c '^FAIL' $(MEASURE_CASES)/flat_timing_pin_bound.log)" = 3
	test "$$(grep -c '^note: flat func [A-Z]*: 2 of the top.s exceptions run through a partition.s pins' \
	  $(MEASURE_CASES)/flat_timing_pin_bound.log)" = 3
	test "$$(grep -c '^note: flat func [A-Z]*: 4 paths of the top.s bounds' $(MEASURE_CASES)/flat_timing_pin_bound.log)" = 3
	if $(FLAT_CASE) --top-netlist $(FLAT_CASES)/late_capture_top.v --top-spef $(FLAT_CASES)/late_capture_top.spef \
	  --mode func=$(FLAT_CASES)/unapplied_exception.sdc --reports $(MEASURE_CASES)/flat_timing_unapplied \
	  > $(MEASURE_CASES)/flat_timing_unapplied.log; then echo "An exception to no end point passed"; exit 1; fi
	grep "^FAIL" $(MEASURE_CASES)/flat_timing_unapplied.log
	test "$$(grep -c '^FAIL flat func [A-Z]*: an exception does not apply flat, .*is not a valid endpoint' \
	  $(MEASURE_CASES)/flat_timing_unapplied.log)" = 3
	test "$$(grep -c '^FAIL' $(MEASURE_CASES)/flat_timing_unapplied.log)" = 3
	if $(FLAT_CASE) --top-netlist $(FLAT_CASES)/late_capture_top.v --top-spef $(FLAT_CASES)/late_capture_top.spef \
	  --mode func=$(FLAT_CASES)/unclocked_output.sdc --reports $(MEASURE_CASES)/flat_timing_unclocked \
	  > $(MEASURE_CASES)/flat_timing_unclocked.log; then echo "Outputs without a delay over their bound passed"; exit 1; fi
	grep "^FAIL" $(MEASURE_CASES)/flat_timing_unclocked.log
	test "$$(grep -c '^FAIL flat func [A-Z]* setup: .*worst at q[0-3]$$' $(MEASURE_CASES)/flat_timing_unclocked.log)" = 3
	test "$$(grep -c '^FAIL' $(MEASURE_CASES)/flat_timing_unclocked.log)" = 3
	if ! $(FLAT_CASE) --top-netlist $(FLAT_CASES)/many_paths_top.v --top-spef $(FLAT_CASES)/many_paths_top.spef \
	  --mode func=$(FLAT_CASES)/many_paths.sdc --reports $(MEASURE_CASES)/flat_timing_many_paths \
	  > $(MEASURE_CASES)/flat_timing_many_paths.log; then echo "A bound of nine paths to each end point failed"; exit 1; fi
	test "$$(grep -c '^PASS flat func [A-Z]* setup: ' $(MEASURE_CASES)/flat_timing_many_paths.log)" = 3
	test "$$(grep -c '^note: flat func [A-Z]*: 8 paths of the top.s bounds' $(MEASURE_CASES)/flat_timing_many_paths.log)" = 3
	if $(FLAT_CASE) --top-netlist $(FLAT_CASES)/many_paths_top.v --top-spef $(FLAT_CASES)/many_paths_top.spef \
	  --mode func=$(FLAT_CASES)/many_paths.sdc --path-limit 8 --reports $(MEASURE_CASES)/flat_timing_path_limit \
	  > $(MEASURE_CASES)/flat_timing_path_limit.log; then echo "A search over its limit of paths passed"; exit 1; fi
	grep "^FAIL" $(MEASURE_CASES)/flat_timing_path_limit.log
	test "$$(grep -c '^FAIL flat func [A-Z]*: a bound .* has 8 paths or more at u_part[0-3]/capture/D' \
	  $(MEASURE_CASES)/flat_timing_path_limit.log)" = 3
	test "$$(grep -c '^FAIL' $(MEASURE_CASES)/flat_timing_path_limit.log)" = 3
	if ! $(FLAT_CASE) --top-netlist $(FLAT_CASES)/late_capture_top.v --top-spef $(FLAT_CASES)/late_capture_top.spef \
	  --mode func=$(FLAT_CASES)/late_capture.sdc,$(FLAT_CASES)/partition_hold_exception.sdc \
	  --reports $(MEASURE_CASES)/flat_timing_partition_exception > $(MEASURE_CASES)/flat_timing_partition_exception.log; then \
	  echo "A hold miss that the partition's exception leaves out failed"; exit 1; fi
	grep "^PASS" $(MEASURE_CASES)/flat_timing_partition_exception.log
	test "$$(grep -c '^PASS flat func [A-Z]* hold: ' $(MEASURE_CASES)/flat_timing_partition_exception.log)" = 3
	test "$$(cat $(MEASURE_CASES)/flat_timing_partition_exception/*_func.log | grep -c '^DATA exceptions u_part[0-3] 1$$')" = 12
	if $(FLAT_CASE) --top-netlist $(FLAT_CASES)/late_capture_top.v --top-spef $(FLAT_CASES)/late_capture_top.spef \
	  --mode func=$(FLAT_CASES)/late_capture.sdc,$(FLAT_CASES)/missing_pin_exception.sdc \
	  --reports $(MEASURE_CASES)/flat_timing_missing_pin > $(MEASURE_CASES)/flat_timing_missing_pin.log; then \
	  echo "A partition's exception to a pin it lacks passed"; exit 1; fi
	grep "^FAIL" $(MEASURE_CASES)/flat_timing_missing_pin.log
	test "$$(grep -c '^FAIL flat func [A-Z]*: sta exited with 1: Error: .* get_pins retime/D: no object at u_part0 matches' \
	  $(MEASURE_CASES)/flat_timing_missing_pin.log)" = 3
	test "$$(grep -c '^FAIL' $(MEASURE_CASES)/flat_timing_missing_pin.log)" = 3
	if $(FLAT_CASE) --top-netlist $(FLAT_CASES)/late_capture_top.v --top-spef $(FLAT_CASES)/late_capture_top.spef \
	  --mode func=$(FLAT_CASES)/late_capture.sdc,$(FLAT_CASES)/unread_command_exception.sdc \
	  --reports $(MEASURE_CASES)/flat_timing_unread_command > $(MEASURE_CASES)/flat_timing_unread_command.log; then \
	  echo "A partition's exception through a net query passed"; exit 1; fi
	grep "^FAIL" $(MEASURE_CASES)/flat_timing_unread_command.log
	test "$$(grep -c '^FAIL flat func [A-Z]*: sta exited with 1: Error: .* get_nets d: the timer.s command is not read' \
	  $(MEASURE_CASES)/flat_timing_unread_command.log)" = 3
	test "$$(grep -c '^FAIL' $(MEASURE_CASES)/flat_timing_unread_command.log)" = 3
	if $(SHIFT_PROOF) --sdc tests/cases/shift_exceptions/reset_synchronizers.sdc \
	  > $(MEASURE_CASES)/shift_reset_synchronizers.log; then echo "A shift exception at a reset synchronizer passed"; exit 1; fi
	grep "^FAIL" $(MEASURE_CASES)/shift_reset_synchronizers.log
	grep -q '^FAIL u_reset_core/first_stage.*/D: DFFASRHQN.* stores D while SE is 1' $(MEASURE_CASES)/shift_reset_synchronizers.log
	test "$$(grep -c '^FAIL' $(MEASURE_CASES)/shift_reset_synchronizers.log)" = 2
	if $(SHIFT_PROOF) --sdc tests/cases/shift_exceptions/scan_enable_low.sdc \
	  > $(MEASURE_CASES)/shift_scan_enable_low.log; then echo "A shift exception with scan_en low passed"; exit 1; fi
	grep "^FAIL" $(MEASURE_CASES)/shift_scan_enable_low.log
	grep -q '^FAIL the constraints do not hold scan_en at 1' $(MEASURE_CASES)/shift_scan_enable_low.log
	@echo "Each measurement failed on its bad input, on the item meant"

include flow/common/hold.mk

# ==============================================================================
# Whole sign-off of both levels, outside CI
# ==============================================================================

# Rebuild both levels to their GDS, the top beside the partition from the
# partition's tree database on, run the whole sign-off at each, then the
# project's own simulations and measurements on the final databases, and
# build the hand-off set with its check
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory -j2 lane-signoff merger-complete
	$(MAKE) --no-print-directory merger-signoff
	$(MAKE) --no-print-directory reset-x-netlist
	$(MAKE) --no-print-directory scan-shift SCAN_LANE_ODB=$(LANE_BUILD)/8_final.odb SCAN_MERGER_ODB=$(MERGER_BUILD)/8_final.odb
	$(MAKE) --no-print-directory clock-report hold-buffers slvt-share flat-timing shift-exceptions
	$(MAKE) --no-print-directory handoff handoff-check measure-cases
