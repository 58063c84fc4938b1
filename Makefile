# ============================================================================
# Makefile : Pendant-DEMOD build, synthesis to GDS and sign-off
# ============================================================================
# Each stage writes build/<design>/<stage>.odb and is redone when the content
# of its inputs changes (scripts/stamp.sh), not their dates.

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := channel

include tools/tools.mk

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
PDK_ROOT      ?= /opt/pdk
FLOW_HOME     ?= /opt/orfs/flow
KIT_DIR        = $(PDK_ROOT)/ihp-sg13g2
PLATFORM_DIR   = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM           = RM_IHPSG13_1P_1024x64_c2_bm_bist

# The kit's views as the flow platform ships them, which sign-off reads too
TECH_LEF       = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF       = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEFS     = $(PLATFORM_DIR)/lef/$(SRAM).lef
SLOW_CELL_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TYP_CELL_LIBS  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
FAST_CELL_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SLOW_MACRO_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
TYP_MACRO_LIBS  = $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
FAST_MACRO_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
CELL_GDS       = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
MACRO_GDS      = $(PLATFORM_DIR)/gds/$(SRAM).gds
# Synthesis alone reads the platform's wire values; the layout stages set
# the kit's (kit_ wire values in each level's settings)
RC_FILE        = $(PLATFORM_DIR)/setRC.tcl
RCX_RULES      = $(KIT_DIR)/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
KLAYOUT_MAP    = $(KIT_DIR)/libs.tech/klayout/tech/sg13g2.map
KIT_VIEWS      = $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(SLOW_CELL_LIBS) $(TYP_CELL_LIBS) \
                 $(FAST_CELL_LIBS) $(SLOW_MACRO_LIBS) $(TYP_MACRO_LIBS) $(FAST_MACRO_LIBS) \
                 $(RC_FILE) $(RCX_RULES)

# Synthesis bars IO pads, the bus keeper, antenna diodes, delay cells (left
# to hold repair), scan flops (swapped in after the floorplan) and the cells
# that the kit's flow bars for layout.
SYNTH_DONT_USE = sg13g2_IOPad* sg13g2_sighold sg13g2_antennanp sg13g2_dlygate4sd* \
                 sg13g2_sdf* sg13g2_lgcp_1 sg13g2_dfrbp_2
SYNTH_EFFORT  ?= high

export PDK_ROOT FLOW_HOME PLATFORM_DIR TECH_LEF CELL_LEF MACRO_LEFS \
       SLOW_CELL_LIBS TYP_CELL_LIBS FAST_CELL_LIBS \
       SLOW_MACRO_LIBS TYP_MACRO_LIBS FAST_MACRO_LIBS \
       CELL_GDS MACRO_GDS RC_FILE RCX_RULES KLAYOUT_MAP \
       SYNTH_DONT_USE SYNTH_EFFORT SYNTH_THREADS NUM_THREADS PNR_HOOK_LOAD

STAMP          = scripts/stamp.sh
SCRIPTS        = flow/scripts
FORCE:

# ----------------------------------------------------------------------------
# Stage rules, shared by every hardened level
# ----------------------------------------------------------------------------
# $(call layout_env,DESIGN,BUILD): environment of a layout session
layout_env = DESIGN=$(1) BUILD_DIR=$(2) REPORTS_DIR=$(2)/reports FLOW_DIR=flow/$(1) SCRIPTS_DIR=$(SCRIPTS) \
             SDC_FILE=constraints/$(1)_func.sdc $(LAYOUT_LIBS_$(1))

# SRAM Liberty of the layout sessions
# The kit's views give the data outputs' max_capacitance as "6.4e-14", in
# farads, where the library's unit is the pF, so the layout tool read a
# limit of 0 and repaired all 320 outputs in vain; sign-off reads 64 fF.
# The layout sessions read copies with the value in the library's unit, and
# synthesis the kit's views as they are.
LAYOUT_LIB_DIR = build/kit
$(LAYOUT_LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/%.lib
	@mkdir -p $(LAYOUT_LIB_DIR)
	sed 's/max_capacitance  : "6.4e-14" ;/max_capacitance  : 0.064 ;/' $< > $@.tmp
	@! cmp -s $< $@.tmp || { echo "$<: no max_capacitance replaced"; exit 1; }
	mv $@.tmp $@

# $(call layout_stage,DESIGN,BUILD,STAGE,SCRIPT,PREVIOUS,INPUTS,SETTINGS_PATTERN)
# The stage's outputs follow from the stamp of its inputs alone.
define layout_stage
$(2)/$(3).odb: $(2)/stamps/$(3)
	@mkdir -p $(2)/logs $(2)/reports
	$$(call layout_env,$(1),$(2)) $$(PNR_RUN) $(4) 2>&1 | tee $(2)/logs/$(3).log > /dev/null || \
	    { tail -40 $(2)/logs/$(3).log; exit 1; }
	@test -s $$@

$(2)/stamps/$(3): $(5) $(6) FORCE
	@$$(STAMP) $$@ $(5) $(6) -l flow/$(1)/settings.tcl '$(7)' \
	    -s '$$(PNR_RUN)' -s '$$(call layout_env,$(1),$(2))' -s '$$(KIT_VIEWS)'
endef

LAYOUT_COMMON = $(SCRIPTS)/load.tcl $(wildcard constraints/$(1)_*.sdc) \
                $(wildcard $(PNR_HOOK_LOAD))

# ----------------------------------------------------------------------------
# Channel partition
# ----------------------------------------------------------------------------
CHANNEL       ?= demod_channel
CHANNEL_BUILD ?= build/$(CHANNEL)
CB             = $(CHANNEL_BUILD)
CHANNEL_RTL   ?= $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(CHANNEL).json)
CHANNEL_SDC    = constraints/$(CHANNEL)_func.sdc
CHANNEL_LAYOUT_LIBS = $(foreach c,SLOW TYP FAST,$(LAYOUT_LIB_DIR)/$(notdir $($(c)_MACRO_LIBS)))
LAYOUT_LIBS_$(CHANNEL) = $(foreach c,SLOW TYP FAST,$(c)_MACRO_LIBS=$(LAYOUT_LIB_DIR)/$(notdir $($(c)_MACRO_LIBS)))

# The routed stage that finish starts from: route, or eco after a repair round
FINISH_FROM   ?= route
export FINISH_FROM

# Hook points for scan: used where the scripts exist
SCAN_SWAP     ?= $(wildcard $(SCRIPTS)/scan_swap.tcl)
SCAN_STITCH   ?= $(wildcard $(SCRIPTS)/scan_stitch.tcl)
export SCAN_SWAP SCAN_STITCH

