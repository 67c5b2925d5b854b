LEAK_BUILD := build/$(GRADE)_leak

.PHONY: leak-eco signoff-leak compare-slack

# LEAKAGE ECO
# The closed database's LVT cells go to RVT where timing allows, and in the
# 1.25 GHz grade its SLVT cells first go to LVT. The ECO runs in four
# sessions: shift mode marks the cells near its own worst paths, functional
# mode picks the swaps among the rest, shift mode takes back any swap that
# lost slack there, and functional mode times what stands and writes the
# database, its views and the GDS. The stage names the mode's SDC by a
# variable, so both are listed.
LEAK_STAGE = env STEP=$(1) LEAK_DIR=$(LEAK_BUILD) $(OPENROAD) flow/stages/leak_eco.tcl

$(LEAK_BUILD)/stamps/leak_eco: $(BUILD)/6_final.odb $(call stage_inputs,flow/stages/leak_eco.tcl) $(SDC) FORCE
	$(stamp)

$(LEAK_BUILD)/7_leak.odb: $(LEAK_BUILD)/stamps/leak_eco
	$(call run_stage,7_leak_shift_window,$(call LEAK_STAGE,shift_window))
	$(call run_stage,7_leak_func_swaps,$(call LEAK_STAGE,func_swaps))
	$(call run_stage,7_leak_shift_check,$(call LEAK_STAGE,shift_check))
	$(call run_stage,7_leak_func_check,$(call LEAK_STAGE,func_check))
	@cat $(LEAK_BUILD)/reports/7_leak_func_check.rpt

leak-eco: $(LEAK_BUILD)/7_leak.odb

# SLACK AGAINST THE CLOSED DATABASE
CLOSED_DB ?= $(BUILD)/6_final.odb
CLOSED_SPEF ?= $(BUILD)/6_final.spef
ECO_DB ?= $(LEAK_BUILD)/7_leak.odb
ECO_SPEF ?= $(LEAK_BUILD)/7_leak.spef

compare-slack:
	CLOSED_DB=$(CLOSED_DB) CLOSED_SPEF=$(CLOSED_SPEF) ECO_DB=$(ECO_DB) ECO_SPEF=$(ECO_SPEF) \
	  openroad -exit -no_init scripts/compare_slack.tcl

# SIGN-OFF OF THE ECO
# Every check runs, and the target fails if any of them failed.
signoff-leak: $(LEAK_BUILD)/7_leak.odb
	@status=0; \
	signoff run signoff/$(GRADE)_leak.toml $(SIGNOFF_ARGS) -D closed=$(BUILD) -D leak=$(LEAK_BUILD) --out build/signoff/$(GRADE)_leak || status=1; \
	LEAKAGE_ECO=1 $(MAKE) --no-print-directory check-vt-mix DB=$(LEAK_BUILD)/7_leak.odb || status=1; \
	$(MAKE) --no-print-directory check-floorplan DB=$(LEAK_BUILD)/7_leak.odb || status=1; \
	$(MAKE) --no-print-directory compare-slack || status=1; \
	exit $$status
