# Top back end: scan, clock tree, routing, fill, GDS and hand-off views, on
# the partitions' views, which every stage that times the top reads. Its runs
# keep 12 threads, so that they repeat exactly.
TOP_THREADS := 12
TOP_LIB := $(FLOW_LIB) flow/lib/backend.tcl flow/lib/names.tcl flow/mus_top/setup.tcl flow/mus_top/mus_top.sdc
TOP_VIEWS := $(foreach level,$(PARTITIONS),$(foreach corner,slow typical fast,build/$(level)/$(level)_$(corner).lib \
  build/$(level)/$(level)_$(corner)_early.lib))
TOP_GDS := $(foreach level,$(PARTITIONS),build/$(level)/final.gds)

# openroad run of a top stage: stage, log name, more environment
run_top = $(call run_openroad,mus_top,flow/mus_top/$(1).tcl,$(2),NUM_CORES=$(TOP_THREADS) $(3))

build/mus_top/scan.odb: $(call hash,build/mus_top/place.odb flow/mus_top/scan.tcl flow/lib/scan.tcl $(TOP_LIB) $(TOP_VIEWS))
	$(call run_top,scan,scan)

build/mus_top/cts.odb: $(call hash,build/mus_top/scan.odb flow/mus_top/cts.tcl $(TOP_LIB) $(TOP_VIEWS))
	$(call run_top,cts,cts)

build/mus_top/grt.odb: $(call hash,build/mus_top/cts.odb flow/mus_top/grt.tcl $(TOP_LIB) $(TOP_VIEWS))
	$(call run_top,grt,grt)

build/mus_top/hold_fast.odb: $(call hash,build/mus_top/grt.odb flow/mus_top/hold.tcl $(TOP_LIB) $(TOP_VIEWS))
	$(call run_top,hold,hold_fast,CORNER=fast)

build/mus_top/hold.odb: $(call hash,build/mus_top/hold_fast.odb flow/mus_top/hold.tcl $(TOP_LIB) $(TOP_VIEWS))
	$(call run_top,hold,hold_slow,CORNER=slow)

build/mus_top/route.odb: $(call hash,build/mus_top/hold.odb flow/mus_top/route.tcl flow/lib/route.tcl $(TOP_LIB) $(TOP_VIEWS))
	$(call run_top,route,route)

# hold on the routed top, on its extracted parasitics
build/mus_top/eco.odb: $(call hash,build/mus_top/route.odb flow/eco_extract.tcl flow/mus_top/eco.tcl flow/lib/eco_neighbours.tcl \
  flow/lib/eco.tcl $(TOP_LIB) $(TOP_VIEWS))
	$(call run_openroad,mus_top,flow/eco_extract.tcl,eco_extract,NUM_CORES=$(TOP_THREADS))
	$(call run_change,mus_top,eco,$(call run_top,eco,eco))

# setup on the routed top after the hold change, on its extracted parasitics
build/mus_top/eco_setup.odb: $(call hash,build/mus_top/eco.odb flow/mus_top/eco_setup_extract.tcl \
  flow/mus_top/eco_setup.tcl flow/lib/eco_neighbours.tcl flow/lib/eco.tcl $(TOP_LIB) $(TOP_VIEWS))
	$(call run_openroad,mus_top,flow/mus_top/eco_setup_extract.tcl,eco_setup_extract,NUM_CORES=$(TOP_THREADS))
	$(call run_change,mus_top,eco_setup,$(call run_top,eco_setup,eco_setup))

# hold from the ports in shift mode, against the hand-off constraints' reference register
build/mus_top/eco_ports.odb: $(call hash,build/mus_top/eco_setup.odb flow/mus_top/eco_ports_extract.tcl \
  flow/mus_top/eco_ports.tcl flow/lib/eco_neighbours.tcl flow/lib/eco.tcl $(TOP_LIB) $(TOP_VIEWS))
	$(call run_openroad,mus_top,flow/mus_top/eco_ports_extract.tcl,eco_ports_extract,NUM_CORES=$(TOP_THREADS))
	$(call run_change,mus_top,eco_ports,$(call run_top,eco_ports,eco_ports))

# clock pins of port registers that the tree clocks early, on the routed top
build/mus_top/eco_skew.odb: $(call hash,build/mus_top/eco_ports.odb flow/mus_top/eco_skew_extract.tcl \
  flow/mus_top/eco_skew.tcl flow/lib/eco_neighbours.tcl flow/lib/eco.tcl $(TOP_LIB) $(TOP_VIEWS))
	$(call run_openroad,mus_top,flow/mus_top/eco_skew_extract.tcl,eco_skew_extract,NUM_CORES=$(TOP_THREADS))
	$(call run_change,mus_top,eco_skew,$(call run_top,eco_skew,eco_skew))

