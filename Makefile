DESIGN := sre

# SPEED GRADE
# GRADE names the speed grade: sre (1.125 GHz) or sre_1g25 (1.25 GHz). It is
# the one setting that selects the grade: the build folder, the sign-off
# configurations, and through SRE_GRADE the period and budgets of the SDCs
# (constraints/sre_grade.tcl) and the grade's flow settings (flow/sre/setup.tcl).
GRADES := sre sre_1g25
GRADE ?= sre
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE must be one of: $(GRADES))
endif
export SRE_GRADE := $(GRADE)
BUILD := build/$(GRADE)
CHECKS := build/checks/$(GRADE)
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
export FLOW_HOME ?= /opt/orfs/flow

YOSYS := yosys
OPENROAD := openroad -exit -no_init -threads 8
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := constraints/sre_func.sdc constraints/sre_shift.sdc
SETUP := flow/sre/setup.tcl flow/lib/kit.tcl
OPENROAD_LIB := $(SETUP) flow/lib/openroad.tcl

.PHONY: all synth floorplan gplace place cts grt route eco final signoff signoff-grade $(addprefix signoff-,$(GRADES)) ci-grade $(addprefix ci-,$(GRADES)) \
  check-scan check-reset check-vt-mix check-clock-tree ci ci-flow check-constraints check-floorplan early clean FORCE
all: place

# CONTENT STAMPS
# A stage's stamp holds the checksums of its inputs and is rewritten only when
# one of them changed, so a stage reruns on new content and never on a date.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A stage's scripts are found by following its script's references to other
# project files (scripts/stage_inputs.py). A named file that is missing leaves
# a prerequisite that no rule makes, so make stops.
stage_inputs = $(shell python3 scripts/stage_inputs.py $(1) || echo stage-input-missing)

define run_stage
	@mkdir -p $(LOGS)
	@echo "$(1): $(LOGS)/$(1).log"
	@STAGE_DIR=$(BUILD) RTL_FILES="$(RTL)" $(2) > $(LOGS)/$(1).log 2>&1 \
	  || (tail -20 $(LOGS)/$(1).log; exit 1)
endef

# SYNTHESIS
$(STAMPS)/synth: design.json $(RTL) $(call stage_inputs,flow/stages/synth.tcl) FORCE
	$(stamp)

$(BUILD)/1_synth.v: $(STAMPS)/synth
	$(call run_stage,1_synth,$(YOSYS) -c flow/stages/synth.tcl)
	@grep -E "cells$$|Chip area" $(BUILD)/reports/synth_stat.txt

synth: $(BUILD)/1_synth.v

# FLOORPLAN AND POWER GRID
$(STAMPS)/floorplan: $(BUILD)/1_synth.v $(call stage_inputs,flow/stages/floorplan.tcl) FORCE
	$(stamp)

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	$(call run_stage,2_floorplan,$(OPENROAD) flow/stages/floorplan.tcl)

floorplan: $(BUILD)/2_floorplan.odb

# GLOBAL PLACEMENT, SCAN AND PORT BUFFERS
$(STAMPS)/gplace: $(BUILD)/2_floorplan.odb $(call stage_inputs,flow/stages/global_place.tcl) FORCE
	$(stamp)

$(BUILD)/3_1_gplace.odb: $(STAMPS)/gplace
	$(call run_stage,3_1_gplace,$(OPENROAD) flow/stages/global_place.tcl)

gplace: $(BUILD)/3_1_gplace.odb

# REPAIR AND DETAILED PLACEMENT
$(STAMPS)/place: $(BUILD)/3_1_gplace.odb $(call stage_inputs,flow/stages/place.tcl) FORCE
	$(stamp)

$(BUILD)/3_place.odb: $(STAMPS)/place
	$(call run_stage,3_place,$(OPENROAD) flow/stages/place.tcl)

place: $(BUILD)/3_place.odb

