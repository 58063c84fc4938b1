# ============================================================================
# equiv.mk : eqcheck of the placed channel partition against RTL
# ============================================================================
# The Makefile includes this file after the channel's rules, because the
# prerequisites below need CHANNEL and CB when the file is read.

EQUIV_STAGE    ?= place
EQUIV_DIR      ?= build/equiv
EQUIV_WORK      = $(EQUIV_DIR)/$(CHANNEL)
EQUIV_MUTANT    = $(EQUIV_DIR)/$(CHANNEL)_mutant
EQUIV_THREADS  ?= 4
EQUIV_BUDGET_S ?= 600
EQUIV_LIBS      = $(SLOW_CELL_LIBS) $(SLOW_MACRO_LIBS)
EQUIV_CLOCKS    = $(shell python3 -c 'import json,sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' designs/$(CHANNEL).json)

# Scan stays off and the test mode too, as in the func mode's case analysis.
# The RTL ties the scan outputs low, so they are compared in neither design.
# test_mode only selects the regional reset bypass; held free, the library
# mux on each regional clear may pulse as test_mode changes, which the
# golden's ideal mux cannot, and the check ends without an answer. The
# bypass itself is exercised by the scan capture simulation, not here.
EQUIV_HELD     ?= scan_en=0 test_mode=0
EQUIV_UNSEEN   ?= scan_out

# $(call equiv_inputs,WORK): netlist of the stage's database and RTL reference
define equiv_inputs
	@test -s $(CB)/$(EQUIV_STAGE).odb || { echo "equiv: $(CB)/$(EQUIV_STAGE).odb is missing"; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)/in $(1)/logs
	$(call layout_env,$(CHANNEL),$(CB)) NETLIST_STAGE=$(EQUIV_STAGE) NETLIST_FILE=$(1)/$(EQUIV_STAGE).v \
	    $(PNR_RUN) $(SCRIPTS)/write_netlist.tcl > $(1)/logs/netlist.log 2>&1 || \
	    { tail -20 $(1)/logs/netlist.log; exit 1; }
	TMPDIR=/tmp $(SYNTH) ref --top $(CHANNEL) $(addprefix --lib ,$(EQUIV_LIBS)) --ignore-assertions \
	    $(addprefix --remove-port ,$(EQUIV_UNSEEN)) --threads $(EQUIV_THREADS) \
	    --findings $(1)/in/reference.findings -o $(1)/in/reference.v $(CHANNEL_RTL) \
	    > $(1)/logs/reference.log 2>&1 || { tail -20 $(1)/logs/reference.log; exit 1; }
endef

# $(call equiv_job,WORK,NETLIST): job file and the netlist's copy under WORK/in
# eqcheck refuses paths through the build link, so WORK is resolved.
define equiv_job
	python3 tools/equiv_job.py --work "$$(realpath $(1))" --reference $(1)/in/reference.v \
	    --netlist $(2) --top $(CHANNEL) $(addprefix --lib ,$(EQUIV_LIBS)) \
	    $(addprefix --clock ,$(EQUIV_CLOCKS)) $(addprefix --constant ,$(EQUIV_HELD)) \
	    $(addprefix --remove-output ,$(EQUIV_UNSEEN)) --threads $(EQUIV_THREADS) --budget-s $(EQUIV_BUDGET_S)
endef

.PHONY: equiv-channel equiv-channel-selftest

# Only exit 0 passes, because a real fault can also end as 2 (no answer).
equiv-channel: $(CB)/$(EQUIV_STAGE).odb
	$(call equiv_inputs,$(EQUIV_WORK))
	$(call equiv_job,$(EQUIV_WORK),$(EQUIV_WORK)/$(EQUIV_STAGE).v)
	(cd "$$(realpath $(EQUIV_WORK))" && $(EQUIV_RUN) job.yaml > logs/check.log 2>&1) || \
	    { tail -8 $(EQUIV_WORK)/logs/check.log; echo "equiv: $(CHANNEL) $(EQUIV_STAGE) netlist not proved"; exit 1; }
	@grep -h 'Verdict:' $(EQUIV_WORK)/logs/check.log

# The check must fail on a netlist with one gate's function changed.
equiv-channel-selftest: $(CB)/$(EQUIV_STAGE).odb
	$(call equiv_inputs,$(EQUIV_MUTANT))
	python3 tests/faults/mutate_netlist.py $(EQUIV_MUTANT)/$(EQUIV_STAGE).v $(EQUIV_MUTANT)/mutant.v
	$(call equiv_job,$(EQUIV_MUTANT),$(EQUIV_MUTANT)/mutant.v)
	@status=0; (cd "$$(realpath $(EQUIV_MUTANT))" && $(EQUIV_RUN) job.yaml > logs/check.log 2>&1) || status=$$?; \
	grep -h 'Verdict:' $(EQUIV_MUTANT)/logs/check.log; \
	if [ $$status -eq 1 ]; then echo "equivalence check fails on a changed gate, as it must"; \
	else echo "equivalence check ended with exit $$status on a changed gate, not 1"; exit 1; fi
