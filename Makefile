export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
export NUM_CORES ?= 4
SHELL := /bin/bash

PARTITIONS := sig_bank correlator
LEVELS := $(PARTITIONS) mus_top
PLATFORM_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: all synth-all floorplan-all pdn-all place-all images check-floorplan \
  check-floorplan-damaged clean FORCE
.DELETE_ON_ERROR:
all: place-all

# A stage is redone when the content of an input changes: each input has a
# hash file that is rewritten only when its md5 differs.
hash = $(patsubst %,build/hash/%.md5,$(1))

build/hash/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $* | cmp -s - $@ || md5sum $* > $@

FORCE:

# run-time copies of the kit's liberty, unzipped
build/lib/.copied:
	@mkdir -p $(@D)
	for file in $(PLATFORM_LIBS)/asap7sc7p5t_*_{RVT,SLVT}_{SS,FF,TT}_nldm_{211120,220122,220123}.lib* \
	    $(PLATFORM_LIBS)/fakeram_256x{128,64}.lib; do \
	  name=$$(basename $$file .gz); \
	  case $$file in *.gz) gunzip -c $$file > $(@D)/$$name ;; *) cp $$file $(@D)/$$name ;; esac; \
	done
	touch $@

TIMED := /usr/bin/time -f "%e s, %M kB peak" -o
FLOW_LIB := flow/platform.tcl flow/lib/stage.tcl flow/lib/floorplan.tcl flow/lib/constraints.tcl

# openroad run: level, script, log name, more environment
run_openroad = mkdir -p build/$(1)/logs build/$(1)/reports && \
  LEVEL=$(1) $(4) $(TIMED) build/$(1)/logs/$(3).time \
  openroad -exit -no_init -threads $(NUM_CORES) $(2) > build/$(1)/logs/$(3).log 2>&1 || \
  { tail -30 build/$(1)/logs/$(3).log; exit 1; }
run_stage = $(call run_openroad,$(1),flow/$(1)/$(2).tcl,$(2))
check_level = LEVEL=$(1) $(2) openroad -exit -no_init scripts/check_floorplan.tcl 2>&1 | \
  grep -v '^OpenROAD\|^Features\|^This program\|^Components'

define level_rules
build/$(1)/synth.v: $(call hash,rtl/$(1).sv flow/$(1)/synth.tcl flow/platform.tcl flow/lib/synth.tcl) build/lib/.copied
	mkdir -p build/$(1)/logs
	$(TIMED) build/$(1)/logs/synth.time yosys -q -c flow/$(1)/synth.tcl -l build/$(1)/logs/synth.log \
	  > /dev/null || \
	  { tail -30 build/$(1)/logs/synth.log; exit 1; }
	sed -n 's|.*build/hash/\(.*\)\.md5$$$$|\1|p' build/$(1)/synth.d | while read file; do \
	  mkdir -p build/hash/$$$$(dirname $$$$file); \
	  md5sum $$$$file | cmp -s - build/hash/$$$$file.md5 || md5sum $$$$file > build/hash/$$$$file.md5; done
	touch $$@

-include build/$(1)/synth.d

build/$(1)/floorplan.odb: $(call hash,build/$(1)/synth.v flow/$(1)/floorplan.tcl flow/$(1)/setup.tcl flow/$(1)/$(1).sdc $(FLOW_LIB))
	$(call run_stage,$(1),floorplan)

build/$(1)/pdn.odb: $(call hash,build/$(1)/floorplan.odb flow/$(1)/pdn.tcl flow/$(1)/setup.tcl $(FLOW_LIB))
	$(call run_stage,$(1),pdn)

build/$(1)/place.odb: $(call hash,build/$(1)/pdn.odb flow/$(1)/place.tcl flow/$(1)/setup.tcl flow/$(1)/$(1).sdc $(FLOW_LIB))
	$(call run_stage,$(1),place)

build/$(1)/place.png: $(call hash,build/$(1)/place.odb flow/image.tcl $(FLOW_LIB))
	$(call run_openroad,$(1),-gui flow/image.tcl,image,QT_QPA_PLATFORM=offscreen STAGE=place)

.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) place-$(1)
synth-$(1): build/$(1)/synth.v
floorplan-$(1): build/$(1)/floorplan.odb
pdn-$(1): build/$(1)/pdn.odb
place-$(1): build/$(1)/place.odb
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# The top stands on the partitions' routed views (flow/backend.mk).
build/mus_top/floorplan.odb: $(call hash,$(foreach level,$(PARTITIONS),build/$(level)/$(level).lef))
build/mus_top/place.odb: $(call hash,$(foreach level,$(PARTITIONS),build/$(level)/$(level)_slow.lib))

synth-all: $(foreach level,$(LEVELS),synth-$(level))
floorplan-all: $(foreach level,$(LEVELS),floorplan-$(level))
pdn-all: $(foreach level,$(LEVELS),pdn-$(level))
place-all: $(foreach level,$(LEVELS),place-$(level))

images: $(foreach level,$(LEVELS),build/$(level)/place.png)

check-floorplan: place-all
	set -o pipefail; $(foreach level,$(LEVELS),$(call check_level,$(level)) &&) true

# The check must refuse a copy of the bank with a rotated macro and a pin on
# the wrong edge.
check-floorplan-damaged: build/sig_bank/place.odb
	openroad -exit -no_init scripts/damage_floorplan.tcl > /dev/null 2>&1
	set -o pipefail; ! $(call check_level,sig_bank,DB=build/check/sig_bank_damaged.odb)

clean:
	rm -rf build/lib build/hash build/check $(addprefix build/,$(LEVELS))
include checks.mk
include flow/backend.mk
include flow/top_backend.mk
include flow/handoff.mk
