# ============================================================================
# handoff.mk : integration hand-off views and their checks
# ============================================================================

HANDOFF_OUT     ?= build/handoff
SIGNOFF_OUT     ?= build/signoff
CHANNEL_SIGNOFF ?= $(SIGNOFF_OUT)/$(CHANNEL)
TOP_SIGNOFF     ?= $(SIGNOFF_OUT)/$(TOP)
LONG_STOPS_LOG  ?= build/handoff/long_stops.log
HANDOFF_CHECKS  ?= build/checks
HANDOFF_RUNS    ?= build/scan_checks

# corner_slow, corner_typ and corner_fast: the Makefile's
HANDOFF_MODES   = func shift
SPEF_CORNERS    = slow fast

# ----------------------------------------------------------------------------
# Top-level views
# ----------------------------------------------------------------------------
# They are written beside the layout, under $(TB), so that the top's macro
# views (flow.mk) serve them. The Liberty of each corner is timed on the
# sign-off parasitics of that corner, which are also the hand-off SPEFs.
TOP_VIEW_DIR    = $(TB)/views
TOP_LEF_VIEW    = $(TOP_VIEW_DIR)/$(TOP).lef
TOP_LIB_VIEWS   = $(foreach c,slow typ fast,$(TOP_VIEW_DIR)/$(TOP)_$(c).lib)

$(TOP_LEF_VIEW): $(TB)/stamps/handoff_view_lef
	@mkdir -p $(TOP_VIEW_DIR)
	$(call layout_env,$(TOP),$(TB)) VIEW=lef LEF_OUT=$@ $(PNR_RUN) $(SCRIPTS)/handoff_views.tcl \
	    2>&1 | tee $(TB)/logs/handoff_lef.log > /dev/null || { tail -20 $(TB)/logs/handoff_lef.log; exit 1; }
	@test -s $@

$(TOP_VIEW_DIR)/$(TOP)_%.lib: $(TB)/stamps/handoff_view_%
	@mkdir -p $(TOP_VIEW_DIR)
	$(call layout_env,$(TOP),$(TB)) VIEW=$* VIEW_SPEF=$(TOP_SIGNOFF)/parasitics/$(corner_$*).spef LIB_OUT=$@ \
	    $(PNR_RUN) $(SCRIPTS)/handoff_views.tcl 2>&1 | tee $(TB)/logs/handoff_$*.log > /dev/null || \
	    { tail -20 $(TB)/logs/handoff_$*.log; exit 1; }
	@test -s $@