# CLOCK TREE
$(STAMPS)/cts: $(BUILD)/3_place.odb $(call stage_inputs,flow/stages/cts.tcl) $(call stage_inputs,flow/stages/cts_mirror.tcl) FORCE
	$(stamp)

# The tree is built in one session and mirrored in a second, which reads the
# tree's saved database (flow/stages/cts_mirror.tcl says why).
$(BUILD)/4_cts.odb: $(STAMPS)/cts
	$(call run_stage,4_1_cts,$(OPENROAD) flow/stages/cts.tcl)
	$(call run_stage,4_cts,$(OPENROAD) flow/stages/cts_mirror.tcl)

cts: $(BUILD)/4_cts.odb

# GLOBAL ROUTE AND TIMING REPAIR
$(STAMPS)/grt: $(BUILD)/4_cts.odb $(call stage_inputs,flow/stages/global_route.tcl) FORCE
	$(stamp)

$(BUILD)/5_1_grt.odb: $(STAMPS)/grt
	$(call run_stage,5_1_grt,$(OPENROAD) flow/stages/global_route.tcl)

grt: $(BUILD)/5_1_grt.odb

# DETAILED ROUTE
# The detailed router holds about 22 GB, so grades built side by side take
# turns in the route and ECO stages.
ROUTE_LOCK := flock build/route.lock

$(STAMPS)/route: $(BUILD)/5_1_grt.odb $(call stage_inputs,flow/stages/route.tcl) FORCE
	$(stamp)

$(BUILD)/5_route.odb: $(STAMPS)/route
	$(call run_stage,5_route,$(ROUTE_LOCK) $(OPENROAD) flow/stages/route.tcl)

route: $(BUILD)/5_route.odb

# ECO ON THE ROUTED DATABASE
# Timing is repaired on extracted parasitics, and the nets that the route's
# markers name are routed again.
$(STAMPS)/eco: $(BUILD)/5_route.odb $(call stage_inputs,flow/stages/eco.tcl) FORCE
	$(stamp)

$(BUILD)/5_2_eco.odb: $(STAMPS)/eco
	$(call run_stage,5_2_eco,$(ROUTE_LOCK) $(OPENROAD) flow/stages/eco.tcl)

eco: $(BUILD)/5_2_eco.odb

# FILL, VIEWS AND STREAM
# The stage writes the database, DEF and netlist, streams the GDS with
# KLayout and draws the layout picture.
$(STAMPS)/final: $(BUILD)/5_2_eco.odb $(call stage_inputs,flow/stages/final.tcl) FORCE
	$(stamp)

$(BUILD)/6_final.odb: $(STAMPS)/final
	$(call run_stage,6_final,$(OPENROAD) flow/stages/final.tcl)

final: $(BUILD)/6_final.odb

# CHECKS
# DB names the database to check: the placed one by default, the globally
# placed one in CI.
DB ?= $(BUILD)/3_place.odb

check-constraints:
	@mkdir -p $(LOGS)
	DB=$(DB) MODE=func SDC=constraints/sre_func.sdc openroad -exit -no_init scripts/check_constraints.tcl
	DB=$(DB) MODE=shift SDC=constraints/sre_shift.sdc openroad -exit -no_init scripts/check_constraints.tcl

check-floorplan:
	DB=$(DB) openroad -exit -no_init scripts/check_floorplan.tcl

check-scan:
	WORK=$(CHECKS)/scan_shift scripts/scan_shift/run.sh $(DB) $(BUILD)/reports/scan_chains.txt

check-reset:
	WORK=$(CHECKS)/reset_sim RTL_ROOT=. scripts/reset_sim/run.sh

check-vt-mix:
	DB=$(DB) openroad -exit -no_init scripts/check_vt_mix.tcl

# Insertion delay at the registers is held to half the period and skew to a
# tenth of it, at each corner, from the grade's period (the check reads it
# from the SDC when the limits are not given). CTS_SPEF may name the
# database's extracted parasitics, else they are estimated from placement.
CTS_DB ?= $(BUILD)/4_cts.odb
CTS_SPEF ?=
LATENCY_LIMIT_PS ?=
SKEW_LIMIT_PS ?=

