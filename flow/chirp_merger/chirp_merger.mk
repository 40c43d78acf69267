# Chirp merger top (chirp_merger), synthesis to GDS

# Included from the top Makefile, after flow/common/settings.mk and rtl.mk,
# whose key, run_stage and restamp it uses.

MERGER_FLOW := flow/chirp_merger
MERGER_BUILD := build/chirp_merger
MERGER_STAMPS := $(MERGER_BUILD)/stamps
MERGER_FUNC_SDC := constraints/chirp_merger_func.sdc
MERGER_SHIFT_SDC := constraints/chirp_merger_shift.sdc
MERGER_ORFS_RESULTS := $(MERGER_BUILD)/orfs/results/$(PLATFORM)/chirp_merger/base
MERGER_ORFS_REPORTS := $(MERGER_BUILD)/orfs/reports/$(PLATFORM)/chirp_merger/base

# Map LVT first; the clock gate cell is RVT, and SLVT serves where faster
MERGER_VT := LVT RVT SLVT

# Read the package, the top's own modules and the wrappers that it shares
# with the partition; chirp_lane's Liberty view makes it a black box
MERGER_SHARED := reset_sync sync_bit sram_256x64
MERGER_SYNTH_RTL := $(CHIRP_PKG) $(MERGER_RTL) $(patsubst %,$(PROJECT_ROOT)/rtl/%.sv,$(MERGER_SHARED))

# The partition's ports are declared in its top module, with the package's widths
MERGER_LANE_PORTS_RTL := $(CHIRP_PKG) $(PROJECT_ROOT)/rtl/chirp_lane.sv

# Partition views: views written from the partition's database that
# MERGER_LANE_ODB names, by default its tree database, else the routed
# partition's hand-off views once all of them exist, else budget views from
# its ports. On the tree database's views the top is placed, built and
# routed while the partition routes, and its ECO takes the routed views,
# whose pins must match, and widens the partition's obstructions to theirs.
# Give the same MERGER_LANE_ODB to every make of the top.
MERGER_LANE_TREE_ODB := $(LANE_BUILD)/6_cts.odb
MERGER_LANE_ODB ?= $(MERGER_LANE_TREE_ODB)
ifeq ($(MERGER_LANE_ODB),$(MERGER_LANE_TREE_ODB))
MERGER_LANE_STAGE := $(LANE_CTS)
endif
MERGER_LANE_SDC := constraints/chirp_lane_func.sdc
MERGER_VIEWS := $(MERGER_BUILD)/lane
MERGER_LANE_HANDOFF := $(LANE_BUILD)/views
MERGER_LANE_ROUTED := $(addprefix $(MERGER_LANE_HANDOFF)/chirp_lane,.lef _slow.lib _typical.lib _fast.lib)
MERGER_LANE_GDS := $(LANE_BUILD)/8_final.gds
ifneq ($(MERGER_LANE_ODB),)
MERGER_VIEWS_FROM := placed
else ifeq ($(wildcard $(MERGER_LANE_ROUTED)),$(MERGER_LANE_ROUTED))
MERGER_VIEWS_FROM := routed
else
MERGER_VIEWS_FROM := budget
endif

# Elaborate only the partition's ports for its port list, its modules black boxes
MERGER_LANE_MODULES := $(filter-out chirp_lane,$(shell sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $(LANE_RTL)))

# Run the stages up to detailed routing on 7 threads, beside the
# partition's routing, and the ECO and later stages on 12, each count
# pinned as THREADS is
MERGER_THREADS := 12
MERGER_OPENROAD := openroad -no_init -no_splash -exit -threads $(MERGER_THREADS)
MERGER_EARLY_THREADS := 7
MERGER_EARLY_OPENROAD := openroad -no_init -no_splash -exit -threads $(MERGER_EARLY_THREADS)

# Call ORFS for synthesis serially, as for the partition, with the flow's
# own list of cells kept out
MERGER_ORFS := $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/$(MERGER_FLOW)/config.mk \
  WORK_HOME=$(PROJECT_ROOT)/$(MERGER_BUILD)/orfs \
  NUM_CORES=$(MERGER_EARLY_THREADS) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
  ASAP7_USE_VT="$(MERGER_VT)" MERGER_SYNTH_RTL="$(MERGER_SYNTH_RTL)"