# Synthesis
$(CB)/synth.v: $(CB)/stamps/synth
	@mkdir -p $(CB)/logs $(CB)/reports
	DESIGN=$(CHANNEL) SYNTH_DIR=$(CB)/reports SYNTH_NETLIST=$@ RTL_FILES="$(CHANNEL_RTL)" \
	    SYNTH_SDC=$(CHANNEL_SDC) $(SYNTH_RUN) 2>&1 | tee $(CB)/logs/synth.log > /dev/null || \
	    { tail -40 $(CB)/logs/synth.log; exit 1; }
	@test -s $@

$(CB)/stamps/synth: $(CHANNEL_RTL) $(SYNTH_SCRIPT) $(wildcard constraints/$(CHANNEL)_*.sdc) FORCE
	@$(STAMP) $@ $(CHANNEL_RTL) $(SYNTH_SCRIPT) $(wildcard constraints/$(CHANNEL)_*.sdc) \
	    -s '$(SYNTH_RUN) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(SYNTH_THREADS)' -s '$(KIT_VIEWS)'

# Layout stages
$(eval $(call layout_stage,$(CHANNEL),$(CB),floorplan,flow/$(CHANNEL)/floorplan.tcl,$(CB)/synth.v,\
    $(call LAYOUT_COMMON,$(CHANNEL)) $(wildcard flow/$(CHANNEL)/*.tcl) $(SCAN_SWAP) $(CHANNEL_LAYOUT_LIBS),^set (kit|floorplan|pdn)_))
$(eval $(call layout_stage,$(CHANNEL),$(CB),place,$(SCRIPTS)/place.tcl,$(CB)/floorplan.odb,\
    $(call LAYOUT_COMMON,$(CHANNEL)) $(SCRIPTS)/place.tcl $(SCAN_STITCH),^set (kit|place)_))
$(eval $(call layout_stage,$(CHANNEL),$(CB),cts,$(SCRIPTS)/cts.tcl,$(CB)/place.odb,\
    $(call LAYOUT_COMMON,$(CHANNEL)) $(SCRIPTS)/cts.tcl $(SCRIPTS)/macro_clock.tcl,^set (kit|cts)_))
$(eval $(call layout_stage,$(CHANNEL),$(CB),groute,$(SCRIPTS)/groute.tcl,$(CB)/cts.odb,\
    $(call LAYOUT_COMMON,$(CHANNEL)) $(SCRIPTS)/groute.tcl,^set (kit|groute)_))
$(eval $(call layout_stage,$(CHANNEL),$(CB),route,$(SCRIPTS)/route.tcl,$(CB)/groute.odb,\
    $(call LAYOUT_COMMON,$(CHANNEL)) $(SCRIPTS)/route.tcl,^set (kit|route)_))
$(eval $(call layout_stage,$(CHANNEL),$(CB),eco,$(SCRIPTS)/eco.tcl,$(CB)/route.odb,\
    $(call LAYOUT_COMMON,$(CHANNEL)) $(SCRIPTS)/eco.tcl,^set (kit|groute|route|eco)_))
$(eval $(call layout_stage,$(CHANNEL),$(CB),final,$(SCRIPTS)/finish.tcl,$(CB)/$(FINISH_FROM).odb,\
    $(call LAYOUT_COMMON,$(CHANNEL)) $(SCRIPTS)/finish.tcl,^set (kit|finish)_))

# GDS merge of the final DEF with the kit's cell and SRAM layouts
$(CB)/final.gds: $(CB)/stamps/gds
	$(KLAYOUT) -zz -r $(SCRIPTS)/gds_merge.py -rd def=$(CB)/final.def -rd out=$@ \
	    -rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" -rd gds="$(CELL_GDS) $(MACRO_GDS)" \
	    -rd map=$(KLAYOUT_MAP) 2>&1 | tee $(CB)/logs/gds.log > /dev/null || \
	    { tail -20 $(CB)/logs/gds.log; exit 1; }
	@test -s $@

$(CB)/stamps/gds: $(CB)/final.odb $(SCRIPTS)/gds_merge.py FORCE
	@$(STAMP) $@ $(CB)/final.def $(SCRIPTS)/gds_merge.py -s '$(KLAYOUT) $(CELL_GDS) $(MACRO_GDS) $(KLAYOUT_MAP)'

# Views: the LEF, and Liberty for each corner in a session of its own
# Each Liberty view is timed on the sign-off command's own extraction of
# final.def at that corner (maximum RC at slow, minimum at fast), the
# parasitics that flat timing and the hand-off read too; its parasitics
# check alone runs for them, in a folder of its own. The top's layout, its
# sign-off and its hand-off all read these views.
CHANNEL_CORNERS = slow typ fast
corner_slow     = slow_1p08V_125C
corner_typ      = typ_1p20V_25C
corner_fast     = fast_1p32V_m40C
CHANNEL_VIEWS   = $(CB)/views/$(CHANNEL).lef $(foreach c,$(CHANNEL_CORNERS),$(CB)/views/$(CHANNEL)_$(c).lib)
CHANNEL_RC      = build/signoff_rc/$(CHANNEL)
CHANNEL_RC_SPEFS = $(foreach c,$(CHANNEL_CORNERS),$(CHANNEL_RC)/parasitics/$(corner_$(c)).spef)

$(CHANNEL_RC_SPEFS) &: $(CB)/stamps/views_rc
	@mkdir -p $(CB)/logs
	signoff run signoff/$(CHANNEL).toml --only parasitics --out $(CHANNEL_RC) > $(CB)/logs/views_rc.log 2>&1; \
	    grep -q '^PASS  parasitics' $(CB)/logs/views_rc.log || { tail -20 $(CB)/logs/views_rc.log; exit 1; }
	@for f in $(CHANNEL_RC_SPEFS); do test -s $$f || { echo "no $$f"; exit 1; }; done

$(CB)/stamps/views_rc: $(CB)/final.odb signoff/$(CHANNEL).toml signoff/$(CHANNEL).limits.toml FORCE
	@$(STAMP) $@ $(CB)/final.def signoff/$(CHANNEL).toml signoff/$(CHANNEL).limits.toml designs/$(CHANNEL).json \
	    -s '$(KIT_VIEWS)'

$(CB)/views/$(CHANNEL).lef: $(CB)/stamps/views_lef
	@mkdir -p $(CB)/views
	$(call layout_env,$(CHANNEL),$(CB)) VIEW=lef $(PNR_RUN) $(SCRIPTS)/views.tcl \
	    2>&1 | tee $(CB)/logs/views_lef.log > /dev/null || { tail -20 $(CB)/logs/views_lef.log; exit 1; }
	@test -s $@

$(CB)/stamps/views_lef: $(CB)/final.odb $(SCRIPTS)/views.tcl $(call LAYOUT_COMMON,$(CHANNEL)) FORCE
	@$(STAMP) $@ $(CB)/final.odb $(SCRIPTS)/views.tcl $(call LAYOUT_COMMON,$(CHANNEL)) \
	    -s '$(PNR_RUN) $(KIT_VIEWS)'

$(CB)/views/$(CHANNEL)_%.lib: $(CB)/stamps/views_%
	@mkdir -p $(CB)/views
	$(call layout_env,$(CHANNEL),$(CB)) VIEW=$* VIEW_SPEF=$(CHANNEL_RC)/parasitics/$(corner_$*).spef \
	    $(PNR_RUN) $(SCRIPTS)/views.tcl 2>&1 | tee $(CB)/logs/views_$*.log > /dev/null || \
	    { tail -20 $(CB)/logs/views_$*.log; exit 1; }
	@test -s $@

# The SPEF's date line is left out of the stamp, so that a repeated
# extraction of the same layout does not redo the views
$(CB)/stamps/views_%: $(CB)/final.odb $(SCRIPTS)/views.tcl $(call LAYOUT_COMMON,$(CHANNEL)) $(CHANNEL_RC_SPEFS) FORCE
	@$(STAMP) $@ $(CB)/final.odb $(SCRIPTS)/views.tcl $(call LAYOUT_COMMON,$(CHANNEL)) \
	    -l $(CHANNEL_RC)/parasitics/$(corner_$*).spef '^([^*]|\*[^D]|\*D[^A])' -s '$(PNR_RUN) $(KIT_VIEWS)'

# Pictures, drawn by OpenROAD from the DEF
$(CB)/pictures/%.png: $(CB)/stamps/picture_%
	@mkdir -p $(CB)/pictures
	QT_QPA_PLATFORM=offscreen STAGE=$* PICTURE=$@ DEF=$(CB)/$*.def \
	    $(OPENROAD) -no_init -no_splash -exit $(SCRIPTS)/picture.tcl \
	    > $(CB)/logs/picture_$*.log 2>&1 || { tail -20 $(CB)/logs/picture_$*.log; exit 1; }
	@test -s $@

# The merge must stop on a macro that it cannot find: without the SRAM's
# LEF the DEF reader draws each SRAM as an empty dummy cell.
gds-merge-selftest: $(CB)/final.odb
	@mkdir -p build/checks
	@if $(KLAYOUT) -zz -r $(SCRIPTS)/gds_merge.py -rd def=$(CB)/final.def -rd out=build/checks/bad_merge.gds \
	    -rd lefs="$(TECH_LEF) $(CELL_LEF)" -rd gds="$(CELL_GDS) $(MACRO_GDS)" \
	    -rd map=$(KLAYOUT_MAP) > build/checks/gds_merge_selftest.log 2>&1; then \
	    echo "gds_merge passed a DEF whose SRAM LEF was left out"; exit 1; \
	elif grep -q 'cells without a GDS: $(SRAM)' build/checks/gds_merge_selftest.log; then \
	    echo "gds_merge stops on a macro without its LEF, as it must"; \
	else tail -5 build/checks/gds_merge_selftest.log; echo "gds_merge failed for another reason"; exit 1; fi

.PRECIOUS: $(CB)/stamps/views_% $(CB)/stamps/picture_%
$(CB)/stamps/picture_%: $(CB)/%.odb $(SCRIPTS)/picture.tcl FORCE
	@$(STAMP) $@ $(CB)/$*.def $(SCRIPTS)/picture.tcl

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: channel synth floorplan place cts groute route eco finish views picture \
        signoff-channel early-channel ci-channel clean-channel versions

synth:     $(CB)/synth.v
floorplan: $(CB)/floorplan.odb
place:     $(CB)/place.odb
cts:       $(CB)/cts.odb
groute:    $(CB)/groute.odb
route:     $(CB)/route.odb
eco:       $(CB)/eco.odb
finish:    $(CB)/final.odb $(CB)/final.gds
views:     $(CHANNEL_VIEWS)
picture:   $(foreach s,floorplan place final,$(CB)/pictures/$(s).png)
channel:   finish views

signoff-channel: finish
	signoff run signoff/$(CHANNEL).toml

early-channel: $(CB)/place.odb
	signoff run signoff/$(CHANNEL).toml --early $(CB)/place.def --out build/signoff_early_channel

ci-channel: $(CB)/place.odb
	$(call layout_env,$(CHANNEL),$(CB)) $(PNR_RUN) $(SCRIPTS)/ci_checks.tcl 2>&1 | tee $(CB)/logs/ci_checks.log
	@! grep -E 'STA-[0-9]+.*not found' $(CB)/logs/floorplan.log $(CB)/logs/place.log $(CB)/logs/ci_checks.log

# The placed-design checks must fail on constraints that leave ports untimed.
ci-channel-selftest: $(CB)/place.odb
	@if $(call layout_env,$(CHANNEL),$(CB)) SDC_FILE=tests/cases/demod_channel_clock_only.sdc \
	    $(PNR_RUN) $(SCRIPTS)/ci_checks.tcl > $(CB)/logs/ci_selftest.log 2>&1; then \
	    echo "ci_checks passed a bad input"; exit 1; \
	else grep -q 'CI-CHECK FAIL: check_setup' $(CB)/logs/ci_selftest.log && echo "ci_checks fails on a bad input, as it must"; fi

clean-channel:
	rm -rf $(CB)

versions:
	@$(SYNTH_VERSION); $(PNR_VERSION); $(SIM_VERSION); $(EQUIV_VERSION)

-include tools/equiv.mk

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
# The top's own targets go into this file; layout_stage and layout_env serve
# it as they serve the partition, and the channel's views are its inputs.
TOP_FLOW_MK ?= flow/pendant_demod/flow.mk
-include $(TOP_FLOW_MK)

# ----------------------------------------------------------------------------
# Project checks beside the sign-off command
# ----------------------------------------------------------------------------
PLATFORM_LEFS  = $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)

# $(call floorplan_check,DEF,SETTINGS,CHAIN_REPORTS,EXTRA_LEFS)
floorplan_check = DEF=$(1) SETTINGS=$(2) CHAIN_REPORTS="$(3)" LEFS="$(PLATFORM_LEFS) $(4)" \
                  $(OPENROAD_RUN) scripts/check_floorplan.tcl

check-floorplan-channel: $(CB)/final.odb
	$(call floorplan_check,$(CB)/final.def,flow/$(CHANNEL)/settings.tcl,$(CB)/reports/scan_chains.txt)

check-floorplan-top: $(TB)/final.odb
	$(call floorplan_check,$(TB)/final.def,flow/$(TOP)/settings.tcl,$(CB)/reports/scan_chains.txt $(TB)/reports/scan_chains.txt,$(CHANNEL_VIEW_DIR)/$(CHANNEL).lef)

check-scan: $(CB)/final.odb $(TB)/final.odb
	scripts/check_scan_shift.sh channel $(CB)/final.v $(CB)/reports/scan_chains.txt
	scripts/check_scan_shift.sh top $(TB)/final.v $(TB)/reports/scan_chains.txt $(CB)/final.v $(CB)/reports/scan_chains.txt

check-reset-x: $(CB)/synth.v $(TB)/synth.v
	scripts/check_reset_x.sh rtl
	scripts/check_reset_x.sh netlist $(TB)/synth.v $(CB)/synth.v

# Failing input: the routed top with channels 2 and 3 exchanging their
# west-edge pins, which breaks the channel order
check-floorplan-top-selftest: $(TB)/final.odb
	@mkdir -p build/checks
	python3 tests/faults/swap_channel_pins.py $(TB)/final.def 2 3 build/checks/floorplan_top_swapped.def
	@if $(call floorplan_check,build/checks/floorplan_top_swapped.def,flow/$(TOP)/settings.tcl,$(CB)/reports/scan_chains.txt $(TB)/reports/scan_chains.txt,$(CHANNEL_VIEW_DIR)/$(CHANNEL).lef) \
	    > build/checks/floorplan_top_selftest.log 2>&1; then \
	    echo "check_floorplan passed a west edge out of channel order"; exit 1; \
	elif grep -q 'FAIL  pin sides .*channel 3 pins not south of channel 2' build/checks/floorplan_top_selftest.log; then \
	    echo "check_floorplan fails on a west edge out of channel order, as it must"; \
	else tail -5 build/checks/floorplan_top_selftest.log; echo "check_floorplan failed for another reason"; exit 1; fi

# Failing inputs: one chain of the routed partition cut in the middle, and
# the stream's valid register cleared to an unknown value.
check-scan-selftest: $(CB)/final.odb
	@mkdir -p build/checks
	python3 tests/faults/cut_scan_chain.py $(CB)/final.v build/checks/scan_cut.v
	@if scripts/check_scan_shift.sh channel build/checks/scan_cut.v $(CB)/reports/scan_chains.txt \
	    build/scan_checks/shift_cut > build/checks/scan_selftest.log 2>&1; then \
	    echo "check_scan_shift passed a cut chain"; exit 1; \
	elif grep -q 'SCAN SHIFT FAIL' build/checks/scan_selftest.log; then \
	    echo "check_scan_shift fails on a cut chain, as it must"; \
	else tail -5 build/checks/scan_selftest.log; echo "check_scan_shift failed for another reason"; exit 1; fi

# Failing input: the routed partition with an inverter before the scan input
# of its middle register, which leaves the registers after it at 0 when ones
# are shifted in
check-scan-inversion-selftest: $(CB)/final.odb
	@mkdir -p build/checks
	python3 tests/faults/invert_scan_path.py $(CB)/final.v build/checks/scan_inverted.v
	@if scripts/check_scan_shift.sh channel build/checks/scan_inverted.v $(CB)/reports/scan_chains.txt \
	    build/scan_checks/shift_inverted > build/checks/scan_inversion_selftest.log 2>&1; then \
	    echo "check_scan_shift passed an inverted scan path"; exit 1; \
	elif grep -Eq 'FAIL chain [01] inverts: [0-9]+ inverting stages traced, [1-9][0-9]* registers left at 0 by a shift of ones' \
	    build/checks/scan_inversion_selftest.log; then \
	    grep -A2 '^ *chain length' build/checks/scan_inversion_selftest.log; \
	    grep 'FAIL chain' build/checks/scan_inversion_selftest.log; \
	    echo "check_scan_shift fails on an inverted scan path, as it must"; \
	else tail -5 build/checks/scan_inversion_selftest.log; echo "check_scan_shift failed for another reason"; exit 1; fi

# Failing input: the chip bench's all-ones shift cut to 1,000 cycles, fewer
# than the partition's chains hold
check-scan-length-selftest: $(CB)/final.odb
	@mkdir -p build/checks
	sed -E 's/^( *localparam int SHIFT_CYCLES *= *)[0-9]+;/\11000;/' tb/pendant_demod_tb.sv \
	    > build/checks/pendant_demod_tb_short.sv
	@! cmp -s tb/pendant_demod_tb.sv build/checks/pendant_demod_tb_short.sv || { echo "no shift length replaced"; exit 1; }
	@if ALL_ONES_BENCH=build/checks/pendant_demod_tb_short.sv scripts/check_scan_shift.sh channel $(CB)/final.v \
	    $(CB)/reports/scan_chains.txt build/scan_checks/shift_short > build/checks/scan_length_selftest.log 2>&1; then \
	    echo "check_scan_shift passed chains longer than the all-ones shift"; exit 1; \
	elif grep -q 'FAIL chain [01] is longer than the all-ones shift: [0-9]* registers, 1000 cycles' \
	    build/checks/scan_length_selftest.log; then \
	    grep 'FAIL chain' build/checks/scan_length_selftest.log; \
	    echo "check_scan_shift fails on chains longer than the all-ones shift, as it must"; \
	else tail -5 build/checks/scan_length_selftest.log; echo "check_scan_shift failed for another reason"; exit 1; fi

# Failing input: the scan bench releasing rst_n in test mode at a falling
# edge of the shift clock, 20 ns after its last rising edge; the bench's
# release check must fail it (interface specification, section 8).
check-scan-release-selftest: $(CB)/final.odb
	@mkdir -p build/checks
	sed '/^ *#(2 \* HALF_PERIOD);$$/d' tb/scan_shift_tb.sv > build/checks/scan_shift_tb_early_release.sv
	@! cmp -s tb/scan_shift_tb.sv build/checks/scan_shift_tb_early_release.sv || { echo "no release wait removed"; exit 1; }
	@if SCAN_BENCH=build/checks/scan_shift_tb_early_release.sv scripts/check_scan_shift.sh channel $(CB)/final.v \
	    $(CB)/reports/scan_chains.txt build/scan_checks/shift_early_release > build/checks/scan_release_selftest.log 2>&1; then \
	    echo "check_scan_shift passed a release of rst_n against a running shift clock"; exit 1; \
	elif grep -q 'SCAN SHIFT FAIL rst_n rose in test mode with scan_clk running' build/checks/scan_release_selftest.log; then \
	    grep -m1 'SCAN SHIFT FAIL rst_n rose' build/checks/scan_release_selftest.log; \
	    echo "check_scan_shift fails on a release of rst_n against a running shift clock, as it must"; \
	else tail -5 build/checks/scan_release_selftest.log; echo "check_scan_shift failed for another reason"; exit 1; fi

check-reset-x-selftest:
	@mkdir -p build/checks
	sed "s/st_valid <= 1'b0;/st_valid <= 1'bx;/" rtl/stream_packer.sv > build/checks/stream_packer.sv
	@! cmp -s rtl/stream_packer.sv build/checks/stream_packer.sv || { echo "no reset value replaced"; exit 1; }
	@if scripts/check_reset_x.sh rtl build/scan_checks/reset_x_bad build/checks/stream_packer.sv \
	    > build/checks/reset_x_selftest.log 2>&1; then \
	    echo "check_reset_x passed an unknown st_valid in reset"; exit 1; \
	elif grep -q 'RESET X FAIL' build/checks/reset_x_selftest.log build/scan_checks/reset_x_bad/sim.log; then \
	    echo "check_reset_x fails on an unknown st_valid in reset, as it must"; \
	else tail -5 build/checks/reset_x_selftest.log; echo "check_reset_x failed for another reason"; exit 1; fi

# Weak-bin convergence of the reference average, and the same bench on the
# average without its dither, which must fail.
check-antenna: $(TB)/final.gds
	scripts/check_antenna.sh $(TB)/final.gds $(TOP)

check-antenna-selftest:
	@mkdir -p build/checks
	$(KLAYOUT) -b -r scripts/antenna_bad_input.py -rd output=build/checks/antenna_bad.gds
	@if OUT=build/checks/antenna_selftest scripts/check_antenna.sh build/checks/antenna_bad.gds antenna_bad \
	    > build/checks/antenna_selftest.log 2>&1; then echo "check_antenna passed a gate on 100 um2 of Metal1"; exit 1; \
	elif grep -q 'Ant.b_Metal1 *1' build/checks/antenna_selftest.log; then \
	    echo "check_antenna fails on a gate on 100 um2 of Metal1, as it must"; \
	else cat build/checks/antenna_selftest.log; echo "check_antenna failed for another reason"; exit 1; fi

check-dither:
	scripts/check_dither.sh

check-dither-selftest:
	@mkdir -p build/checks
	sed 's/dither\[6:0\] & dither_mask/7'"'"'d0/' rtl/reference_update.sv > build/checks/reference_update_undithered.sv
	@if OUT=build/checks/dither_selftest scripts/check_dither.sh build/checks/reference_update_undithered.sv \
	    > build/checks/dither_selftest.log 2>&1; then echo "check_dither passed the undithered average"; exit 1; \
	elif grep -q 'BENCH FAIL k = ' build/checks/dither_selftest/sim.log; then \
	    echo "check_dither fails on the undithered average, as it must"; \
	else echo "check_dither failed on the undithered average for another reason"; exit 1; fi

check-flat-timing:
	$(OPENROAD_RUN) scripts/flat_timing.tcl

long-stops: $(CB)/final.odb $(TB)/final.odb
	scripts/run_long_stops.sh $(TB)/final.v $(CB)/final.v

# Failing inputs of the two checks above. Flat timing: the sign-off's slow
# parasitics of the top with the ch_clk1 port net's capacitance multiplied
# by 2,000, judged in func at slow only; it must fail ch_clk1's insertion.
# Long stops: the routed top with channel 1's clock-present register held
# at 1, so that no stop is reported; the bench must fail.
FLAT_BAD = build/checks/flat_bad/$(TOP)

check-flat-timing-selftest:
	@rm -rf $(FLAT_BAD) && mkdir -p $(FLAT_BAD)/layout $(FLAT_BAD)/parasitics
	test -s build/signoff/$(TOP)/layout/final.v
	ln -s $(abspath build/signoff/$(TOP)/layout/final.v) $(FLAT_BAD)/layout/final.v
	python3 tests/faults/slow_clock_net.py build/signoff/$(TOP)/parasitics/slow_1p08V_125C.spef ch_clk1 2000 \
	    $(FLAT_BAD)/parasitics/slow_1p08V_125C.spef
	@if FLAT_TIMING_SESSIONS="func slow" FLAT_TIMING_DIR=build/scan_checks/flat_timing_bad TOP_SIGNOFF_DIR=$(FLAT_BAD) \
	    $(OPENROAD_RUN) scripts/flat_timing.tcl > build/checks/flat_timing_selftest.log 2>&1; then \
	    echo "flat_timing passed a slow ch_clk1 port net"; exit 1; \
	elif grep -Eq '^func +slow +ch_clk1 .*FAIL$$' build/checks/flat_timing_selftest.log; then \
	    grep -E '^func +slow +ch_clk1 ' build/checks/flat_timing_selftest.log; \
	    echo "flat_timing fails on a slow ch_clk1 port net, as it must"; \
	else tail -12 build/checks/flat_timing_selftest.log; echo "flat_timing failed for another reason"; exit 1; fi

# Coupling on channel 2's partition clock leg (design review, No. 31): flat
# timing in func with each coupling capacitor on the leg's nets counted twice
# at the leg (late) and not at all (early), beside the unchanged run of
# check-flat-timing. A study on the signed-off layout, not a check.
LEG_DIR    = build/checks/leg_coupling
LEG_NETS   = part_branch_u_channel2 part_drive_u_channel2 part_pad_u_channel2
LEG_SPEFS  = slow_1p08V_125C fast_1p32V_m40C

leg-coupling:
	@rm -rf $(LEG_DIR) && mkdir -p $(LEG_DIR)
	@for spef in $(LEG_SPEFS); do \
	    python3 scripts/leg_coupling.py build/signoff/$(TOP)/parasitics/$$spef.spef $(LEG_DIR)/$$spef $(LEG_NETS) \
	        > $(LEG_DIR)/$$spef.nets.txt || exit 1; \
	    echo "$$spef"; cat $(LEG_DIR)/$$spef.nets.txt; done
	@for bound in late early; do \
	    mkdir -p $(LEG_DIR)/$$bound/layout $(LEG_DIR)/$$bound/parasitics; \
	    ln -s $(abspath build/signoff/$(TOP)/layout/final.v) $(LEG_DIR)/$$bound/layout/final.v; \
	    for spef in $(LEG_SPEFS); do \
	        ln -s $(abspath $(LEG_DIR))/$$spef.$$bound.spef $(LEG_DIR)/$$bound/parasitics/$$spef.spef; done; \
	    FLAT_TIMING_SESSIONS="func slow func fast" FLAT_TIMING_DIR=$(LEG_DIR)/flat_$$bound TOP_SIGNOFF_DIR=$(LEG_DIR)/$$bound \
	        $(OPENROAD_RUN) scripts/flat_timing.tcl > $(LEG_DIR)/flat_$$bound.log 2>&1 || \
	        { tail -12 $(LEG_DIR)/flat_$$bound.log; exit 1; }; \
	done
	@echo "corner  coupling   ch_clk2 min  ch_clk2 max  worst hold"
	@for corner in slow fast; do \
	    for run in build/scan_checks/flat_timing:1 $(LEG_DIR)/flat_late:2 $(LEG_DIR)/flat_early:0; do \
	        tsv=$${run%:*}/func.$$corner.tsv; \
	        test -s $$tsv || { echo "no $$tsv"; exit 1; }; \
	        clock=$$(awk -F'\t' '$$1 == "domain" && $$2 == "ch_clk2" {print $$4, $$5}' $$tsv); \
	        hold=$$(awk -F'\t' '$$1 == "hold" {print $$2}' $$tsv); \
	        test -n "$$clock" -a -n "$$hold" || { echo "unparsed $$tsv"; exit 1; }; \
	        printf '%-7s x%-8s %-24s %s\n' $$corner $${run#*:} "$$clock" "$$hold"; \
	    done; done | tee $(LEG_DIR)/summary.txt

# Failing input of the reset release through the partitions: the top's net
# into u_channel1/rst_n with its capacitance multiplied by 20,000, judged in
# func at slow; the recovery into u_channel1 must fail. The net crosses into
# the partition, so the failure also shows that flat timing's stitched SPEF
# carries the top's wire on such nets.
FLAT_RESET_BAD = build/checks/flat_reset_bad/$(TOP)

check-flat-reset-selftest:
	@rm -rf $(FLAT_RESET_BAD) && mkdir -p $(FLAT_RESET_BAD)/layout $(FLAT_RESET_BAD)/parasitics
	test -s build/signoff/$(TOP)/layout/final.v
	ln -s $(abspath build/signoff/$(TOP)/layout/final.v) $(FLAT_RESET_BAD)/layout/final.v
	net=$$(awk '/ u_channel1 \(/ { inside = 1 } inside && /\.rst_n\(/ { sub(/.*\.rst_n\(/, ""); sub(/\).*/, ""); print; exit }' \
	    build/signoff/$(TOP)/layout/final.v); test -n "$$net"; echo "top net into u_channel1/rst_n: $$net"; \
	    python3 tests/faults/slow_clock_net.py build/signoff/$(TOP)/parasitics/slow_1p08V_125C.spef "$$net" 20000 \
	    $(FLAT_RESET_BAD)/parasitics/slow_1p08V_125C.spef
	@if FLAT_TIMING_SESSIONS="func slow" FLAT_TIMING_DIR=build/scan_checks/flat_reset_bad TOP_SIGNOFF_DIR=$(FLAT_RESET_BAD) \
	    $(OPENROAD_RUN) scripts/flat_timing.tcl > build/checks/flat_reset_selftest.log 2>&1; then \
	    echo "flat_timing passed a slow reset net into u_channel1"; exit 1; \
	elif grep -Eq '^func +slow +recovery .*u_channel1/rst_n +FAIL$$' build/checks/flat_reset_selftest.log; then \
	    grep -E '^func +slow +recovery .*u_channel1/rst_n' build/checks/flat_reset_selftest.log; \
	    echo "flat_timing fails on a slow reset net into u_channel1, as it must"; \
	else tail -20 build/checks/flat_reset_selftest.log; echo "flat_timing failed for another reason"; exit 1; fi

# Failing input of flat timing's parasitic guard: the top's SPEF without the
# output net of channel 1's reset synchronizer, judged in func at slow; the
# driver of that net must be reported without parasitics.
FLAT_PARASITICS_BAD = build/checks/flat_parasitics_bad/$(TOP)
FLAT_DROPPED_NET    = u_clock_reset\.g_channel_reset\[1\]\.u_channel_reset\.stage\[1\]

check-flat-parasitics-selftest:
	@rm -rf $(FLAT_PARASITICS_BAD) && mkdir -p $(FLAT_PARASITICS_BAD)/layout $(FLAT_PARASITICS_BAD)/parasitics
	test -s build/signoff/$(TOP)/layout/final.v
	ln -s $(abspath build/signoff/$(TOP)/layout/final.v) $(FLAT_PARASITICS_BAD)/layout/final.v
	python3 tests/faults/drop_spef_net.py build/signoff/$(TOP)/parasitics/slow_1p08V_125C.spef '$(FLAT_DROPPED_NET)' \
	    $(FLAT_PARASITICS_BAD)/parasitics/slow_1p08V_125C.spef
	@if FLAT_TIMING_SESSIONS="func slow" FLAT_TIMING_DIR=build/scan_checks/flat_parasitics_bad TOP_SIGNOFF_DIR=$(FLAT_PARASITICS_BAD) \
	    $(OPENROAD_RUN) scripts/flat_timing.tcl > build/checks/flat_parasitics_selftest.log 2>&1; then \
	    echo "flat_timing passed a net without parasitics"; exit 1; \
	elif grep -q 'FAIL func slow: 1 loaded drivers without parasitics' build/checks/flat_parasitics_selftest.log; then \
	    grep -E 'has loads but no parasitics|loaded drivers without' build/checks/flat_parasitics_selftest.log; \
	    echo "flat_timing fails on a net without parasitics, as it must"; \
	else tail -20 build/checks/flat_parasitics_selftest.log; echo "flat_timing failed for another reason"; exit 1; fi

long-stops-selftest: $(CB)/final.odb $(TB)/final.odb
	@mkdir -p build/checks
	python3 tests/faults/stick_clock_present.py $(TB)/final.v 1 build/checks/long_stops_present.v
	@if LONG_STOPS_OUT=build/scan_checks/long_stops_bad LONG_STOPS_LOG=build/checks/long_stops_bad.log \
	    scripts/run_long_stops.sh build/checks/long_stops_present.v $(CB)/final.v \
	    > build/checks/long_stops_selftest.log 2>&1; then \
	    echo "run_long_stops passed a clock loss that is never reported"; exit 1; \
	elif grep -q 'BENCH FAIL' build/scan_checks/long_stops_bad/sim.log; then \
	    grep -m3 'BENCH FAIL\|FAIL' build/scan_checks/long_stops_bad/sim.log; \
	    echo "run_long_stops fails on a clock loss that is never reported, as it must"; \
	else tail -5 build/checks/long_stops_selftest.log; echo "run_long_stops failed for another reason"; exit 1; fi

# ----------------------------------------------------------------------------
# Correlation of the flow's final timing with sign-off
# ----------------------------------------------------------------------------
# Worst slack and the flow's 100 worst endpoints of each level, mode and
# check, on the flow's own extraction and on the sign-off's, after a whole
# sign-off run of both levels (CORR_SIGNOFF). A record, not a gate.
CORR_DIR       = build/correlation
CORR_ENDPOINTS = 5000
CORR_SIGNOFF  ?= build/signoff
CORR_LEVELS    = channel:$(CHANNEL) top:$(TOP)
corr_env_channel = DESIGN=$(CHANNEL) BUILD_DIR=$(CB) SIGNOFF_DIR=$(CORR_SIGNOFF)/$(CHANNEL)
corr_env_top     = DESIGN=$(TOP) BUILD_DIR=$(TB) SIGNOFF_DIR=$(CORR_SIGNOFF)/$(TOP) \
                   SLOW_MACRO_LIBS=$(CHANNEL_VIEW_DIR)/$(CHANNEL)_slow.lib \
                   FAST_MACRO_LIBS=$(CHANNEL_VIEW_DIR)/$(CHANNEL)_fast.lib
CORR_FILES = $(foreach level,channel top,$(foreach mode,func shift,\
             $(foreach side,flow signoff_slow signoff_fast,$(CORR_DIR)/$(level).$(mode).$(side).tsv)))

$(CORR_DIR)/%.flow.tsv: FORCE
	@mkdir -p $(CORR_DIR)
	$(corr_env_$(word 1,$(subst ., ,$*))) MODE=$(word 2,$(subst ., ,$*)) SIDE=flow CORR_OUT=$@ \
	    CORR_ENDPOINTS=$(CORR_ENDPOINTS) $(PNR_RUN) scripts/correlation.tcl > $(CORR_DIR)/$*.flow.log 2>&1 || \
	    { tail -20 $(CORR_DIR)/$*.flow.log; exit 1; }

$(CORR_DIR)/%.signoff_slow.tsv $(CORR_DIR)/%.signoff_fast.tsv: FORCE
	@mkdir -p $(CORR_DIR)
	for corner in slow fast; do \
	    $(corr_env_$(word 1,$(subst ., ,$*))) MODE=$(word 2,$(subst ., ,$*)) SIDE=signoff CORNER=$$corner \
	        CORR_OUT=$(CORR_DIR)/$*.signoff_$$corner.tsv CORR_ENDPOINTS=$(CORR_ENDPOINTS) \
	        $(OPENROAD_RUN) scripts/correlation.tcl > $(CORR_DIR)/$*.signoff_$$corner.log 2>&1 || \
	        { tail -20 $(CORR_DIR)/$*.signoff_$$corner.log; exit 1; }; \
	done

correlation: $(CORR_FILES)
	python3 scripts/correlation.py $(CORR_DIR) $(CORR_SIGNOFF) 100 $(CORR_LEVELS) | tee $(CORR_DIR)/summary.txt

# ----------------------------------------------------------------------------
# Placed cells by class
# ----------------------------------------------------------------------------
# Each level's final layout against its synthesized netlist, as built; a
# record that builds nothing. The ECO'd top is counted against the frozen
# top's netlist, and its new registers, named as in the patched RTL's
# netlist, count as ECO logic. The failing input is the partition's layout
# with one synthesized cell renamed to a name that no step gives.
CELL_CLASS_DIR = build/cell_classes

.PHONY: cell-classes cell-classes-selftest

cell-classes:
	@mkdir -p $(CELL_CLASS_DIR)
	python3 scripts/cell_classes.py $(CB)/final.def $(CB)/synth.v | tee $(CELL_CLASS_DIR)/$(CHANNEL).txt
	python3 scripts/cell_classes.py $(TB)/final.def $(TB)/synth.v | tee $(CELL_CLASS_DIR)/$(TOP).txt
	python3 scripts/cell_classes.py $(EB)/final.def $(TB)/synth.v $(EB)/synth.v | tee $(CELL_CLASS_DIR)/$(ECO_LEVEL).txt

cell-classes-selftest:
	@mkdir -p build/checks
	sed '0,/^    - _[0-9]*_ /s//    - stray_cell_1 /' $(CB)/final.def > build/checks/cell_classes_bad.def
	@grep -q '^    - stray_cell_1 ' build/checks/cell_classes_bad.def || { echo "no cell renamed"; exit 1; }
	@python3 scripts/cell_classes.py build/checks/cell_classes_bad.def $(CB)/synth.v \
	    > build/checks/cell_classes_selftest.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then echo "cell_classes passed a cell of unknown name"; exit 1; \
	elif [ $$status -eq 1 ] && grep -q '^UNCLASSIFIED stray_cell_1 ' build/checks/cell_classes_selftest.log; then \
	    grep -E '^UNCLASSIFIED|FAIL' build/checks/cell_classes_selftest.log; \
	    echo "cell_classes fails on a cell of unknown name, as it must"; \
	else tail -5 build/checks/cell_classes_selftest.log; echo "cell_classes failed for another reason"; exit 1; fi

# ----------------------------------------------------------------------------
# Sign-off of every level, then the project's own checks
# ----------------------------------------------------------------------------
# Every level is rebuilt from the committed files; the partition is judged
# whole before the top, whose levels check needs its verdict.
SIGNOFF_FLAGS ?=

# Every level and every own check runs even when one fails; the target
# then fails unless each level gave SIGNOFF PASS, or OPEN with only the rows
# of its pending file, and every own check passed.
SIGNOFF_LOGS = build/checks/signoff_logs
# The own checks are single-threaded simulations and timing runs, and run
# side by side.
OWN_CHECK_JOBS ?= 4

FROZEN_OWN_CHECKS = check-floorplan-channel check-floorplan-top check-scan check-reset-x check-flat-timing long-stops \
    check-antenna check-scan-selftest check-scan-inversion-selftest check-scan-length-selftest check-scan-release-selftest \
    check-reset-x-selftest check-flat-timing-selftest long-stops-selftest check-floorplan-top-selftest \
    check-flat-reset-selftest check-flat-parasitics-selftest

# The ECO level's sign-off runs beside the own checks of the two frozen
# levels, which need only those levels' sign-off; the ECO's own checks
# follow its sign-off.
signoff: channel top drop-flags
	@mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/$(CHANNEL).toml $(SIGNOFF_FLAGS) 2>&1 | tee $(SIGNOFF_LOGS)/$(CHANNEL).log; \
	    echo $$? > $(SIGNOFF_LOGS)/$(CHANNEL).status
	signoff run signoff/$(TOP).toml $(SIGNOFF_FLAGS) 2>&1 | tee $(SIGNOFF_LOGS)/$(TOP).log; \
	    echo $$? > $(SIGNOFF_LOGS)/$(TOP).status
	{ signoff run signoff/$(ECO_LEVEL).toml $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/$(ECO_LEVEL).log 2>&1; \
	    echo $$? > $(SIGNOFF_LOGS)/$(ECO_LEVEL).status; } & \
	$(MAKE) -k -j $(OWN_CHECK_JOBS) $(FROZEN_OWN_CHECKS) > $(SIGNOFF_LOGS)/own_checks_frozen.log 2>&1; \
	    echo $$? > $(SIGNOFF_LOGS)/own_checks_frozen.status; \
	wait; cat $(SIGNOFF_LOGS)/own_checks_frozen.log $(SIGNOFF_LOGS)/$(ECO_LEVEL).log
	$(MAKE) -k -j $(OWN_CHECK_JOBS) $(ECO_OWN_CHECKS); eco=$$?; \
	    frozen=$$(cat $(SIGNOFF_LOGS)/own_checks_frozen.status); \
	    if [ "$$frozen" = 0 ] && [ $$eco = 0 ]; then echo 0; else echo 1; fi > $(SIGNOFF_LOGS)/own_checks.status
	@scripts/signoff_verdict.sh $(SIGNOFF_LOGS) $(CHANNEL) $(TOP) $(ECO_LEVEL)

# Failing input of the verdict: a level whose last line is SIGNOFF FAIL,
# beside one that passed and own checks that passed
signoff-verdict-selftest:
	@rm -rf build/checks/verdict_bad && mkdir -p build/checks/verdict_bad
	@printf 'PASS  lock\nSIGNOFF PASS level_a: 1 passed\n' > build/checks/verdict_bad/level_a.log
	@echo 0 > build/checks/verdict_bad/level_a.status
	@printf 'FAIL  timing\nSIGNOFF FAIL level_b: 1 failed\n' > build/checks/verdict_bad/level_b.log
	@echo 1 > build/checks/verdict_bad/level_b.status
	@echo 0 > build/checks/verdict_bad/own_checks.status
	@if scripts/signoff_verdict.sh build/checks/verdict_bad level_a level_b > build/checks/verdict_selftest.log 2>&1; then \
	    echo "signoff_verdict passed a level that gave SIGNOFF FAIL"; exit 1; \
	elif grep -q 'verdict: level_b FAIL (SIGNOFF FAIL' build/checks/verdict_selftest.log; then \
	    echo "signoff_verdict fails on a level that gave SIGNOFF FAIL, as it must"; \
	else cat build/checks/verdict_selftest.log; echo "signoff_verdict failed for another reason"; exit 1; fi

# The top's deck with the kit's extra rules, which the release sign-off of
# the top leaves out (decks.extra_rules = false) because they take over an
# hour on a die of this size. The configuration is the top's own with that
# one key turned on; the run has a folder of its own.
DRC_EXTRA = build/signoff_drc_extra

drc-extra-top: top
	@mkdir -p build/checks
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/$(TOP).toml > build/checks/$(TOP)_extra_rules.toml
	@! cmp -s signoff/$(TOP).toml build/checks/$(TOP)_extra_rules.toml || { echo "extra_rules not turned on"; exit 1; }
	signoff run build/checks/$(TOP)_extra_rules.toml --only drc --out $(DRC_EXTRA)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The function checks, the partition through placement with its own checks,
# equivalence of that netlist, and the constraints of both levels.
ci: ci-function check-dither check-dither-selftest ci-channel ci-channel-selftest equiv-channel equiv-channel-selftest ci-early gds-merge-selftest ci-floorplan \
    ci-floorplan-selftest check-antenna-selftest check-reset-x-selftest signoff-verdict-selftest

# The function checks run on the block as delivered, the ECO's patched copy.
# The frozen top's own run of them is left to make signoff, so that CI keeps
# to its 20 minutes.
ci-function: drop-flags-src
	signoff run signoff/$(ECO_LEVEL).toml --only lock,design,bench,coverage,mutants --out build/ci/function

ci-early: $(CB)/place.odb
	$(MAKE) finish views
	$(MAKE) $(TB)/synth.v
	signoff run signoff/$(CHANNEL).toml --early $(CB)/place.def --out build/ci/early_channel
	signoff run signoff/$(TOP).toml --early $(TB)/synth.v --out build/ci/early_top

ci-floorplan: $(CB)/place.odb
	BEFORE_TREE=1 $(call floorplan_check,$(CB)/place.def,flow/$(CHANNEL)/settings.tcl,$(CB)/reports/scan_chains.txt)

# Failing input: the placed partition with one north-row macro turned to FS
ci-floorplan-selftest: $(CB)/place.odb
	@mkdir -p build/checks
	sed '/u_store\.u_ref0\.u_macro /s/) N ;/) FS ;/' $(CB)/place.def > build/checks/floorplan_bad.def
	@! cmp -s $(CB)/place.def build/checks/floorplan_bad.def || { echo "no macro turned"; exit 1; }
	@if BEFORE_TREE=1 $(call floorplan_check,build/checks/floorplan_bad.def,flow/$(CHANNEL)/settings.tcl,$(CB)/reports/scan_chains.txt) \
	    > build/checks/floorplan_selftest.log 2>&1; then \
	    echo "check_floorplan passed a north-row macro turned to FS"; exit 1; \
	elif grep -q 'FAIL  macro u_ref0' build/checks/floorplan_selftest.log; then \
	    echo "check_floorplan fails on a north-row macro turned to FS, as it must"; \
	else tail -5 build/checks/floorplan_selftest.log; echo "check_floorplan failed for another reason"; exit 1; fi

# ----------------------------------------------------------------------------
# README picture
# ----------------------------------------------------------------------------
# doc/layout.png is generated: the final layout of the top as delivered,
# the ECO'd top, as flow/scripts/picture.tcl draws it, copied here so that
# the README shows it (make layout-picture, flow/pendant_demod/drop_flags.mk).

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
HANDOFF = build/handoff

-include flow/handoff.mk

# ----------------------------------------------------------------------------
# The drop_flags ECO on the routed top (release 1.3)
# ----------------------------------------------------------------------------
-include flow/$(TOP)/drop_flags.mk