build/mus_top/final.odb: $(call hash,build/mus_top/eco_skew.odb flow/mus_top/finish.tcl flow/lib/route.tcl $(TOP_LIB) \
  $(TOP_VIEWS))
	$(call run_top,finish,finish)

build/mus_top/final.def build/mus_top/final.v build/mus_top/final.sdc: build/mus_top/final.odb ;

# The partitions' own streams go into the top's, so that the GDS holds every
# cell that the database places. The stream's LEF paths count from the DEF's
# folder, or the vias are lost. The kit's files are those of the partitions'
# back end in flow/backend.mk.
.SECONDARY: $(TOP_GDS)
build/mus_top/final.gds: $(call hash,build/mus_top/final.odb $(TOP_GDS))
	$(if $(CELL_GDS),,$(error the top's GDS needs the kit's files from flow/backend.mk))
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output build/mus_top/klayout.lyt --reference-dir build/mus_top \
	  --lef-files $(GDS_LEFS) $(foreach level,$(PARTITIONS),build/$(level)/$(level).lef)
	GDS_ALLOW_EMPTY='fakeram.*' $(TIMED) build/mus_top/logs/gds.time klayout -zz \
	  -rd design_name=mus_top -rd in_def=build/mus_top/final.def -rd in_files="$(CELL_GDS) $(TOP_GDS)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$@ -rd tech_file=build/mus_top/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > build/mus_top/logs/gds.log 2>&1 || \
	  { tail -30 build/mus_top/logs/gds.log; rm -f $@; exit 1; }

build/mus_top/mus_top.lef: $(call hash,build/mus_top/final.odb flow/mus_top/views.tcl $(TOP_LIB))
	$(call run_top,views,abstract,VIEW=abstract)

build/mus_top/mus_top_slow.lib build/mus_top/mus_top_typical.lib build/mus_top/mus_top_fast.lib: build/mus_top/mus_top_%.lib: \
  $(call hash,build/mus_top/final.odb flow/mus_top/views.tcl flow/lib/views.tcl $(TOP_LIB) $(TOP_VIEWS))
	$(call run_top,views,views_$*,VIEW=$*)

build/mus_top/mus_top_slow_early.lib: build/mus_top/mus_top_slow.lib ;
build/mus_top/mus_top_typical_early.lib: build/mus_top/mus_top_typical.lib ;
build/mus_top/mus_top_fast_early.lib: build/mus_top/mus_top_fast.lib ;
build/mus_top/final_slow.spef: build/mus_top/mus_top_slow.lib ;
build/mus_top/final_typical.spef: build/mus_top/mus_top_typical.lib ;
build/mus_top/final_fast.spef: build/mus_top/mus_top_fast.lib ;

build/mus_top/reports/final.png: $(call hash,build/mus_top/final.odb flow/image.tcl $(FLOW_LIB))
	$(call run_openroad,mus_top,-gui flow/image.tcl,image_final,QT_QPA_PLATFORM=offscreen STAGE=final)
	mv build/mus_top/final.png $@

.PHONY: scan-mus_top cts-mus_top grt-mus_top route-mus_top eco-mus_top eco_setup-mus_top eco_ports-mus_top eco_skew-mus_top final-mus_top gds-mus_top views-mus_top
scan-mus_top: build/mus_top/scan.odb
cts-mus_top: build/mus_top/cts.odb
grt-mus_top: build/mus_top/grt.odb
route-mus_top: build/mus_top/route.odb
eco-mus_top: build/mus_top/eco.odb
eco_setup-mus_top: build/mus_top/eco_setup.odb
eco_ports-mus_top: build/mus_top/eco_ports.odb
eco_skew-mus_top: build/mus_top/eco_skew.odb
final-mus_top: build/mus_top/final.odb
gds-mus_top: build/mus_top/final.gds
views-mus_top: build/mus_top/mus_top.lef build/mus_top/mus_top_slow.lib build/mus_top/mus_top_typical.lib \
  build/mus_top/mus_top_fast.lib \
  build/mus_top/final.gds build/mus_top/reports/final.png

# the west end of the top's crossbar row, where the ingress registers crowd;
# HEATMAP names a heat map of the viewer, for example "Routing Congestion"
build/mus_top/reports/west_row_%.png: $(call hash,build/mus_top/%.odb flow/row_image.tcl $(FLOW_LIB))
	$(call run_openroad,mus_top,-gui flow/row_image.tcl,image_west_row_$*,QT_QPA_PLATFORM=offscreen STAGE=$*)

.PHONY: pictures
pictures: $(foreach level,$(LEVELS),build/$(level)/reports/final.png) build/mus_top/reports/west_row_final.png \
  build/mus_top/reports/west_row_grt.png