# Pass the settings to the openroad stages
MERGER_ENV := PROJECT_ROOT=$(PROJECT_ROOT) THREADS=$(MERGER_THREADS) \
  PLATFORM_DIR=$(PLATFORM_DIR) ASAP7_USE_VT="$(MERGER_VT)" \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" FAKERAM_LIB=$(FAKERAM_LIB) \
  LEVEL_FLOW=$(MERGER_FLOW) LEVEL_BUILD=$(MERGER_BUILD) \
  FUNC_SDC=$(MERGER_FUNC_SDC) SHIFT_SDC=$(MERGER_SHIFT_SDC)
MERGER_EARLY_ENV := $(subst THREADS=$(MERGER_THREADS),THREADS=$(MERGER_EARLY_THREADS),$(MERGER_ENV))
MERGER_EARLY_BUILD := $(MERGER_BUILD)

# Key each stage by its inputs and the key of the stage before it. The
# openroad stages are keyed by the settings that reach them, the thread
# count aside, rather than by the make files, so that a new target leaves
# the stages before it standing. A partition database or view that this
# make builds is keyed by its stage's key, since on a clean build it does
# not exist yet when make reads these lines, and a later make would
# otherwise find a new key and build the top again.
ifeq ($(MERGER_VIEWS_FROM),routed)
merger_views_key := $(call key,$(MERGER_LANE_ROUTED))
else ifeq ($(MERGER_LANE_ODB),$(MERGER_LANE_TREE_ODB))
merger_views_key := $(call key,$(MERGER_LANE_SDC) $(MERGER_FLOW)/lane_views.tcl flow/common/split_supply_pins.tcl,$(lane_cts_key))
else ifeq ($(MERGER_VIEWS_FROM),placed)
merger_views_key := $(call key,$(MERGER_LANE_ODB) $(MERGER_LANE_SDC) $(MERGER_FLOW)/lane_views.tcl flow/common/split_supply_pins.tcl)
else
merger_views_key := $(call key,$(MERGER_LANE_PORTS_RTL) $(MERGER_FLOW)/lane_budget_views.py)
endif
# Key the ECO and what follows by the routed views too, when the top was
# built on views from an earlier partition database
ifeq ($(MERGER_VIEWS_FROM),placed)
merger_closing_key := $(lane_views_key)
MERGER_CLOSING_VIEWS := $(LANE_VIEWS)
else
merger_closing_key :=
MERGER_CLOSING_VIEWS :=
endif
merger_settings := $(shell echo '$(filter-out PROJECT_ROOT=% THREADS=%,$(MERGER_ENV))' | sha1sum | cut -c1-12)
MERGER_COMMON := flow/common/settings.mk flow/common/stage.tcl $(MERGER_FLOW)/top_stage.tcl $(MERGER_FLOW)/layout.tcl
merger_synth_key := $(call key,$(MERGER_SYNTH_RTL) flow/common/settings.mk $(MERGER_FUNC_SDC) \
  $(MERGER_FLOW)/config.mk $(MERGER_FLOW)/synth.tcl flow/common/count_cells.tcl,$(merger_views_key))
merger_floorplan_key := $(call key,$(MERGER_COMMON) $(MERGER_FLOW)/floorplan.tcl,$(merger_synth_key) $(merger_settings))
merger_pdn_key := $(call key,$(MERGER_COMMON) $(MERGER_FLOW)/pdn.tcl,$(merger_floorplan_key))
merger_scan_key := $(call key,$(MERGER_COMMON) $(MERGER_FUNC_SDC) $(MERGER_FLOW)/scan.tcl \
  flow/common/scan_replace.tcl flow/common/connect_supplies.tcl,$(merger_pdn_key))
merger_global_place_key := $(call key,$(MERGER_COMMON) $(MERGER_FUNC_SDC) \
  $(MERGER_FLOW)/global_place.tcl,$(merger_scan_key))
merger_place_key := $(call key,$(MERGER_COMMON) $(MERGER_FUNC_SDC) $(MERGER_FLOW)/place.tcl \
  flow/common/scan_stitch.tcl flow/common/report.tcl flow/common/connect_supplies.tcl,$(merger_global_place_key))

