# HAND-OFF VIEWS
# The views are written from the leakage ECO's database. VIEWS_DB may name
# another closed database, whose SPEF and GDS lie beside it under its name.
VIEWS_DB ?= build/$(DESIGN)_leak/7_leak.odb
VIEWS_SPEF ?= $(VIEWS_DB:.odb=.spef)
VIEWS_GDS ?= $(VIEWS_DB:.odb=.gds)
VIEWS_DIR ?= build/views
VIEW_MODES := func shift
VIEW_CORNERS := SS TT FF
VIEW_ENV = VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_DIR=$(VIEWS_DIR)

VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .lef .v) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(mode)_$(corner).lib)) \
  $(VIEWS_DIR)/pin_order.txt

.PHONY: views check-views

# SOURCE DATABASE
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
	$(call run_stage,views_abstract,$(VIEW_ENV) $(OPENROAD) flow/stages/views.tcl)

# CONSTRAINTS BY MODE
# Each mode's SDC is written with the slow and fast corners loaded, so that
# the register that each budget names lies near the mean arrival at both. The
# script names the mode's SDC by a variable, so both are listed.
$(VIEWS_DIR)/stamps/timing: $(VIEWS_DIR)/stamps/source $(call stage_inputs,flow/stages/views_timing.tcl) $(SDC) FORCE
	$(stamp)

$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(VIEWS_DIR)/stamps/timing
	$(call run_stage,views_sdc_$*,$(VIEW_ENV) VIEW=sdc MODE=$* CORNERS="SS FF" $(OPENROAD) flow/stages/views_timing.tcl)

# TIMING MODELS
# One session for each model, named MODE_CORNER.
$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DIR)/stamps/timing $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc)
	$(call run_stage,views_model_$*,$(VIEW_ENV) VIEW=model MODE=$(firstword $(subst _, ,$*)) CORNERS=$(lastword $(subst _, ,$*)) $(OPENROAD) flow/stages/views_timing.tcl)

# READ BACK
# Each mode's models are read with the LEF and that mode's SDC, as a top
# would read them.
views: $(VIEW_FILES)
	$(MAKE) --no-print-directory check-views

check-views:
	@status=0; \
	for mode in $(VIEW_MODES); do \
	  VIEWS_DIR=$(VIEWS_DIR) MODE=$$mode CORNERS="$(VIEW_CORNERS)" \
	    openroad -exit -no_init -threads 1 scripts/check_views.tcl || status=1; \
	done; \
	exit $$status