check-clock-tree:
	DB=$(CTS_DB) SPEF=$(CTS_SPEF) LATENCY_LIMIT_PS=$(LATENCY_LIMIT_PS) SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) \
	  openroad -exit -no_init scripts/check_clock_tree.tcl

# Each check above must fail on a bad input. The inputs are made in
# build/checks/bad_inputs from DB, which must be placed and have no clock tree.
# The chain-end moves that the clock tree stage makes are tried on every
# chain of a placed database, and each chain is traced again.
.PHONY: check-chain-end-moves
check-chain-end-moves:
	DB=$(DB) openroad -exit -no_init -threads 1 scripts/chain_end_moves.tcl

.PHONY: check-bad-inputs
check-bad-inputs:
	DB=$(DB) scripts/bad_inputs.sh

ci-flow: $(BUILD)/3_1_gplace.odb
	$(MAKE) --no-print-directory check-constraints check-floorplan DB=$(BUILD)/3_1_gplace.odb

# CONTINUOUS INTEGRATION
# Each grade runs through global placement, and sign-off's early checks judge
# that database. The placed netlist is proved against the RTL. At global
# placement the tie net that the RTL's scan_out[0] drove still has the port's
# name, and the written netlist confuses the two; placement's tie repair
# renames it. The two grades run side by side.
ci:
	$(MAKE) --no-print-directory -j 2 --output-sync=recurse $(addprefix ci-,$(GRADES))

$(addprefix ci-,$(GRADES)): ci-%:
	$(MAKE) --no-print-directory GRADE=$* ci-grade

ci-grade: ci-flow $(BUILD)/3_place.odb
	$(MAKE) --no-print-directory check-chain-end-moves DB=$(BUILD)/3_place.odb
	signoff run signoff/$(GRADE).toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-$(GRADE)
	signoff run signoff/$(GRADE).toml -D layout=3_place --only size,equiv,rtl -j 8 --out build/signoff/ci-netlist-$(GRADE)
	signoff run signoff/$(GRADE).toml --early $(BUILD)/3_1_gplace.odb --out build/signoff/ci-early-$(GRADE)

# SIGN-OFF
# A clean checkout is built to GDS, the sign-off command judges it, and the
# project's own checks run on the final database. The leakage ECO follows,
# the hand-off views are written from its database, and its own sign-off
# run, which compares the committed views with them, and checks close the
# target. Every check runs, and the target fails if any of them failed.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv, which
# later runs of the same design must then match.
SIGNOFF_ARGS ?=

signoff:
	$(MAKE) --no-print-directory -j 2 --output-sync=line $(addprefix signoff-,$(GRADES))

$(addprefix signoff-,$(GRADES)): signoff-%:
	$(MAKE) --no-print-directory GRADE=$* signoff-grade

signoff-grade: $(BUILD)/6_final.odb
	@status=0; \
	signoff run signoff/$(GRADE).toml $(SIGNOFF_ARGS) --out build/signoff/$(GRADE) || status=1; \
	$(MAKE) --no-print-directory check-scan DB=$(BUILD)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory check-reset || status=1; \
	$(MAKE) --no-print-directory check-floorplan DB=$(BUILD)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory check-vt-mix DB=$(BUILD)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory check-clock-tree CTS_DB=$(BUILD)/6_final.odb \
	  CTS_SPEF=$(BUILD)/6_final.spef || status=1; \
	$(MAKE) -j 6 --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory signoff-leak || status=1; \
	exit $$status

# LEAKAGE ECO AND HAND-OFF VIEWS
-include make/*.mk

early: $(BUILD)/3_place.odb
	signoff run signoff/$(GRADE).toml --early $(BUILD)/3_place.odb --out build/signoff/early-$(GRADE)

clean:
	rm -rf $(BUILD)