merger_cts_key := $(call key,$(MERGER_COMMON) $(MERGER_FUNC_SDC) $(MERGER_FLOW)/cts.tcl $(MERGER_FLOW)/figures.tcl \
  $(MERGER_FLOW)/clock_branches.tcl flow/common/clock_tree.tcl flow/common/hold_buffers.tcl \
  flow/common/report.tcl flow/common/connect_supplies.tcl,$(merger_place_key))
merger_global_route_key := $(call key,$(MERGER_COMMON) $(MERGER_FUNC_SDC) $(MERGER_FLOW)/global_route.tcl $(MERGER_FLOW)/figures.tcl \
  $(MERGER_FLOW)/clock_branches.tcl flow/common/clock_tree.tcl flow/common/hold_buffers.tcl \
  flow/common/report.tcl flow/common/connect_supplies.tcl,$(merger_cts_key))
merger_route_key := $(call key,$(MERGER_COMMON) $(MERGER_FUNC_SDC) $(MERGER_FLOW)/route.tcl $(MERGER_FLOW)/figures.tcl \
  $(MERGER_FLOW)/fill.tcl flow/common/port_nets.tcl flow/common/connect_supplies.tcl,$(merger_global_route_key))
merger_eco_key := $(call key,$(MERGER_COMMON) $(MERGER_FUNC_SDC) $(MERGER_SHIFT_SDC) $(MERGER_FLOW)/eco_shift.tcl \
  $(MERGER_FLOW)/eco.tcl $(MERGER_FLOW)/figures.tcl \
  $(MERGER_FLOW)/fill.tcl flow/common/detail_route.tcl flow/common/report.tcl flow/common/eco.tcl \
  flow/common/clock_tree.tcl $(MERGER_FLOW)/clock_branches.tcl \
  flow/common/connect_supplies.tcl,$(merger_route_key) $(merger_closing_key))
merger_slew_key := $(call key,$(MERGER_COMMON) $(MERGER_FUNC_SDC) $(MERGER_FLOW)/eco_slew.tcl \
  $(MERGER_FLOW)/fill.tcl flow/common/detail_route.tcl flow/common/fill_place.tcl \
  flow/common/report.tcl,$(merger_eco_key))
merger_swap_key := $(call key,$(MERGER_COMMON) $(MERGER_FUNC_SDC) $(MERGER_FLOW)/eco_swap.tcl \
  flow/common/report.tcl flow/common/clock_tree.tcl,$(merger_slew_key))
merger_final_key := $(call key,$(MERGER_COMMON) $(MERGER_FUNC_SDC) $(MERGER_FLOW)/final.tcl $(MERGER_FLOW)/figures.tcl \
  $(MERGER_FLOW)/clock_branches.tcl flow/common/clock_tree.tcl flow/common/hold_buffers.tcl \
  flow/common/report.tcl flow/common/physical_cells.tcl flow/common/port_nets.tcl \
  flow/common/connect_supplies.tcl $(MERGER_FLOW)/final_abstract.tcl,$(merger_swap_key))
merger_gds_key := $(call key,$(FLOW_HOME)/util/def2stream.py,$(lane_gds_key) $(merger_final_key))
merger_handoff_key := $(call key,$(MERGER_FUNC_SDC) $(MERGER_SHIFT_SDC) $(MERGER_FLOW)/handoff_views.tcl,$(merger_gds_key))

