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
ECO_PATCHES   = $(wildcard eco/$(ECO)/rtl.patch eco/$(ECO)/bench.patch)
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
ECO_SDC       = constraints/$(ECO_LEVEL)_func.sdc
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
