# Hand-off views of every level from the signed-off databases, collected
# under build/handoff. Nothing here rebuilds a database: each view comes from
# the rules of flow/backend.mk and flow/top_backend.mk, and a missing or
# empty one stops the target.
HANDOFF := build/handoff
CORNERS := slow typical fast
MODES := func shift

handoff_views = $(1).lef final.gds final.v $(foreach corner,$(CORNERS),$(1)_$(corner).lib \
  $(1)_$(corner)_early.lib final_$(corner).spef)

.PHONY: handoff
handoff: $(foreach level,$(LEVELS),views-$(level) build/$(level)/final.gds)
	set -e; for level in $(LEVELS); do \
	  mkdir -p $(HANDOFF)/$$level; \
	  for view in $$(echo "$(call handoff_views,LEVEL)" | sed "s/LEVEL/$$level/g"); do \
	    test -s build/$$level/$$view || { echo "handoff: build/$$level/$$view is missing or empty"; exit 1; }; \
	    cp build/$$level/$$view $(HANDOFF)/$$level/$$view; \
	  done; \
	  for mode in $(MODES); do \
	    LEVEL=$$level MODE=$$mode CORNER=slow OUT=$(HANDOFF)/$$level/$${level}_$$mode.sdc NUM_CORES=4 \
	      openroad -exit -no_init -no_splash scripts/write_mode_sdc.tcl > $(HANDOFF)/$$level/sdc_$$mode.log 2>&1 || \
	      { tail -20 $(HANDOFF)/$$level/sdc_$$mode.log; exit 1; }; \
	    test -s $(HANDOFF)/$$level/$${level}_$$mode.sdc || { echo "handoff: no $$mode SDC for $$level"; exit 1; }; \
	  done; \
	done
	openroad -exit -no_init -no_splash scripts/pin_order.tcl
	mkdir -p $(HANDOFF)/hold_buffers
	set -e; for level in $(LEVELS); do \
	  LEVEL=$$level STAGE=final OUT=$(HANDOFF)/hold_buffers/$$level.txt \
	    openroad -exit -no_init -no_splash -threads 2 scripts/hold_buffers.tcl > $(HANDOFF)/hold_buffers/$$level.log 2>&1 || \
	    { tail -5 $(HANDOFF)/hold_buffers/$$level.log; exit 1; }; \
	done
	test -s $(HANDOFF)/pin_order/summary.rst
	test -s build/checks/flat_timing/flat_timing_excerpt.txt || \
	  { echo "handoff: no flat timing report; make own-checks writes it"; exit 1; }
	mkdir -p $(HANDOFF)/flat_timing
	cp build/checks/flat_timing/flat_timing_excerpt.txt build/checks/flat_timing/*.crossings \
	  build/checks/flat_timing/*.budgets build/checks/flat_timing/*.minimum build/checks/flat_timing/*.rpt $(HANDOFF)/flat_timing/
	ls -l $(HANDOFF)/*