MERGER_VIEWS_DONE := $(MERGER_STAMPS)/views.$(merger_views_key)
MERGER_SYNTH := $(MERGER_STAMPS)/synth.$(merger_synth_key)
MERGER_FLOORPLAN := $(MERGER_STAMPS)/floorplan.$(merger_floorplan_key)
MERGER_PDN := $(MERGER_STAMPS)/pdn.$(merger_pdn_key)
MERGER_SCAN := $(MERGER_STAMPS)/scan.$(merger_scan_key)
MERGER_GLOBAL_PLACE := $(MERGER_STAMPS)/global_place.$(merger_global_place_key)
MERGER_PLACE := $(MERGER_STAMPS)/place.$(merger_place_key)
MERGER_CTS := $(MERGER_STAMPS)/cts.$(merger_cts_key)
MERGER_GLOBAL_ROUTE := $(MERGER_STAMPS)/global_route.$(merger_global_route_key)
MERGER_ROUTE := $(MERGER_STAMPS)/route.$(merger_route_key)
MERGER_ECO := $(MERGER_STAMPS)/eco.$(merger_eco_key)
MERGER_SLEW := $(MERGER_STAMPS)/slew.$(merger_slew_key)
MERGER_SWAP := $(MERGER_STAMPS)/swap.$(merger_swap_key)
MERGER_FINAL := $(MERGER_STAMPS)/final.$(merger_final_key)
MERGER_GDS := $(MERGER_STAMPS)/gds.$(merger_gds_key)
MERGER_HANDOFF := $(MERGER_STAMPS)/handoff.$(merger_handoff_key)

.PHONY: merger merger-views merger-synth merger-floorplan merger-pdn merger-scan merger-place merger-image merger-final-image
.PHONY: merger-cts merger-global-route merger-route merger-eco merger-swap merger-final merger-gds merger-handoff merger-complete
merger: merger-place merger-image
merger-views: $(MERGER_VIEWS_DONE)
merger-synth: $(MERGER_SYNTH)
merger-floorplan: $(MERGER_FLOORPLAN)
merger-pdn: $(MERGER_PDN)
merger-scan: $(MERGER_SCAN)
merger-place: $(MERGER_PLACE)
merger-cts: $(MERGER_CTS)
merger-global-route: $(MERGER_GLOBAL_ROUTE)
merger-route: $(MERGER_ROUTE)
merger-eco: $(MERGER_ECO)
merger-swap: $(MERGER_SWAP)
merger-final: $(MERGER_FINAL)
merger-gds: $(MERGER_GDS)
merger-complete: merger-gds merger-handoff

# Take the partition's views: the routed partition's hand-off views, or
# views from the placed partition, one session for each corner, or views
# from its port list at the planned size
$(MERGER_VIEWS_DONE): | $(MERGER_LANE_STAGE)
	mkdir -p $(MERGER_STAMPS) $(MERGER_VIEWS) $(MERGER_BUILD)/logs
ifeq ($(MERGER_VIEWS_FROM),routed)
	cp $(MERGER_LANE_ROUTED) $(MERGER_VIEWS)/
else ifeq ($(MERGER_VIEWS_FROM),budget)
	yosys -q -l $(MERGER_BUILD)/logs/lane_ports.log -p "read_liberty -lib $(FAKERAM_LIB); \
	  read_slang $(LANE_RTL) --top chirp_lane $(addprefix --blackboxed-module ,$(MERGER_LANE_MODULES)); \
	  write_json $(MERGER_VIEWS)/ports.json"
	python3 $(MERGER_FLOW)/lane_budget_views.py $(MERGER_VIEWS)/ports.json \
	  --lef $(MERGER_VIEWS)/chirp_lane.lef --slow $(MERGER_VIEWS)/chirp_lane_slow.lib \
	  --typical $(MERGER_VIEWS)/chirp_lane_typical.lib --fast $(MERGER_VIEWS)/chirp_lane_fast.lib
else
	grep -v '^ *set_driving_cell' $(MERGER_LANE_SDC) > $(MERGER_VIEWS)/chirp_lane_views.sdc
	for corner in slow typical fast; do \
	  env $(MERGER_EARLY_ENV) ASAP7_USE_VT="$(ASAP7_USE_VT)" VIEW_CORNER=$$corner \
	    LANE_ODB=$(MERGER_LANE_ODB) VIEW_SDC=$(MERGER_VIEWS)/chirp_lane_views.sdc VIEW_DIR=$(MERGER_VIEWS) \
	    $(MERGER_EARLY_OPENROAD) $(MERGER_FLOW)/lane_views.tcl 2>&1 | tee $(MERGER_BUILD)/logs/lane_views_$$corner.log; \
	done
endif
	$(call restamp,$@)

