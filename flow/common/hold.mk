# Hold closure measurements

# Included from the top Makefile, after both levels' settings, whose build
# folders, constraints and views it reads. None of these targets builds a
# layout stage: each reads the stage databases as they stand.
#
#   make hold-corners   the hold buffers that each corner alone would need
#   make hold-table     hold buffers and hold slack by level and corner,
#                       written to runs/hold_by_corner.rst
#   make hold-risks     the hold risks' paths on the final layouts, written
#                       to runs/hold_risks.rst
#   make hold-cases     each of these failing on its bad input
#
# By default they read the layouts in build/ with the checkout's flow and
# constraints. HOLD_LANE_DIR and HOLD_TOP_DIR point them at other build
# folders, and HOLD_LANE_COMMIT and HOLD_TOP_COMMIT take the flow and the
# constraints from the commit that built each layout, for example:
#   make hold-table HOLD_LANE_DIR=/path/chirp_lane HOLD_LANE_COMMIT=35432ba \
#     HOLD_TOP_DIR=/path/chirp_merger HOLD_TOP_COMMIT=d4accc6 HOLD_LAYOUTS="..."

HOLD_BUILD := build/hold
HOLD_THREADS := 4
HOLD_JOBS := 4
HOLD_LANE_DIR ?= $(LANE_BUILD)
HOLD_TOP_DIR ?= $(MERGER_BUILD)
HOLD_LANE_COMMIT ?=
HOLD_TOP_COMMIT ?=
HOLD_LAYOUTS ?= the final layouts in build/ with the checkout's flow and constraints

# Take a level's flow and constraints from the checkout, or from a commit
hold_root = $(if $(1),$(HOLD_BUILD)/flow_$(1),.)
HOLD_LANE_ROOT := $(call hold_root,$(HOLD_LANE_COMMIT))
HOLD_TOP_ROOT := $(call hold_root,$(HOLD_TOP_COMMIT))

# Copy a commit's tree under the build folder: commit
define hold_copy_flow
	$(if $(1),rm -rf $(HOLD_BUILD)/flow_$(1) && mkdir -p $(HOLD_BUILD)/flow_$(1))
	$(if $(1),git archive $(1) | tar -x -C $(HOLD_BUILD)/flow_$(1))
endef

# The partition's views that the top was built on
HOLD_VIEWS := $(HOLD_TOP_DIR)/lane
HOLD_VIEW_LIBS := SS=$(HOLD_VIEWS)/chirp_lane_slow.lib TT=$(HOLD_VIEWS)/chirp_lane_typical.lib \
  FF=$(HOLD_VIEWS)/chirp_lane_fast.lib

# Each level's constraints of both modes
HOLD_LANE_SDC := $(HOLD_LANE_ROOT)/constraints/chirp_lane_func.sdc
HOLD_LANE_SHIFT_SDC := $(HOLD_LANE_ROOT)/constraints/chirp_lane_shift.sdc
HOLD_TOP_SDC := $(HOLD_TOP_ROOT)/constraints/chirp_merger_func.sdc
HOLD_TOP_SHIFT_SDC := $(HOLD_TOP_ROOT)/constraints/chirp_merger_shift.sdc

