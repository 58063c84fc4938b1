# ============================================================================
# drop_flags.mk : the drop_flags ECO on the routed top
# ============================================================================
# The frozen top is rebuilt by flow.mk from the unchanged RTL and scripts.
# The ECO's RTL and bench changes are patches in eco/drop_flags/, applied
# here to a copy, and its layout change is a script on the top's final
# database. The partition and its views are not touched.

ECO           = drop_flags
ECO_LEVEL     = $(TOP)_$(ECO)
EB            = build/$(ECO_LEVEL)
ECO_SRC       = $(EB)/src
ECO_PATCHES   = eco/$(ECO)/rtl.patch eco/$(ECO)/bench.patch
ECO_DESIGN    = designs/$(ECO_LEVEL).json

# Patched copy
# Every RTL and bench file is copied, and the patches must apply exactly.
ECO_SOURCES   = $(wildcard rtl/*.sv) $(wildcard tb/*.sv)

$(ECO_SRC)/applied: $(EB)/stamps/src
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

$(EB)/stamps/src: $(ECO_SOURCES) $(ECO_PATCHES) FORCE
	@mkdir -p $(EB)/stamps
	@$(STAMP) $@ $(ECO_SOURCES) $(ECO_PATCHES)

# Synthesis of the patched top, the reference of the ECO's equivalence
ECO_TOP_RTL   = $(TOP_SHARED_RTL) $(shell python3 -c 'import json,sys; \
    top = json.load(open(sys.argv[1]))["files"]; part = json.load(open(sys.argv[2]))["files"]; \
    print(" ".join(f for f in top if f not in part))' $(ECO_DESIGN) designs/$(CHANNEL).json)

$(EB)/synth.v: $(EB)/stamps/synth
	@mkdir -p $(EB)/logs $(EB)/reports
	DESIGN=$(TOP) SYNTH_DIR=$(EB)/reports SYNTH_NETLIST=$@ RTL_FILES="$(ECO_TOP_RTL)" \
	    SYNTH_SDC=$(TOP_SDC) $(SYNTH_RUN) 2>&1 | tee $(EB)/logs/synth.log > /dev/null || \
	    { tail -40 $(EB)/logs/synth.log; exit 1; }
	@test -s $@

$(EB)/stamps/synth: $(ECO_SRC)/applied $(SYNTH_SCRIPT) $(wildcard constraints/$(TOP)_*.sdc) $(TB)/stamps/views FORCE
	@$(STAMP) $@ $(ECO_TOP_RTL) $(SYNTH_SCRIPT) $(wildcard constraints/$(TOP)_*.sdc) $(TB)/stamps/views \
	    -s '$(SYNTH_RUN) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(SYNTH_THREADS)'

$(EB)/%: MACRO_LEFS      = $(CHANNEL_VIEW_DIR)/$(CHANNEL).lef
$(EB)/%: SLOW_MACRO_LIBS = $(CHANNEL_VIEW_DIR)/$(CHANNEL)_slow.lib
$(EB)/%: TYP_MACRO_LIBS  = $(CHANNEL_VIEW_DIR)/$(CHANNEL)_typ.lib
$(EB)/%: FAST_MACRO_LIBS = $(CHANNEL_VIEW_DIR)/$(CHANNEL)_fast.lib

# ECO stage on the top's final database
# Its steps are sessions of their own, each saving its database
# (flow/pendant_demod/drop_flags.tcl); the last one times the result against
# the start and fails if an endpoint that moved lies under its margin.
ECO_STEPS     = start edit repair_func repair_shift fill check
ECO_SDC       = constraints/$(ECO)_func.sdc
eco_env = $(call layout_env,$(TOP),$(EB)) START_DB=$(TB)/final.odb \
          ECO_SDC_FUNC="$(ECO_SDC)" ECO_SDC_SHIFT=""

$(EB)/final.odb: $(EB)/stamps/eco
	@mkdir -p $(EB)/logs $(EB)/reports
	@for step in $(ECO_STEPS); do \
	    echo "$(ECO) $$step"; \
	    $(eco_env) DROP_FLAGS_STEP=$$step $(PNR_RUN) flow/$(TOP)/$(ECO).tcl > $(EB)/logs/$$step.log 2>&1 || \
	        { tail -30 $(EB)/logs/$$step.log; exit 1; }; \
	done
	@cat $(EB)/reports/drop_flags.summary.txt $(EB)/reports/drop_flags.check.txt
	@test -s $@

$(EB)/stamps/eco: $(TB)/final.odb $(EB)/synth.v flow/$(TOP)/$(ECO).tcl $(ECO_SDC) FORCE
	@$(STAMP) $@ $(TB)/final.def $(EB)/synth.v flow/$(TOP)/$(ECO).tcl $(ECO_SDC) $(call LAYOUT_COMMON,$(TOP)) \
	    -l flow/$(TOP)/settings.tcl '^set (kit|route|eco|finish)_' -s '$(PNR_RUN)' -s '$(eco_env)' -s '$(KIT_VIEWS)'

$(EB)/final.gds: $(EB)/final.odb $(SCRIPTS)/gds_merge.py
	$(KLAYOUT) -zz -r $(SCRIPTS)/gds_merge.py -rd def=$(EB)/final.def -rd out=$@ \
	    -rd lefs="$(TECH_LEF) $(CELL_LEF) $(CHANNEL_VIEW_DIR)/$(CHANNEL).lef" \
	    -rd gds="$(CELL_GDS) $(CHANNEL_GDS)" \
	    -rd map=$(KLAYOUT_MAP) 2>&1 | tee $(EB)/logs/gds.log > /dev/null || \
	    { tail -20 $(EB)/logs/gds.log; exit 1; }
	@test -s $@

.PHONY: drop-flags-src drop-flags-synth drop-flags
drop-flags-src:   $(ECO_SRC)/applied
drop-flags-synth: $(EB)/synth.v
drop-flags:       $(EB)/final.odb $(EB)/final.gds

# ----------------------------------------------------------------------------
# Own checks of the ECO'd top, as of the released top
# ----------------------------------------------------------------------------
ECO_SIGNOFF   = $(SIGNOFF_OUT)/$(ECO_LEVEL)
ECO_RUNS      = build/scan_checks/$(ECO)
eco_design    = DESIGN_JSON=$(ECO_DESIGN)

.PHONY: check-floorplan-eco check-scan-eco check-reset-x-eco check-flat-timing-eco long-stops-eco \
        check-antenna-eco long-stops-eco-selftest

check-floorplan-eco: $(EB)/final.odb
	$(call floorplan_check,$(EB)/final.def,flow/$(TOP)/settings.tcl,$(CB)/reports/scan_chains.txt $(TB)/reports/scan_chains.txt,$(CHANNEL_VIEW_DIR)/$(CHANNEL).lef)

# The ECO leaves every chain as it was, so the frozen top's chain report
# serves its netlist.
check-scan-eco: $(EB)/final.odb $(ECO_SRC)/applied
	ALL_ONES_BENCH=$(ECO_SRC)/tb/pendant_demod_tb.sv scripts/check_scan_shift.sh top $(EB)/final.v $(TB)/reports/scan_chains.txt $(CB)/final.v $(CB)/reports/scan_chains.txt \
	    $(ECO_RUNS)/shift_top

check-reset-x-eco: $(EB)/synth.v
	$(eco_design) BENCH_DIR=$(ECO_SRC)/tb scripts/check_reset_x.sh rtl $(ECO_RUNS)/reset_x_rtl
	$(eco_design) BENCH_DIR=$(ECO_SRC)/tb scripts/check_reset_x.sh netlist $(EB)/synth.v $(CB)/synth.v $(ECO_RUNS)/reset_x_netlist

check-flat-timing-eco:
	ECO_SDC_FUNC="$(ECO_SDC)" TOP_SIGNOFF_DIR=$(ECO_SIGNOFF) FLAT_TIMING_DIR=$(ECO_RUNS)/flat_timing \
	    $(OPENROAD_RUN) scripts/flat_timing.tcl

# The ECO'd top's run is the one handed over
long-stops-eco: $(EB)/final.odb
	$(eco_design) LONG_STOPS_OUT=$(ECO_RUNS)/long_stops LONG_STOPS_LOG=$(ECO_RUNS)/long_stops.log \
	    scripts/run_long_stops.sh $(EB)/final.v $(CB)/final.v

check-antenna-eco: $(EB)/final.gds
	OUT=$(ECO_RUNS)/antenna scripts/check_antenna.sh $(EB)/final.gds $(TOP)

# Failing input: the ECO'd top with channel 1's clock-present register held
# at 1, so that no stop is reported; the bench must fail.
long-stops-eco-selftest: $(EB)/final.odb
	@mkdir -p build/checks
	python3 tests/faults/stick_clock_present.py $(EB)/final.v 1 build/checks/long_stops_eco_present.v
	@if $(eco_design) LONG_STOPS_OUT=$(ECO_RUNS)/long_stops_bad LONG_STOPS_LOG=build/checks/long_stops_eco_bad.log \
	    scripts/run_long_stops.sh build/checks/long_stops_eco_present.v $(CB)/final.v \
	    > build/checks/long_stops_eco_selftest.log 2>&1; then \
	    echo "run_long_stops passed an ECO'd top whose clock loss is never reported"; exit 1; \
	elif grep -q 'BENCH FAIL' $(ECO_RUNS)/long_stops_bad/sim.log; then \
	    grep -m3 'BENCH FAIL' $(ECO_RUNS)/long_stops_bad/sim.log; \
	    echo "run_long_stops fails on the ECO'd top with a clock loss never reported, as it must"; \
	else tail -5 build/checks/long_stops_eco_selftest.log; echo "run_long_stops failed for another reason"; exit 1; fi

ECO_OWN_CHECKS = check-floorplan-eco check-scan-eco check-reset-x-eco check-flat-timing-eco long-stops-eco \
                 check-antenna-eco long-stops-eco-selftest

# ----------------------------------------------------------------------------
# Hand-off views of the ECO'd top
# ----------------------------------------------------------------------------
# The same scripts as for the frozen top, on the ECO's database and its
# sign-off parasitics; the plain SDC adds the ECO's own constraints. The
# Liberty views need no more: those constraints end inside the top.
ECO_VIEW_DIR  = $(EB)/views
ECO_LEF_VIEW  = $(ECO_VIEW_DIR)/$(TOP).lef
ECO_LIB_VIEWS = $(foreach c,slow typ fast,$(ECO_VIEW_DIR)/$(TOP)_$(c).lib)

$(ECO_LEF_VIEW): $(EB)/stamps/handoff_view_lef
	@mkdir -p $(ECO_VIEW_DIR)
	$(call layout_env,$(TOP),$(EB)) VIEW=lef LEF_OUT=$@ $(PNR_RUN) $(SCRIPTS)/handoff_views.tcl \
	    2>&1 | tee $(EB)/logs/handoff_lef.log > /dev/null || { tail -20 $(EB)/logs/handoff_lef.log; exit 1; }
	@test -s $@

$(ECO_VIEW_DIR)/$(TOP)_%.lib: $(EB)/stamps/handoff_view_%
	@mkdir -p $(ECO_VIEW_DIR)
	$(call layout_env,$(TOP),$(EB)) VIEW=$* VIEW_SPEF=$(ECO_SIGNOFF)/parasitics/$(corner_$*).spef LIB_OUT=$@ \
	    $(PNR_RUN) $(SCRIPTS)/handoff_views.tcl 2>&1 | tee $(EB)/logs/handoff_$*.log > /dev/null || \
	    { tail -20 $(EB)/logs/handoff_$*.log; exit 1; }
	@test -s $@

$(EB)/stamps/handoff_view_%: $(EB)/final.odb $(SCRIPTS)/handoff_views.tcl $(call LAYOUT_COMMON,$(TOP)) FORCE
	@$(STAMP) $@ $(EB)/final.def $(SCRIPTS)/handoff_views.tcl $(call LAYOUT_COMMON,$(TOP)) \
	    $(wildcard $(ECO_SIGNOFF)/parasitics/*.spef) $(filter %.lib,$(CHANNEL_VIEWS)) -s '$(PNR_RUN) $(KIT_VIEWS)'

$(EB)/views/%.sdc: export ECO_SDC_FUNC = $(ECO_SDC)
$(eval $(call mode_sdc_rules,$(TOP),$(EB),$(ECO_SIGNOFF)))

.PRECIOUS: $(EB)/stamps/handoff_view_% $(EB)/stamps/handoff_sdc_%

ECO_HANDOFF_VIEWS = $(CHANNEL_VIEWS) $(ECO_LEF_VIEW) $(ECO_LIB_VIEWS) \
                    $(call mode_sdcs,$(CHANNEL),$(CB)) $(call mode_sdcs,$(TOP),$(EB))

# ----------------------------------------------------------------------------
# Hand-off: the ECO'd top with the unchanged partition
# ----------------------------------------------------------------------------
HANDOFF_TOP_SIGNOFF = $(ECO_SIGNOFF)

.PHONY: handoff

handoff: channel drop-flags $(ECO_HANDOFF_VIEWS) long-stops-eco
	HANDOFF=$(HANDOFF_OUT) CHANNEL=$(CHANNEL) TOP=$(TOP) CHANNEL_BUILD=$(CB) TOP_BUILD=$(EB) \
	    CHANNEL_SIGNOFF=$(CHANNEL_SIGNOFF) TOP_SIGNOFF=$(ECO_SIGNOFF) LONG_STOPS_LOG=$(ECO_RUNS)/long_stops.log \
	    CHANNEL_NOTE="the partition as make channel builds it, unchanged since release 1.2.2" \
	    TOP_NOTE="the top with the drop_flags ECO (release 1.3), made by make drop-flags on the routed top that make top builds" \
	    scripts/collect_handoff.sh
	@mkdir -p $(HANDOFF_CHECKS)
	TECH_LEF=$(TECH_LEF) LEF=$(HANDOFF_OUT)/$(TOP)/$(TOP).lef DEF=$(EB)/final.def SUPPLY_LAYER=TopMetal2 \
	    $(OPENROAD_RUN) scripts/list_abstract.tcl 2>&1 | tee $(HANDOFF_CHECKS)/handoff_abstract.log | grep -v '^\[INFO'

# ----------------------------------------------------------------------------
# Picture of the ECO'd top, the README's
# ----------------------------------------------------------------------------
$(EB)/pictures/final.png: $(EB)/final.odb $(SCRIPTS)/picture.tcl
	@mkdir -p $(EB)/pictures
	QT_QPA_PLATFORM=offscreen STAGE=final PICTURE=$@ DEF=$(EB)/final.def \
	    $(OPENROAD) -no_init -no_splash -exit $(SCRIPTS)/picture.tcl \
	    > $(EB)/logs/picture_final.log 2>&1 || { tail -20 $(EB)/logs/picture_final.log; exit 1; }
	@test -s $@

.PHONY: layout-picture
layout-picture: $(EB)/pictures/final.png
	cp $< doc/layout.png