# Synthesize through ORFS with the project's Yosys script, then count the cells
$(MERGER_SYNTH): | $(MERGER_VIEWS_DONE)
	mkdir -p $(MERGER_STAMPS) $(MERGER_BUILD)/logs $(MERGER_BUILD)/reports
	$(MERGER_ORFS) clean_synth
	$(MERGER_ORFS) synth
	cp $(MERGER_ORFS_RESULTS)/1_synth.odb $(MERGER_BUILD)/1_synth.odb
	cp $(MERGER_ORFS_RESULTS)/1_2_yosys.v $(MERGER_BUILD)/1_synth.v
	cp $(MERGER_ORFS_REPORTS)/synth_stat.txt $(MERGER_BUILD)/reports/synth_stat.txt
	$(call run_stage,flow/common/count_cells.tcl,$(MERGER_BUILD)/1_synth.odb,$(MERGER_BUILD)/reports/synth_cells.txt,MERGER_EARLY)
	$(call restamp,$@)

# Size the L, place the partitions, banks, taps and pins
$(MERGER_FLOORPLAN): | $(MERGER_SYNTH)
	$(call run_stage,$(MERGER_FLOW)/floorplan.tcl,$(MERGER_BUILD)/1_synth.odb,$(MERGER_BUILD)/2_floorplan.odb,MERGER_EARLY)
	$(call restamp,$@)

# Build the power grid and list the bumps
$(MERGER_PDN): | $(MERGER_FLOORPLAN)
	$(call run_stage,$(MERGER_FLOW)/pdn.tcl,$(MERGER_BUILD)/2_floorplan.odb,$(MERGER_BUILD)/3_pdn.odb,MERGER_EARLY)
	$(call restamp,$@)

# Swap flops for scan flops and join the partitions' chains
$(MERGER_SCAN): | $(MERGER_PDN)
	$(call run_stage,$(MERGER_FLOW)/scan.tcl,$(MERGER_BUILD)/3_pdn.odb,$(MERGER_BUILD)/4_scan.odb,MERGER_EARLY)
	$(call restamp,$@)

# Place globally
$(MERGER_GLOBAL_PLACE): | $(MERGER_SCAN)
	$(call run_stage,$(MERGER_FLOW)/global_place.tcl,$(MERGER_BUILD)/4_scan.odb,$(MERGER_BUILD)/5_1_global_place.odb,MERGER_EARLY)
	$(call restamp,$@)

# Stitch the top's chains, repair and legalize
$(MERGER_PLACE): | $(MERGER_GLOBAL_PLACE)
	$(call run_stage,$(MERGER_FLOW)/place.tcl,$(MERGER_BUILD)/5_1_global_place.odb,$(MERGER_BUILD)/5_place.odb,MERGER_EARLY)
	$(call restamp,$@)

# Draw the placed top
merger-image: | $(MERGER_PLACE)
	env $(MERGER_ENV) STAGE_INPUT=$(PROJECT_ROOT)/$(MERGER_BUILD)/5_place.odb IMAGE=$(PROJECT_ROOT)/$(MERGER_BUILD)/5_place.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(MERGER_FLOW)/image.tcl

# Draw the final top, for the run records
merger-final-image: | $(MERGER_FINAL)
	env $(MERGER_ENV) STAGE_INPUT=$(PROJECT_ROOT)/$(MERGER_BUILD)/8_final.odb IMAGE=$(PROJECT_ROOT)/$(MERGER_BUILD)/8_final.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(MERGER_FLOW)/image.tcl

# Build the clk_core trunk and the local trees, hang the banks on early
# branches, repair setup and hold
$(MERGER_CTS): | $(MERGER_PLACE)
	$(call run_stage,$(MERGER_FLOW)/cts.tcl,$(MERGER_BUILD)/5_place.odb,$(MERGER_BUILD)/6_cts.odb,MERGER_EARLY)
	$(call restamp,$@)

# Route globally and repair on the routed estimates; judge this before detailed routing
$(MERGER_GLOBAL_ROUTE): | $(MERGER_CTS)
	$(call run_stage,$(MERGER_FLOW)/global_route.tcl,$(MERGER_BUILD)/6_cts.odb,$(MERGER_BUILD)/7_1_global_route.odb,MERGER_EARLY)
	$(call restamp,$@)