# Repair hold at each corner alone on each level's tree stage, both levels
# run before either fails. The tree stage runs again from the placed
# database up to its hold repair, on HOLD_THREADS threads, with the level's
# stage settings in its environment and the script's own in their place
# where they differ.
.PHONY: hold-corners hold-table hold-risks hold-cases
hold-corners:
	mkdir -p $(HOLD_BUILD)
	rm -f $(HOLD_BUILD)/corners_*.json
	$(call hold_copy_flow,$(HOLD_LANE_COMMIT))
	$(call hold_copy_flow,$(HOLD_TOP_COMMIT))
	status=0; \
	env $(LANE_ENV) python3 scripts/hold_corners.py chirp_lane --place-db $(HOLD_LANE_DIR)/5_place.odb \
	  --flow-root $(HOLD_LANE_ROOT) --level-flow $(LANE_FLOW) --sdc $(HOLD_LANE_SDC) \
	  --vts "$(ASAP7_USE_VT)" --dont-use "$(DONT_USE_CELLS)" --limit 8 \
	  $(addprefix --flow-db ,$(wildcard $(HOLD_LANE_DIR)/6_1_cts.odb)) \
	  --threads $(HOLD_THREADS) --jobs $(HOLD_JOBS) --work $(HOLD_BUILD)/corners/chirp_lane \
	  --json $(HOLD_BUILD)/corners_chirp_lane.json || status=1; \
	env $(MERGER_ENV) python3 scripts/hold_corners.py chirp_merger --place-db $(HOLD_TOP_DIR)/5_place.odb \
	  --flow-root $(HOLD_TOP_ROOT) --level-flow $(MERGER_FLOW) --sdc $(HOLD_TOP_SDC) \
	  --shift-sdc $(HOLD_TOP_SHIFT_SDC) --vts "$(MERGER_VT)" --dont-use "$(DONT_USE_CELLS)" --limit 10 \
	  $(addprefix --block-lib ,$(HOLD_VIEW_LIBS)) \
	  $(addprefix --flow-db ,$(wildcard $(HOLD_TOP_DIR)/6_cts.odb)) \
	  --threads $(HOLD_THREADS) --jobs $(HOLD_JOBS) --work $(HOLD_BUILD)/corners/chirp_merger \
	  --json $(HOLD_BUILD)/corners_chirp_merger.json || status=1; \
	exit $$status

# Count the final layouts' hold buffers and hold slack at each corner, and
# write the table with each corner's own repair beside them
hold-table: hold-corners
	rm -f $(HOLD_BUILD)/buffers_*.json
	status=0; \
	python3 scripts/hold_buffers.py chirp_lane $(HOLD_LANE_DIR)/8_final.odb --limit 8 --vts "$(ASAP7_USE_VT)" \
	  --sdc $(HOLD_LANE_SDC) --sdc $(HOLD_LANE_SHIFT_SDC) --spef $(HOLD_LANE_DIR)/8_final.spef \
	  --jobs $(HOLD_JOBS) --logs $(HOLD_BUILD)/buffers --json $(HOLD_BUILD)/buffers_chirp_lane.json || status=1; \
	python3 scripts/hold_buffers.py chirp_merger $(HOLD_TOP_DIR)/8_final.odb --limit 10 --vts "$(MERGER_VT)" \
	  --sdc $(HOLD_TOP_SDC) --sdc $(HOLD_TOP_SHIFT_SDC) $(addprefix --lib ,$(HOLD_VIEW_LIBS)) \
	  --spef $(HOLD_TOP_DIR)/8_final.spef \
	  --jobs $(HOLD_JOBS) --logs $(HOLD_BUILD)/buffers --json $(HOLD_BUILD)/buffers_chirp_merger.json || status=1; \
	exit $$status
	python3 scripts/hold_tables.py corners --layouts "$(HOLD_LAYOUTS)" --out runs/hold_by_corner.rst \
	  --buffers $(HOLD_BUILD)/buffers_chirp_lane.json --corners $(HOLD_BUILD)/corners_chirp_lane.json \
	  --buffers $(HOLD_BUILD)/buffers_chirp_merger.json --corners $(HOLD_BUILD)/corners_chirp_merger.json