$(TB)/stamps/handoff_view_%: $(TB)/final.odb $(SCRIPTS)/handoff_views.tcl $(call LAYOUT_COMMON,$(TOP)) FORCE
	@$(STAMP) $@ $(TB)/final.odb $(SCRIPTS)/handoff_views.tcl $(call LAYOUT_COMMON,$(TOP)) \
	    $(wildcard $(TOP_SIGNOFF)/parasitics/*.spef) $(filter %.lib,$(CHANNEL_VIEWS)) -s '$(PNR_RUN) $(KIT_VIEWS)'

# ----------------------------------------------------------------------------
# Plain SDC of each level, mode and corner
# ----------------------------------------------------------------------------
# $(call mode_sdc_rules,DESIGN,BUILD,SIGNOFF): BUILD/views/DESIGN.MODE.CORNER.sdc
define mode_sdc_rules
$(2)/views/$(1).%.sdc: $(2)/stamps/handoff_sdc_%
	@mkdir -p $(2)/views
	$$(call layout_env,$(1),$(2)) MODE=$$(word 1,$$(subst ., ,$$*)) CORNER=$$(word 2,$$(subst ., ,$$*)) \
	    SPEF=$(3)/parasitics/$$(corner_$$(word 2,$$(subst ., ,$$*))).spef SDC_OUT=$$@ \
	    $$(PNR_RUN) $$(SCRIPTS)/write_mode_sdc.tcl 2>&1 | tee $(2)/logs/handoff_sdc_$$*.log > /dev/null || \
	    { tail -20 $(2)/logs/handoff_sdc_$$*.log; exit 1; }
	@test -s $$@

$(2)/stamps/handoff_sdc_%: $(2)/final.odb $$(SCRIPTS)/write_mode_sdc.tcl $$(call LAYOUT_COMMON,$(1)) FORCE
	@$$(STAMP) $$@ $(2)/final.odb $$(SCRIPTS)/write_mode_sdc.tcl $$(call LAYOUT_COMMON,$(1)) \
	    $$(wildcard $(3)/parasitics/*.spef) $$(filter %.lib,$$(CHANNEL_VIEWS)) -s '$$(PNR_RUN) $$(KIT_VIEWS)'
endef

$(eval $(call mode_sdc_rules,$(CHANNEL),$(CB),$(CHANNEL_SIGNOFF)))
$(eval $(call mode_sdc_rules,$(TOP),$(TB),$(TOP_SIGNOFF)))

mode_sdcs = $(foreach m,$(HANDOFF_MODES),$(foreach c,$(SPEF_CORNERS),$(2)/views/$(1).$(m).$(c).sdc))

.PRECIOUS: $(TB)/stamps/handoff_view_% $(CB)/stamps/handoff_sdc_% $(TB)/stamps/handoff_sdc_%

# ----------------------------------------------------------------------------
# Hand-off folder
# ----------------------------------------------------------------------------
# The SPEFs are the sign-off's, with the header's date left empty so that
# one layout always gives the same file. The kit's extraction rules hold one
# nominal model, and sign-off scales it to the maximum and minimum RC.
HANDOFF_VIEWS = $(CHANNEL_VIEWS) $(TOP_LEF_VIEW) $(TOP_LIB_VIEWS) \
                $(call mode_sdcs,$(CHANNEL),$(CB)) $(call mode_sdcs,$(TOP),$(TB))

.PHONY: handoff-frozen handoff-views check-handoff-sdc check-handoff-sdc-selftest \
        check-top-liberty check-top-liberty-selftest

handoff-views: $(HANDOFF_VIEWS)

# The frozen top's own hand-off; make handoff hands over the ECO'd top
# (flow/pendant_demod/drop_flags.mk).
handoff-frozen: channel top handoff-views long-stops
	HANDOFF=$(HANDOFF_OUT) CHANNEL=$(CHANNEL) TOP=$(TOP) CHANNEL_BUILD=$(CB) TOP_BUILD=$(TB) \
	    CHANNEL_SIGNOFF=$(CHANNEL_SIGNOFF) TOP_SIGNOFF=$(TOP_SIGNOFF) LONG_STOPS_LOG=$(LONG_STOPS_LOG) \
	    scripts/collect_handoff.sh
	@mkdir -p $(HANDOFF_CHECKS)
	TECH_LEF=$(TECH_LEF) LEF=$(HANDOFF_OUT)/$(TOP)/$(TOP).lef DEF=$(TB)/final.def SUPPLY_LAYER=TopMetal2 \
	    $(OPENROAD_RUN) scripts/list_abstract.tcl 2>&1 | tee $(HANDOFF_CHECKS)/handoff_abstract.log | grep -v '^\[INFO'

# ----------------------------------------------------------------------------
# Checks of the hand-off
# ----------------------------------------------------------------------------
# HANDOFF_TOP_SIGNOFF: the sign-off run of the top that is handed over
HANDOFF_TOP_SIGNOFF ?= $(TOP_SIGNOFF)
handoff_check_env = HANDOFF_DIR=$(HANDOFF_OUT) CHANNEL_SIGNOFF_DIR=$(CHANNEL_SIGNOFF) TOP_SIGNOFF_DIR=$(HANDOFF_TOP_SIGNOFF)

check-handoff-sdc:
	$(handoff_check_env) HANDOFF_SDC_DIR=$(HANDOFF_RUNS)/handoff_sdc $(OPENROAD_RUN) scripts/check_handoff_sdc.tcl

check-top-liberty:
	$(handoff_check_env) TOP_LIBERTY_DIR=$(HANDOFF_RUNS)/top_liberty $(OPENROAD_RUN) scripts/check_top_liberty.tcl

# Failing inputs, each a copy of the hand-off with one file replaced. SDC:
# the top's functional constraints at slow with st_ready renamed, judged in
# that session alone; it must fail on the unfound port. Liberty: the top's
# slow view with the setup of $(LIBERTY_BAD_PIN) 0.5 ns longer, judged at
# slow alone; it must fail that arc.
HANDOFF_BAD      = $(HANDOFF_CHECKS)/handoff_bad
LIBERTY_BAD_PIN ?= ahb_hwrite

check-handoff-sdc-selftest:
	@rm -rf $(HANDOFF_BAD)/sdc && mkdir -p $(HANDOFF_BAD)/sdc
	cp -as $(abspath $(HANDOFF_OUT))/. $(HANDOFF_BAD)/sdc/
	rm $(HANDOFF_BAD)/sdc/$(TOP)/$(TOP).func.$(corner_slow).sdc
	python3 tests/faults/rename_sdc_port.py $(HANDOFF_OUT)/$(TOP)/$(TOP).func.$(corner_slow).sdc st_ready st_ready_n \
	    $(HANDOFF_BAD)/sdc/$(TOP)/$(TOP).func.$(corner_slow).sdc
	@if HANDOFF_SDC_SESSIONS="$(TOP) func slow" HANDOFF_SDC_DIR=$(HANDOFF_RUNS)/handoff_sdc_bad \
	    HANDOFF_DIR=$(HANDOFF_BAD)/sdc CHANNEL_SIGNOFF_DIR=$(CHANNEL_SIGNOFF) TOP_SIGNOFF_DIR=$(HANDOFF_TOP_SIGNOFF) \
	    $(OPENROAD_RUN) scripts/check_handoff_sdc.tcl > $(HANDOFF_CHECKS)/handoff_sdc_selftest.log 2>&1; then \
	    echo "check_handoff_sdc passed an SDC that names a missing port"; exit 1; \
	elif grep -Eq '^FAIL $(TOP) func slow: .*st_ready_n.*not found' $(HANDOFF_CHECKS)/handoff_sdc_selftest.log; then \
	    grep -E '^FAIL $(TOP) func slow: .*st_ready_n' $(HANDOFF_CHECKS)/handoff_sdc_selftest.log | head -2; \
	    echo "check_handoff_sdc fails on an SDC that names a missing port, as it must"; \
	else tail -12 $(HANDOFF_CHECKS)/handoff_sdc_selftest.log; echo "check_handoff_sdc failed for another reason"; exit 1; fi

check-top-liberty-selftest:
	@rm -rf $(HANDOFF_BAD)/liberty && mkdir -p $(HANDOFF_BAD)/liberty
	cp -as $(abspath $(HANDOFF_OUT))/. $(HANDOFF_BAD)/liberty/
	rm $(HANDOFF_BAD)/liberty/$(TOP)/$(TOP).$(corner_slow).lib
	python3 tests/faults/shift_liberty_arc.py $(HANDOFF_OUT)/$(TOP)/$(TOP).$(corner_slow).lib $(LIBERTY_BAD_PIN) \
	    setup_rising 0.5 $(HANDOFF_BAD)/liberty/$(TOP)/$(TOP).$(corner_slow).lib
	@if TOP_LIBERTY_CORNERS=slow TOP_LIBERTY_VERBOSE=1 TOP_LIBERTY_DIR=$(HANDOFF_RUNS)/top_liberty_bad HANDOFF_DIR=$(HANDOFF_BAD)/liberty \
	    $(OPENROAD_RUN) scripts/check_top_liberty.tcl > $(HANDOFF_CHECKS)/top_liberty_selftest.log 2>&1; then \
	    echo "check_top_liberty passed a setup arc 0.5 ns too long"; exit 1; \
	elif grep -Eq '^slow +$(LIBERTY_BAD_PIN) +[a-z_0-9]+ +setup .*FAIL$$' $(HANDOFF_CHECKS)/top_liberty_selftest.log; then \
	    grep -E '^slow +$(LIBERTY_BAD_PIN) ' $(HANDOFF_CHECKS)/top_liberty_selftest.log; \
	    echo "check_top_liberty fails on a setup arc 0.5 ns too long, as it must"; \
	else tail -12 $(HANDOFF_CHECKS)/top_liberty_selftest.log; echo "check_top_liberty failed for another reason"; exit 1; fi
