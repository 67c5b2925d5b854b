# TOP-LEVEL TRIAL
# The hand-off views are read as an integrator would: a generated top with a
# port register on every data pin of one sre instance, placed, clocked,
# routed to the abstract's pins and timed with the late and early models.
# TOP_VIEWS names the views to try. FLAT_VIEWS, which must hold the netlist
# and SPEF of the same database, times the same top with the block flat.
TOP_BUILD := $(BUILD)_top
TOP_VIEWS ?= views
FLAT_VIEWS ?= build/views
TOP_ENV = TOP_DIR=$(TOP_BUILD) VIEWS_DIR=$(TOP_VIEWS)

.PHONY: top-trial top-trial-flat

top-trial:
	@rm -rf $(TOP_BUILD) && mkdir -p $(TOP_BUILD)
	python3 scripts/top_trial/top_netlist.py $(TOP_VIEWS)/sre.lef $(TOP_VIEWS)/pin_order.txt $(TOP_BUILD)/sre_top.v
	@echo "top_place: $(TOP_BUILD)/place.log"
	@$(TOP_ENV) openroad -exit -no_init -threads 4 scripts/top_trial/place.tcl > $(TOP_BUILD)/place.log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/place.log; exit 1)
	@grep '^TOP' $(TOP_BUILD)/place.log
	@echo "top_route: $(TOP_BUILD)/route.log"
	@$(TOP_ENV) ROUTE_DB=$(TOP_BUILD)/sre_top_placed.odb ROUTE_PASS=first openroad -exit -no_init -threads 4 \
	  scripts/top_trial/route.tcl > $(TOP_BUILD)/route.log 2>&1 || (tail -20 $(TOP_BUILD)/route.log; exit 1)
	@grep '^TOP' $(TOP_BUILD)/route.log
	@if [ -f $(TOP_BUILD)/sre_top_repaired.odb ]; then \
	  echo "top_route_repaired: $(TOP_BUILD)/route_repaired.log"; \
	  $(TOP_ENV) ROUTE_DB=$(TOP_BUILD)/sre_top_repaired.odb ROUTE_PASS=second openroad -exit -no_init -threads 4 \
	    scripts/top_trial/route.tcl > $(TOP_BUILD)/route_repaired.log 2>&1 || { tail -20 $(TOP_BUILD)/route_repaired.log; exit 1; }; \
	  grep '^TOP' $(TOP_BUILD)/route_repaired.log; \
	fi
	python3 scripts/top_trial/pin_reach.py $(TOP_BUILD)/block_pins.txt $(TOP_BUILD)/sre_top.def
	@echo "top_timing_model: $(TOP_BUILD)/timing_model.log"
	@$(TOP_ENV) BLOCK_VIEW=model sta -no_init -exit -threads 4 scripts/top_trial/timing.tcl > $(TOP_BUILD)/timing_model.log 2>&1; \
	  status=$$?; grep '^TOP' $(TOP_BUILD)/timing_model.log; exit $$status

# The flat run reads the routed top of top-trial. It stops at its
# parasitic annotation check while the top and the block come as two SPEF
# files, because the second read of a corner replaces the first.
top-trial-flat:
	@for file in sre.v sre_SS.spef sre_FF.spef; do \
	  test -s $(FLAT_VIEWS)/$$file || { echo "top-trial-flat: $(FLAT_VIEWS)/$$file is missing"; exit 1; }; \
	done
	@test -s $(TOP_BUILD)/slack_model.txt || { echo "top-trial-flat: run make top-trial first"; exit 1; }
	@echo "top_timing_flat: $(TOP_BUILD)/timing_flat.log"
	@TOP_DIR=$(TOP_BUILD) VIEWS_DIR=$(FLAT_VIEWS) BLOCK_VIEW=flat sta -no_init -exit -threads 4 scripts/top_trial/timing.tcl \
	  > $(TOP_BUILD)/timing_flat.log 2>&1; status=$$?; grep '^TOP' $(TOP_BUILD)/timing_flat.log; exit $$status
	python3 scripts/top_trial/compare_slack.py $(TOP_BUILD)/slack_model.txt $(TOP_BUILD)/slack_flat.txt