# Fill the rows, route in detail, check antennas and extract
$(MERGER_ROUTE): | $(MERGER_GLOBAL_ROUTE)
	$(call run_stage,$(MERGER_FLOW)/route.tcl,$(MERGER_BUILD)/7_1_global_route.odb,$(MERGER_BUILD)/7_route.odb,MERGER_EARLY)
	$(call restamp,$@)

# Repair what the extracted routed layout still misses, the functional
# mode first, then the shift mode in a session with its own constraints,
# which routes the changes of both in detail
MERGER_SHIFT_ENV := $(MERGER_ENV) FUNC_SDC=$(MERGER_SHIFT_SDC)
MERGER_SHIFT_OPENROAD := $(MERGER_OPENROAD)
MERGER_SHIFT_BUILD := $(MERGER_BUILD)
$(MERGER_ECO): | $(MERGER_ROUTE) $(MERGER_CLOSING_VIEWS)
ifeq ($(MERGER_VIEWS_FROM),placed)
	diff <(sed '/^ *OBS/,$$d' $(MERGER_VIEWS)/chirp_lane.lef) <(sed '/^ *OBS/,$$d' $(MERGER_LANE_HANDOFF)/chirp_lane.lef)
	cp $(MERGER_LANE_ROUTED) $(MERGER_VIEWS)/
endif
	$(call run_stage,$(MERGER_FLOW)/eco.tcl,$(MERGER_BUILD)/7_route.odb,$(MERGER_BUILD)/7_eco_func.odb,MERGER)
	$(call run_stage,$(MERGER_FLOW)/eco_shift.tcl,$(MERGER_BUILD)/7_eco_func.odb,$(MERGER_BUILD)/7_eco.odb,MERGER_SHIFT)
	$(call restamp,$@)

# Buffer the nets that pass the slew limit as extracted, and route them again
$(MERGER_SLEW): | $(MERGER_ECO)
	$(call run_stage,$(MERGER_FLOW)/eco_slew.tcl,$(MERGER_BUILD)/7_eco.odb,$(MERGER_BUILD)/7_4_slew.odb,MERGER)
	$(call restamp,$@)

# Mend the last misses by threshold-voltage swaps, which move no cell and
# change no wire
$(MERGER_SWAP): | $(MERGER_SLEW)
	$(call run_stage,$(MERGER_FLOW)/eco_swap.tcl,$(MERGER_BUILD)/7_4_slew.odb,$(MERGER_BUILD)/7_5_swap.odb,MERGER)
	$(call restamp,$@)

# Write the final database, DEF, netlist and parasitics. ASAP7 has one
# extraction rule set, so the corners' SPEF files are the same extraction.
$(MERGER_FINAL): | $(MERGER_SWAP)
	$(call run_stage,$(MERGER_FLOW)/final.tcl,$(MERGER_BUILD)/7_5_swap.odb,$(MERGER_BUILD)/8_final.odb,MERGER)
	env $(MERGER_ENV) STAGE_INPUT=$(MERGER_BUILD)/8_final.def STAGE_OUTPUT=$(MERGER_BUILD)/8_final.odb \
	  $(MERGER_OPENROAD) $(MERGER_FLOW)/final_abstract.tcl 2>&1 | tee $(MERGER_BUILD)/logs/8_final_abstract.log
	for corner in slow typical fast; do cp $(MERGER_BUILD)/8_final.spef $(MERGER_BUILD)/8_final_$$corner.spef; done
	$(call restamp,$@)

