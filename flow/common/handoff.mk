# Hand-off set of both levels

# Included from the top Makefile after both levels' rules, whose stamps,
# folders, key, run settings and restamp it uses. Each level's set takes
# the files that its stages wrote (the partition's views and GDS, the top's
# hand-off folder) and adds the constraints of each mode at each corner,
# written to stand alone by flow/common/handoff_sdc.tcl. The mean clock
# arrival differs by about 200 ps between the slow and the fast corner, so
# each corner has constraints of its own.

HANDOFF_BUILD := build/handoff
HANDOFF_STAMPS := $(HANDOFF_BUILD)/stamps
HANDOFF_LANE_DIR := $(HANDOFF_BUILD)/chirp_lane
HANDOFF_MERGER_DIR := $(HANDOFF_BUILD)/chirp_merger
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# Write a level's stand-alone constraints of each mode at each corner, one
# session each: level, settings, final database, SPEF ({corner} for the
# corner), output folder
define handoff_sdc
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    env $($(2)) HANDOFF_CORNER=$$corner HANDOFF_ODB=$(3) HANDOFF_SPEF=$(subst {corner},$$corner,$(4)) \
	      HANDOFF_CONSTRAINTS=constraints/$(1)_$$mode.sdc HANDOFF_SDC=$(5)/$(1)_$${mode}_$$corner.sdc \
	      $(OPENROAD) flow/common/handoff_sdc.tcl 2>&1 | tee $(HANDOFF_BUILD)/logs/$(1)_$${mode}_$$corner.log; \
	  done; \
	done
endef

# Key each level's set by the script, the constraints and the stages it takes
handoff_lane_key := $(call key,flow/common/handoff_sdc.tcl $(LANE_FUNC_SDC) $(LANE_SHIFT_SDC),$(lane_views_key) $(lane_gds_key))
handoff_merger_key := $(call key,flow/common/handoff_sdc.tcl $(MERGER_FUNC_SDC) $(MERGER_SHIFT_SDC),$(merger_handoff_key))
HANDOFF_LANE := $(HANDOFF_STAMPS)/chirp_lane.$(handoff_lane_key)
HANDOFF_MERGER := $(HANDOFF_STAMPS)/chirp_merger.$(handoff_merger_key)

.PHONY: handoff handoff-check handoff-check-cases
handoff: $(HANDOFF_LANE) $(HANDOFF_MERGER)

# Take the partition's GDS and views, and write its constraints
HANDOFF_LANE_SETTINGS := $(LANE_ENV)
$(HANDOFF_LANE): | $(LANE_VIEWS) $(LANE_GDS)
	rm -rf $(HANDOFF_LANE_DIR)
	mkdir -p $(HANDOFF_LANE_DIR) $(HANDOFF_STAMPS) $(HANDOFF_BUILD)/logs
	cp $(LANE_BUILD)/8_final.gds $(HANDOFF_LANE_DIR)/chirp_lane.gds
	cp $(addprefix $(LANE_VIEW_DIR)/chirp_lane,.lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef)) \
	  $(HANDOFF_LANE_DIR)/
	$(call handoff_sdc,chirp_lane,HANDOFF_LANE_SETTINGS,$(LANE_BUILD)/8_final.odb,$(LANE_BUILD)/8_final.spef,$(HANDOFF_LANE_DIR))
	$(call restamp,$@)

# Take the top's hand-off folder but its constraints, and write them with
# the partition's views that the top's flow used
HANDOFF_MERGER_SETTINGS := $(MERGER_ENV) \
  BLOCK_LIBS="$(foreach corner,$(HANDOFF_CORNERS),$(corner) $(MERGER_VIEWS)/chirp_lane_$(corner).lib)"
$(HANDOFF_MERGER): | $(MERGER_HANDOFF)
	rm -rf $(HANDOFF_MERGER_DIR)
	mkdir -p $(HANDOFF_MERGER_DIR) $(HANDOFF_STAMPS) $(HANDOFF_BUILD)/logs
	cp $(addprefix $(MERGER_HANDOFF_DIR)/chirp_merger,.gds .lef .v _bumps.toml \
	  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef)) $(HANDOFF_MERGER_DIR)/
	$(call handoff_sdc,chirp_merger,HANDOFF_MERGER_SETTINGS,$(MERGER_BUILD)/8_final.odb,$(MERGER_BUILD)/8_final_{corner}.spef,$(HANDOFF_MERGER_DIR))
	$(call restamp,$@)

