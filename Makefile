THREADS ?= 4
OPENROAD ?= openroad
YOSYS ?= yosys
SDC_DIR ?= constraints

export SDC_DIR

HEAD := build/attn_head
ENGINE := build/attn_engine
RTL := $(wildcard rtl/*.sv)
COMMON := flow/common.tcl flow/libs.tcl

# Runs one stage: $(call stage,design,log name,script,variables)
stage = mkdir -p build/$(1) && DESIGN=$(1) $(4) $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) \
	-log build/$(1)/$(2).log flow/$(3).tcl

.PHONY: ci synth floorplan pdn global-place place abstract images ci-place \
	head-synth head-floorplan head-pdn head-global-place head-place head-abstract head-image \
	engine-synth engine-floorplan engine-pdn engine-global-place engine-place engine-image \
	clean-head clean-engine

synth: head-synth engine-synth
floorplan: head-floorplan engine-floorplan
pdn: head-pdn engine-pdn
global-place: head-global-place engine-global-place
place: head-place engine-place
abstract: head-abstract
images: head-image engine-image

# PARTITION
head-synth: $(HEAD)/synth.v
head-floorplan: $(HEAD)/floorplan.odb
head-pdn: $(HEAD)/pdn.odb
head-global-place: $(HEAD)/global_place.odb
head-place: $(HEAD)/placed.odb
head-abstract: $(HEAD)/attn_head.lef $(HEAD)/attn_head_ss.lib $(HEAD)/attn_head_ff.lib $(HEAD)/attn_head_tt.lib
head-image: $(HEAD)/layout.png

$(HEAD)/synth.v: $(RTL) flow/synth.tcl flow/libs.tcl
	mkdir -p $(HEAD)
	DESIGN_TOP=attn_head OUT_DIR=$(HEAD) $(YOSYS) -q -l $(HEAD)/synth.log -c flow/synth.tcl

$(HEAD)/floorplan.odb: $(HEAD)/synth.v flow/floorplan.tcl flow/attn_head.tcl flow/scan_replace.tcl $(COMMON)
	$(call stage,attn_head,floorplan,floorplan)

$(HEAD)/pdn.odb: $(HEAD)/floorplan.odb flow/pdn.tcl
	$(call stage,attn_head,pdn,pdn)

$(HEAD)/global_place.odb: $(HEAD)/pdn.odb flow/place.tcl flow/scan_stitch.tcl $(SDC_DIR)/attn_head_func.sdc
	$(call stage,attn_head,global_place,place,STEP=global)

$(HEAD)/placed.odb: $(HEAD)/global_place.odb flow/place.tcl
	$(call stage,attn_head,place,place,STEP=detail)

# Each corner's Liberty is written in a session of its own, because with
# several corners loaded every view gets the slow clock-to-output.
$(HEAD)/attn_head_ss.lib $(HEAD)/attn_head.lef &: $(HEAD)/placed.odb flow/abstract.tcl
	$(call stage,attn_head,abstract_ss,abstract,CORNERS=ss)

$(HEAD)/attn_head_%.lib: $(HEAD)/placed.odb flow/abstract.tcl
	$(call stage,attn_head,abstract_$*,abstract,CORNERS=$*)

# TOP
engine-synth: $(ENGINE)/synth.v
engine-floorplan: $(ENGINE)/floorplan.odb
engine-pdn: $(ENGINE)/pdn.odb
engine-global-place: $(ENGINE)/global_place.odb
engine-place: $(ENGINE)/placed.odb
engine-image: $(ENGINE)/layout.png

$(ENGINE)/synth.v: $(RTL) flow/synth.tcl flow/libs.tcl
	mkdir -p $(ENGINE)
	DESIGN_TOP=attn_engine BLACKBOXES=attn_head OUT_DIR=$(ENGINE) $(YOSYS) -q -l $(ENGINE)/synth.log -c flow/synth.tcl

$(ENGINE)/floorplan.odb: $(ENGINE)/synth.v flow/floorplan.tcl flow/attn_engine.tcl flow/scan_replace.tcl $(COMMON) \
		$(HEAD)/attn_head.lef $(HEAD)/attn_head_ss.lib $(HEAD)/attn_head_ff.lib
	$(call stage,attn_engine,floorplan,floorplan)

$(ENGINE)/pdn.odb: $(ENGINE)/floorplan.odb flow/pdn.tcl
	$(call stage,attn_engine,pdn,pdn)

$(ENGINE)/global_place.odb: $(ENGINE)/pdn.odb flow/place.tcl flow/scan_stitch.tcl $(SDC_DIR)/attn_engine_func.sdc
	$(call stage,attn_engine,global_place,place,STEP=global)

$(ENGINE)/placed.odb: $(ENGINE)/global_place.odb flow/place.tcl
	$(call stage,attn_engine,place,place,STEP=detail)

# PICTURES
build/%/layout.png: build/%/placed.odb scripts/layout_image.py
	$(OPENROAD) -python -exit -no_splash scripts/layout_image.py $< $@ > build/$*/image.log
	tail -n 1 build/$*/image.log

# CI
# The partition through global placement, then the checks in both modes.
ci: ci-place

ci-place: $(HEAD)/global_place.odb $(SDC_DIR)/attn_head_shift.sdc
	$(call stage,attn_head,check_func,place,STEP=check MODE=func)
	$(call stage,attn_head,check_shift,place,STEP=check MODE=shift)

clean-head:
	rm -rf $(HEAD)

clean-engine:
	rm -rf $(ENGINE)