# Stream the GDS through KLayout with the platform's layer map, the
# partition's GDS merged in. The run-time .lyt names its LEFs from the
# DEF's folder, or the GDS loses its vias. The kit ships no layout for
# fakeram_256x64, which stays an empty cell.
MERGER_GDS_DIR := $(MERGER_BUILD)/gds
MERGER_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(subst VT,,$(MERGER_VT)),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FAKERAM_LEF) $(MERGER_VIEWS)/chirp_lane.lef
MERGER_CELL_GDS := $(foreach vt,$(subst VT,,$(MERGER_VT)),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MERGER_GDS_FAILURES := ERROR|WARN.*(not found|[Cc]an't)

# Stream the final DEF: GDS files to merge, output, log
define merger_stream
	env GDS_ALLOW_EMPTY=fakeram_256x64 klayout -zz -rd design_name=chirp_merger \
	  -rd in_def=$(MERGER_BUILD)/8_final.def -rd in_files="$(1)" -rd seal_file= \
	  -rd out_file=$(2) -rd tech_file=$(MERGER_GDS_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(3) 2>&1
endef

$(MERGER_GDS): | $(MERGER_FINAL) $(LANE_GDS)
	mkdir -p $(MERGER_GDS_DIR)
	test -f $(MERGER_LANE_GDS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(MERGER_GDS_DIR)/klayout.lyt --lef-files $(MERGER_LEFS) --reference-dir $(MERGER_BUILD)
	$(call merger_stream,$(MERGER_CELL_GDS) $(MERGER_LANE_GDS),$(MERGER_BUILD)/8_final.gds,$(MERGER_BUILD)/logs/8_gds.log)
	cat $(MERGER_BUILD)/logs/8_gds.log
	! grep -E "$(MERGER_GDS_FAILURES)" $(MERGER_BUILD)/logs/8_gds.log
	$(call restamp,$@)

# Show that the stream's check fails when the partition's layout is left
# out, on the partition's cell
.PHONY: merger-gds-cases
MERGER_GDS_CASES := $(MERGER_GDS_DIR)/cases
merger-gds-cases: | $(MERGER_GDS)
	mkdir -p $(MERGER_GDS_CASES)
	-$(call merger_stream,$(MERGER_CELL_GDS),$(MERGER_GDS_CASES)/no_partition.gds,$(MERGER_GDS_CASES)/no_partition.log)
	if ! grep -E "$(MERGER_GDS_FAILURES)" $(MERGER_GDS_CASES)/no_partition.log; then \
	  echo "A GDS without the partition's layout passed"; exit 1; fi
	grep -q "LEF Cell 'chirp_lane' has no matching GDS" $(MERGER_GDS_CASES)/no_partition.log
	@echo "The stream check failed without the partition's layout, on the partition's cell"

# Write the hand-off set for chip integration: the GDS, the abstract, a
# Liberty view of each corner, the netlist, the parasitics, both modes'
# constraints and the bumps' feed points. Each view is written in a session of its own corner from the
# functional constraints without set_driving_cell, as the partition's are.
MERGER_HANDOFF_DIR := $(MERGER_BUILD)/handoff
merger-handoff: $(MERGER_HANDOFF)
$(MERGER_HANDOFF): | $(MERGER_GDS)
	mkdir -p $(MERGER_HANDOFF_DIR)
	grep -v '^ *set_driving_cell' $(MERGER_FUNC_SDC) > $(MERGER_HANDOFF_DIR)/chirp_merger_views.sdc
	for corner in slow typical fast; do \
	  env $(MERGER_ENV) VIEW_CORNER=$$corner VIEW_ODB=$(MERGER_BUILD)/8_final.odb \
	    VIEW_SPEF=$(MERGER_BUILD)/8_final_$$corner.spef VIEW_SDC=$(MERGER_HANDOFF_DIR)/chirp_merger_views.sdc \
	    VIEW_DIR=$(MERGER_HANDOFF_DIR) VIEW_LANE_DIR=$(MERGER_VIEWS) \
	    $(MERGER_OPENROAD) $(MERGER_FLOW)/handoff_views.tcl 2>&1 | tee $(MERGER_BUILD)/logs/handoff_$$corner.log; \
	  cp $(MERGER_BUILD)/8_final_$$corner.spef $(MERGER_HANDOFF_DIR)/chirp_merger_$$corner.spef; \
	done
	cp $(MERGER_BUILD)/8_final.gds $(MERGER_HANDOFF_DIR)/chirp_merger.gds
	cp $(MERGER_BUILD)/8_final.v $(MERGER_HANDOFF_DIR)/chirp_merger.v
	cp $(MERGER_FUNC_SDC) $(MERGER_SHIFT_SDC) $(MERGER_HANDOFF_DIR)
	cp $(MERGER_BUILD)/bumps.toml $(MERGER_HANDOFF_DIR)/chirp_merger_bumps.toml
	$(call restamp,$@)