# Measure the hold risks' paths on both final layouts, both run before
# either fails, and write their table
hold-risks:
	mkdir -p $(HOLD_BUILD)
	rm -f $(HOLD_BUILD)/risks_*.json
	$(call hold_copy_flow,$(HOLD_LANE_COMMIT))
	$(call hold_copy_flow,$(HOLD_TOP_COMMIT))
	status=0; \
	python3 scripts/hold_risks.py chirp_lane $(HOLD_LANE_DIR)/8_final.odb --vts "$(ASAP7_USE_VT)" \
	  --sdc func=$(HOLD_LANE_SDC) --sdc shift=$(HOLD_LANE_SHIFT_SDC) --spef $(HOLD_LANE_DIR)/8_final.spef \
	  --jobs $(HOLD_JOBS) --logs $(HOLD_BUILD)/risks --json $(HOLD_BUILD)/risks_chirp_lane.json || status=1; \
	python3 scripts/hold_risks.py chirp_merger $(HOLD_TOP_DIR)/8_final.odb --vts "$(MERGER_VT)" \
	  --sdc func=$(HOLD_TOP_SDC) --sdc shift=$(HOLD_TOP_SHIFT_SDC) $(addprefix --lib ,$(HOLD_VIEW_LIBS)) \
	  --spef $(HOLD_TOP_DIR)/8_final.spef \
	  --jobs $(HOLD_JOBS) --logs $(HOLD_BUILD)/risks --json $(HOLD_BUILD)/risks_chirp_merger.json || status=1; \
	python3 scripts/hold_tables.py risks --layouts "$(HOLD_LAYOUTS)" --out runs/hold_risks.rst \
	  $(HOLD_BUILD)/risks_chirp_lane.json $(HOLD_BUILD)/risks_chirp_merger.json || status=1; \
	exit $$status

# Show that each hold script fails on its bad input, on the item meant.
# The input has one register feeding the next with 60 ps of hold uncertainty.
HOLD_CASES := tests/cases/hold_closure
HOLD_CASE_RUNS := $(HOLD_BUILD)/cases
hold-cases:
	mkdir -p $(HOLD_CASE_RUNS)
	if python3 scripts/hold_corners.py short_path --tree-db $(HOLD_CASES)/short_path.def \
	  --level-flow $(LANE_FLOW) --sdc $(HOLD_CASES)/short_path.sdc --vts LVT --limit 8 \
	  --work $(HOLD_CASE_RUNS)/corners > $(HOLD_CASE_RUNS)/hold_corners.log; then \
	  echo "Hold repairs over the limit passed"; exit 1; fi
	grep "^FAIL" $(HOLD_CASE_RUNS)/hold_corners.log
	test "$$(grep -c '^FAIL hold corners short_path .*: over the limit' $(HOLD_CASE_RUNS)/hold_corners.log)" = 4
	if python3 scripts/hold_risks.py short_path $(HOLD_CASES)/short_path.def --vts LVT \
	  --sdc func=$(HOLD_CASES)/short_path.sdc --groups $(HOLD_CASES)/short_path_groups.toml \
	  --logs $(HOLD_CASE_RUNS)/risks --json $(HOLD_CASE_RUNS)/risks.json > $(HOLD_CASE_RUNS)/hold_risks.log; then \
	  echo "A hold miss on a risk's path passed"; exit 1; fi
	grep "^FAIL" $(HOLD_CASE_RUNS)/hold_risks.log
	grep -q "^FAIL hold risks short_path short_path func: hold at FF -" $(HOLD_CASE_RUNS)/hold_risks.log
	grep -q "^FAIL hold risks short_path missing_register func: the selector" $(HOLD_CASE_RUNS)/hold_risks.log
	test "$$(grep -c '^FAIL' $(HOLD_CASE_RUNS)/hold_risks.log)" = 2
	if python3 scripts/hold_tables.py risks --layouts "the bad input" --out $(HOLD_CASE_RUNS)/hold_risks.rst \
	  $(HOLD_CASE_RUNS)/risks.json > $(HOLD_CASE_RUNS)/hold_tables.log; then \
	  echo "A risk table without every risk passed"; exit 1; fi
	grep -q "^FAIL hold tables: no group measures the risk scan" $(HOLD_CASE_RUNS)/hold_tables.log
	@echo "Each hold script failed on its bad input, on the item meant"