# Time each level's set at each corner in both modes against its final
# layout: the top with the partition as its hand-off Liberty and LEF, and
# the partition on its own. About 15 minutes.
HANDOFF_CHECK_MERGER := python3 scripts/check_handoff.py chirp_merger --handoff $(HANDOFF_MERGER_DIR) \
  --block chirp_lane=$(HANDOFF_LANE_DIR) --odb $(MERGER_BUILD)/8_final.odb \
  --spef '$(MERGER_BUILD)/8_final_{corner}.spef' --final-lib '$(MERGER_VIEWS)/chirp_lane_{corner}.lib' \
  --threads $(THREADS)
HANDOFF_CHECK_LANE := python3 scripts/check_handoff.py chirp_lane --handoff $(HANDOFF_LANE_DIR) \
  --odb $(LANE_BUILD)/8_final.odb --spef $(LANE_BUILD)/8_final.spef --threads $(THREADS)
handoff-check: | $(HANDOFF_LANE) $(HANDOFF_MERGER)
	status=0; \
	$(HANDOFF_CHECK_MERGER) --mode func=$(MERGER_FUNC_SDC) --mode shift=$(MERGER_SHIFT_SDC) \
	  --logs $(HANDOFF_BUILD)/check || status=1; \
	$(HANDOFF_CHECK_LANE) --mode func=$(LANE_FUNC_SDC) --mode shift=$(LANE_SHIFT_SDC) \
	  --logs $(HANDOFF_BUILD)/check || status=1; \
	exit $$status

# Show that the check fails on a top SDC without the link input delays, on
# the link clocks' groups and the link ports only, and on the fast corner's
# SDC timed at the slow corner, on the WNS and on the ports whose delays
# count from a mean arrival and their clocks' pins
HANDOFF_CASES := $(HANDOFF_BUILD)/cases
handoff-check-cases: | $(HANDOFF_LANE) $(HANDOFF_MERGER)
	mkdir -p $(HANDOFF_CASES)
	python3 tests/cases/handoff/drop_link_inputs.py $(HANDOFF_MERGER_DIR)/chirp_merger_func_slow.sdc \
	  $(HANDOFF_CASES)/no_link_inputs.sdc
	if $(HANDOFF_CHECK_MERGER) --mode func=$(MERGER_FUNC_SDC) --corners slow --sdc func=$(HANDOFF_CASES)/no_link_inputs.sdc \
	  --logs $(HANDOFF_CASES)/no_link_inputs > $(HANDOFF_CASES)/no_link_inputs.log; then \
	  echo "A hand-off SDC without the link input delays passed"; exit 1; fi
	grep "^FAIL" $(HANDOFF_CASES)/no_link_inputs.log
	test "$$(grep -c '^FAIL chirp_merger func slow \(setup\|hold\) rx_clk[0-3]: no paths in the hand-off' \
	  $(HANDOFF_CASES)/no_link_inputs.log)" = 8
	test "$$(grep -c '^FAIL chirp_merger func slow \(setup\|hold\) port rx_\(data[0-3]\[\*\]\|valid[0-3]\): .*hand-off unconstrained' \
	  $(HANDOFF_CASES)/no_link_inputs.log)" = 16
	test "$$(grep -c '^FAIL' $(HANDOFF_CASES)/no_link_inputs.log)" = 25
	grep -q '^PASS chirp_merger func slow setup WNS' $(HANDOFF_CASES)/no_link_inputs.log
	if $(HANDOFF_CHECK_MERGER) --mode func=$(MERGER_FUNC_SDC) --corners slow \
	  --sdc func=$(HANDOFF_MERGER_DIR)/chirp_merger_func_fast.sdc --logs $(HANDOFF_CASES)/fast_at_slow \
	  > $(HANDOFF_CASES)/fast_at_slow.log; then echo "The fast corner's SDC passed at the slow corner"; exit 1; fi
	grep "^FAIL" $(HANDOFF_CASES)/fast_at_slow.log
	grep -q '^FAIL chirp_merger func slow setup WNS' $(HANDOFF_CASES)/fast_at_slow.log
	grep -q '^FAIL chirp_merger func slow setup port m_axis_tdata\[\*\]' $(HANDOFF_CASES)/fast_at_slow.log
	! grep '^FAIL chirp_merger func slow [a-z]* port' $(HANDOFF_CASES)/fast_at_slow.log \
	  | grep -v ' port \(m_axis_\|scan_\|reg_\|clk_core:\|cfg_clk:\)'
	@echo "The hand-off check failed on both bad SDCs, on the items meant"
