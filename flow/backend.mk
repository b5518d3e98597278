# Partition back end: scan, clock tree, routing, fill, GDS and hand-off views.
# Each level's runs keep their thread count, so that they repeat exactly.
BACKEND_THREADS_sig_bank := 12
BACKEND_THREADS_correlator := 6
BACKEND_LIB := $(FLOW_LIB) flow/lib/backend.tcl
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

.PHONY: backend-all views-all

# openroad run of a back-end stage: level, stage, log name, more environment
run_backend = mkdir -p build/$(1)/logs build/$(1)/reports && \
  LEVEL=$(1) NUM_CORES=$(BACKEND_THREADS_$(1)) $(4) $(TIMED) build/$(1)/logs/$(3).time \
  openroad -exit -no_init -threads $(BACKEND_THREADS_$(1)) flow/$(1)/$(2).tcl > build/$(1)/logs/$(3).log 2>&1 || \
  { tail -30 build/$(1)/logs/$(3).log; exit 1; }

define backend_rules
build/$(1)/scan.odb: $(call hash,build/$(1)/place.odb flow/$(1)/scan.tcl flow/$(1)/setup.tcl flow/$(1)/$(1).sdc flow/lib/scan.tcl $(BACKEND_LIB))
	$(call run_backend,$(1),scan,scan)

build/$(1)/cts.odb: $(call hash,build/$(1)/scan.odb flow/$(1)/cts.tcl flow/$(1)/setup.tcl flow/$(1)/$(1).sdc $(BACKEND_LIB))
	$(call run_backend,$(1),cts,cts)

build/$(1)/grt.odb: $(call hash,build/$(1)/cts.odb flow/$(1)/grt.tcl flow/$(1)/setup.tcl flow/$(1)/$(1).sdc $(BACKEND_LIB))
	$(call run_backend,$(1),grt,grt)

build/$(1)/route.odb: $(call hash,build/$(1)/grt.odb flow/$(1)/route.tcl flow/$(1)/setup.tcl $(BACKEND_LIB))
	$(call run_backend,$(1),route,route)

build/$(1)/final.odb: $(call hash,build/$(1)/route.odb flow/$(1)/finish.tcl flow/$(1)/setup.tcl flow/$(1)/$(1).sdc $(BACKEND_LIB))
	$(call run_backend,$(1),finish,finish)

build/$(1)/final.def build/$(1)/final.v: build/$(1)/final.odb ;

# The stream's LEF paths count from the DEF's folder, or the vias are lost.
build/$(1)/final.gds: $(call hash,build/$(1)/final.odb)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output build/$(1)/klayout.lyt --reference-dir build/$(1) --lef-files $(GDS_LEFS)
	GDS_ALLOW_EMPTY='fakeram.*' $(TIMED) build/$(1)/logs/gds.time klayout -zz \
	  -rd design_name=$(1) -rd in_def=build/$(1)/final.def -rd in_files="$(CELL_GDS)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$$@ -rd tech_file=build/$(1)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > build/$(1)/logs/gds.log 2>&1 || \
	  { tail -30 build/$(1)/logs/gds.log; rm -f $$@; exit 1; }

build/$(1)/$(1).lef: $(call hash,build/$(1)/final.odb flow/$(1)/views.tcl $(BACKEND_LIB))
	$(call run_backend,$(1),views,abstract,VIEW=abstract)

build/$(1)/$(1)_slow.lib build/$(1)/$(1)_typical.lib build/$(1)/$(1)_fast.lib: build/$(1)/$(1)_%.lib: \
  $(call hash,build/$(1)/final.odb flow/$(1)/views.tcl flow/$(1)/$(1).sdc $(BACKEND_LIB) flow/lib/views.tcl)
	$(call run_backend,$(1),views,views_$$*,VIEW=$$*)

