# HAND-OFF VIEWS
# The views are written from the leakage ECO's database. VIEWS_DB may name
# another closed database, whose SPEF and GDS lie beside it under its name.
VIEWS_DB ?= build/$(GRADE)_leak/7_leak.odb
VIEWS_SPEF ?= $(VIEWS_DB:.odb=.spef)
VIEWS_GDS ?= $(VIEWS_DB:.odb=.gds)
# Each grade has its views folder and its committed views: build/views and
# views/ for the 1.125 GHz grade, build/views_GRADE and views/GRADE/ for any
# other.
ifeq ($(GRADE),sre)
VIEWS_DIR ?= build/views
COMMITTED_DIR := views
else
VIEWS_DIR ?= build/views_$(GRADE)
COMMITTED_DIR := views/$(GRADE)
endif
VIEW_MODES := func shift
VIEW_CORNERS := SS TT FF
# Views sessions are light and run side by side, so each takes two threads.
VIEWS_OPENROAD := openroad -exit -no_init -threads 2
VIEW_ENV = VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_DIR=$(VIEWS_DIR)

VIEW_MODELS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
MODEL_DIR := $(BUILD)/views_models
CORRELATION_DIR ?= $(CHECKS)/model_correlation

VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .lef .v) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc) \
  $(foreach model,$(VIEW_MODELS),$(VIEWS_DIR)/$(DESIGN)_$(model)_late.lib $(VIEWS_DIR)/$(DESIGN)_$(model)_early.lib) \
  $(VIEWS_DIR)/pin_order.txt

.PHONY: views check-views check-pins check-model-correlation

# SOURCE DATABASE
# The SPEF and GDS are written with the database. Without this rule a
# parallel make in an empty build folder finds no way to make them.
$(VIEWS_SPEF) $(VIEWS_GDS): $(VIEWS_DB) ;

$(VIEWS_DIR)/stamps/source: $(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS_GDS) FORCE
	$(stamp)

$(VIEWS_DIR)/$(DESIGN).gds: $(VIEWS_DIR)/stamps/source
	cp $(VIEWS_GDS) $@

# The kit has one set of extraction rules, so every corner gets the same file.
$(VIEWS_DIR)/$(DESIGN)_%.spef: $(VIEWS_DIR)/stamps/source
	cp $(VIEWS_SPEF) $@

$(VIEWS_DIR)/pin_order.txt: flow/sre/pin_order.txt
	@mkdir -p $(@D)
	cp $< $@

# ABSTRACT AND NETLIST
$(VIEWS_DIR)/stamps/abstract: $(VIEWS_DIR)/stamps/source $(call stage_inputs,flow/stages/views.tcl) FORCE
	$(stamp)

$(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v &: $(VIEWS_DIR)/stamps/abstract
	$(call run_stage,views_abstract,$(VIEW_ENV) $(VIEWS_OPENROAD) flow/stages/views.tcl)

# CONSTRAINTS BY MODE
# Each mode's SDC is written with the slow and fast corners loaded, so that
# the register that each budget names lies near the mean arrival at both. The
# script names the mode's SDC by a variable, so both are listed.
$(VIEWS_DIR)/stamps/timing: $(VIEWS_DIR)/stamps/source $(call stage_inputs,flow/stages/views_timing.tcl) $(SDC) FORCE
	$(stamp)

$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(VIEWS_DIR)/stamps/timing
	$(call run_stage,views_sdc_$*,$(VIEW_ENV) VIEW=sdc MODE=$* CORNERS="SS FF" $(VIEWS_OPENROAD) flow/stages/views_timing.tcl)

# TIMING MODELS
# The writer gives nominal arcs, one session for each model, named
# MODE_CORNER. The block is then timed flat from the database and the nominal
# model in a wrapper, and every arc moves by the difference plus 1 ps. The
# late and early models differ only in clock-to-output.
$(MODEL_DIR)/$(DESIGN)_%.lib: $(VIEWS_DIR)/stamps/timing $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc)
	$(call run_stage,views_model_$*,$(VIEW_ENV) VIEW=model MODE=$(firstword $(subst _, ,$*)) CORNERS=$(lastword $(subst _, ,$*)) MODEL_FILE=$@ $(VIEWS_OPENROAD) flow/stages/views_timing.tcl)

$(VIEWS_DIR)/stamps/arcs: $(VIEWS_DIR)/stamps/source $(call stage_inputs,flow/stages/views_arcs.tcl) flow/lib/model_arcs.py $(SDC) FORCE
	$(stamp)

ARCS_ENV = $(VIEW_ENV) MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) KIT_COPIES=$(BUILD)/views_kit

$(MODEL_DIR)/flat_%.arcs: $(VIEWS_DIR)/stamps/arcs $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc)
	$(call run_stage,views_flat_$*,$(ARCS_ENV) SIDE=flat SOURCE=$(VIEWS_DB) SPEF=$(VIEWS_SPEF) ARCS=$@ $(VIEWS_OPENROAD) flow/stages/views_arcs.tcl)