build/$(1)/$(1)_slow_early.lib: build/$(1)/$(1)_slow.lib ;
build/$(1)/$(1)_typical_early.lib: build/$(1)/$(1)_typical.lib ;
build/$(1)/$(1)_fast_early.lib: build/$(1)/$(1)_fast.lib ;
build/$(1)/final_slow.spef: build/$(1)/$(1)_slow.lib ;
build/$(1)/final_typical.spef: build/$(1)/$(1)_typical.lib ;
build/$(1)/final_fast.spef: build/$(1)/$(1)_fast.lib ;
build/$(1)/final.sdc: build/$(1)/$(1)_slow.lib ;

build/$(1)/reports/final.png: $(call hash,build/$(1)/final.odb flow/image.tcl $(FLOW_LIB))
	$(call run_openroad,$(1),-gui flow/image.tcl,image_final,QT_QPA_PLATFORM=offscreen STAGE=final)
	mv build/$(1)/final.png $$@

.PHONY: scan-$(1) cts-$(1) grt-$(1) route-$(1) final-$(1) gds-$(1) views-$(1)
scan-$(1): build/$(1)/scan.odb
cts-$(1): build/$(1)/cts.odb
grt-$(1): build/$(1)/grt.odb
route-$(1): build/$(1)/route.odb
final-$(1): build/$(1)/final.odb
gds-$(1): build/$(1)/final.gds
views-$(1): build/$(1)/$(1).lef build/$(1)/$(1)_slow.lib build/$(1)/$(1)_typical.lib build/$(1)/$(1)_fast.lib \
  build/$(1)/final.gds build/$(1)/reports/final.png
endef
$(foreach level,$(PARTITIONS),$(eval $(call backend_rules,$(level))))

# A routed change that stopped on a pin without an access point has listed
# the pin (route_change, flow/lib/eco_neighbours.tcl) and runs again, up to
# five more times; the log of each failed run is kept under its number. In the
# bank's first change each run met one new pin in the route's third iteration.
# level, log name, openroad run
run_change = rm -f build/$(1)/reports/no_access.pins && \
  for try in 1 2 3 4 5 6; do \
    listed=$$(cat build/$(1)/reports/no_access.pins 2> /dev/null | wc -l); \
    ( $(3) ) && break; \
    mv build/$(1)/logs/$(2).log build/$(1)/logs/$(2).try$$try.log; \
    [ $$try -lt 6 ] && [ $$(cat build/$(1)/reports/no_access.pins 2> /dev/null | wc -l) -gt $$listed ] || exit 1; \
  done

# The bank's engineering change on its routed database (flow/sig_bank/eco.tcl),
# on 8 threads of its own, after the extraction that it reads.
build/sig_bank/eco.odb: $(call hash,build/sig_bank/route.odb flow/eco_extract.tcl flow/sig_bank/eco.tcl \
  flow/lib/eco.tcl flow/lib/eco_neighbours.tcl flow/lib/route.tcl flow/sig_bank/setup.tcl flow/sig_bank/sig_bank.sdc \
  $(BACKEND_LIB))
	$(call run_openroad,sig_bank,flow/eco_extract.tcl,eco_extract,NUM_CORES=8)
	$(call run_change,sig_bank,eco,$(call run_openroad,sig_bank,flow/sig_bank/eco.tcl,eco,NUM_CORES=8))

# and a second change on that (flow/sig_bank/eco2.tcl)
build/sig_bank/eco2.odb: $(call hash,build/sig_bank/eco.odb flow/sig_bank/eco2.tcl flow/lib/eco.tcl \
  flow/lib/eco_neighbours.tcl flow/sig_bank/setup.tcl flow/sig_bank/sig_bank.sdc $(BACKEND_LIB))
	$(call run_change,sig_bank,eco2,$(call run_openroad,sig_bank,flow/sig_bank/eco2.tcl,eco2,NUM_CORES=12))

build/sig_bank/final.odb: $(call hash,flow/lib/names.tcl build/sig_bank/eco2.odb flow/lib/eco.tcl flow/lib/eco_neighbours.tcl)
build/correlator/final.odb: $(call hash,flow/lib/names.tcl)

backend-all views-all: $(foreach level,$(PARTITIONS),views-$(level))