# The wrapper links without LEF, so it is timed in OpenSTA.
$(MODEL_DIR)/nominal_%.arcs: $(MODEL_DIR)/$(DESIGN)_%.lib $(VIEWS_DIR)/stamps/arcs $(VIEWS_DIR)/$(DESIGN).v
	$(call run_stage,views_nominal_$*,$(ARCS_ENV) SIDE=model MODEL=$< ARCS=$@ sta -no_init -exit -threads 1 flow/stages/views_arcs.tcl)

.SECONDARY: $(foreach model,$(VIEW_MODELS),$(MODEL_DIR)/$(DESIGN)_$(model).lib \
  $(MODEL_DIR)/flat_$(model).arcs $(MODEL_DIR)/nominal_$(model).arcs)

$(VIEWS_DIR)/$(DESIGN)_%_late.lib $(VIEWS_DIR)/$(DESIGN)_%_early.lib: $(MODEL_DIR)/$(DESIGN)_%.lib $(MODEL_DIR)/flat_%.arcs $(MODEL_DIR)/nominal_%.arcs
	python3 flow/lib/model_arcs.py $^ $(VIEWS_DIR)/$(DESIGN)_$*_late.lib $(VIEWS_DIR)/$(DESIGN)_$*_early.lib \
	  $(BUILD)/reports/views_$*_arcs.rpt 1.0

# READ BACK
# Each mode's models are read with the LEF and that mode's SDC, as a top
# would read them, and every model is compared with flat timing.
views: $(VIEW_FILES)
	@status=0; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory check-pins || status=1; \
	$(MAKE) --no-print-directory check-model-correlation || status=1; \
	exit $$status

check-views:
	@status=0; \
	for mode in $(VIEW_MODES); do \
	  VIEWS_DIR=$(VIEWS_DIR) MODE=$$mode CORNERS="$(VIEW_CORNERS)" \
	    openroad -exit -no_init -threads 1 scripts/check_views.tcl || status=1; \
	done; \
	exit $$status

# PINS AGAINST THE 1.125 GHZ GRADE
# Either grade must drop into the same top, so every built abstract keeps the
# committed abstract's pins, outline and pin order exactly.
check-pins:
	python3 scripts/compare_pins.py views/$(DESIGN).lef views/pin_order.txt \
	  $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/pin_order.txt

# MODEL CORRELATION
# The delivered netlist, SPEF and SDC are timed flat and the delivered models
# in a wrapper, twelve sessions side by side. A view set with one model a
# corner, as release 1.0 had, is read as it is.
check-model-correlation:
	@rm -rf $(CORRELATION_DIR) && mkdir -p $(CORRELATION_DIR)
	@for model in $(VIEW_MODELS); do \
	  mode=$${model%_*}; corner=$${model#*_}; \
	  arcs_env="MODE=$$mode CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) KIT_COPIES=$(CORRELATION_DIR)/kit"; \
	  late=$(VIEWS_DIR)/$(DESIGN)_$${model}_late.lib; early=$(VIEWS_DIR)/$(DESIGN)_$${model}_early.lib; \
	  if [ -f $$late ]; then models="MODEL=$$late MODEL_EARLY=$$early"; \
	  else models="MODEL=$(VIEWS_DIR)/$(DESIGN)_$$model.lib"; fi; \
	  env $$arcs_env SIDE=flat SOURCE=$(VIEWS_DIR)/$(DESIGN).v SPEF=$(VIEWS_DIR)/$(DESIGN)_$$corner.spef \
	    ARCS=$(CORRELATION_DIR)/flat_$$model.arcs sta -no_init -exit -threads 1 flow/stages/views_arcs.tcl \
	    > $(CORRELATION_DIR)/flat_$$model.log 2>&1 & \
	  env $$arcs_env SIDE=model $$models ARCS=$(CORRELATION_DIR)/model_$$model.arcs \
	    sta -no_init -exit -threads 1 flow/stages/views_arcs.tcl > $(CORRELATION_DIR)/model_$$model.log 2>&1 & \
	done; wait
	@python3 scripts/model_correlation.py $(VIEWS_DIR) $(CORRELATION_DIR) "$(VIEW_MODES)" "$(VIEW_CORNERS)" \
	  > $(CORRELATION_DIR)/summary.txt; status=$$?; cat $(CORRELATION_DIR)/summary.txt; exit $$status

# COMMITTED VIEWS
# The small text views are kept in views/, where sign-off's rebuilt check
# compares them with those just built.
COMMITTED_VIEWS := $(DESIGN).lef $(foreach mode,$(VIEW_MODES),$(DESIGN)_$(mode).sdc) pin_order.txt \
  $(foreach model,$(VIEW_MODELS),$(DESIGN)_$(model)_late.lib $(DESIGN)_$(model)_early.lib)

.PHONY: update-views
update-views: $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS))
	@mkdir -p $(COMMITTED_DIR)
	cp $^ $(COMMITTED_DIR)/
