# Runs repeat exactly only at a fixed thread count.
THREADS = 8
OPENROAD ?= openroad
YOSYS ?= yosys
KLAYOUT ?= klayout
STA ?= sta
SIGNOFF ?= signoff
PYTHON ?= python3
SDC_DIR ?= constraints
KIT := $(FLOW_HOME)/platforms/asap7

export SDC_DIR

HEAD := build/attn_head
ENGINE := build/attn_engine
RTL := $(wildcard rtl/*.sv)
COMMON := flow/common.tcl flow/libs.tcl

# Runs one stage: $(call stage,design,log name,script,variables)
stage = mkdir -p build/$(1) && DESIGN=$(1) $(4) $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) \
	-log build/$(1)/$(2).log flow/$(3).tcl

.PHONY: ci ci-model ci-function ci-early ci-checks checks-negative synth floorplan pdn global-place place cts global-route detail-route final abstract images ci-place \
	head-synth head-floorplan head-pdn head-global-place head-place head-cts head-global-route \
	head-detail-route head-final head-abstract head-image \
	engine-synth engine-floorplan engine-pdn engine-global-place engine-place engine-cts engine-global-route \
	engine-detail-route engine-final engine-image \
	signoff project-checks clean-head clean-engine

synth: head-synth engine-synth
floorplan: head-floorplan engine-floorplan
pdn: head-pdn engine-pdn
global-place: head-global-place engine-global-place
place: head-place engine-place
cts: head-cts engine-cts
global-route: head-global-route engine-global-route
detail-route: head-detail-route engine-detail-route
final: head-final engine-final
abstract: head-abstract
images: head-image engine-image

# PARTITION
head-synth: $(HEAD)/synth.v
head-floorplan: $(HEAD)/floorplan.odb
head-pdn: $(HEAD)/pdn.odb
head-global-place: $(HEAD)/global_place.odb
head-place: $(HEAD)/placed.odb
head-cts: $(HEAD)/cts.odb
head-global-route: $(HEAD)/global_route.odb
head-detail-route: $(HEAD)/routed.odb
head-final: $(HEAD)/final.gds $(HEAD)/reports/final_func_ss_ff.rpt $(HEAD)/reports/final_shift_ss_ff.rpt \
	$(HEAD)/reports/final_func_tt.rpt head-abstract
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
# several corners loaded every view gets the slow clock-to-output. The views
# come from the routed database and its extracted parasitics.
$(HEAD)/attn_head_ss.lib $(HEAD)/attn_head.lef &: $(HEAD)/final.odb $(HEAD)/final.spef flow/abstract.tcl
	$(call stage,attn_head,abstract_ss,abstract,CORNERS=ss)

$(HEAD)/attn_head_%.lib: $(HEAD)/final.odb $(HEAD)/final.spef flow/abstract.tcl
	$(call stage,attn_head,abstract_$*,abstract,CORNERS=$*)

# TOP
engine-synth: $(ENGINE)/synth.v
engine-floorplan: $(ENGINE)/floorplan.odb
engine-pdn: $(ENGINE)/pdn.odb
engine-global-place: $(ENGINE)/global_place.odb
engine-place: $(ENGINE)/placed.odb
engine-cts: $(ENGINE)/cts.odb
engine-global-route: $(ENGINE)/global_route.odb
engine-detail-route: $(ENGINE)/routed.odb
engine-final: $(ENGINE)/final.gds $(ENGINE)/reports/final_func_ss_ff.rpt $(ENGINE)/reports/final_shift_ss_ff.rpt \
	$(ENGINE)/reports/final_func_tt.rpt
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

# CLOCK TREE, ROUTING AND FINISH
# The top's tree and repair read the partition's final views.
HEAD_VIEWS := $(HEAD)/attn_head.lef $(HEAD)/attn_head_ss.lib $(HEAD)/attn_head_ff.lib $(HEAD)/attn_head_tt.lib
$(ENGINE)/cts.odb $(ENGINE)/global_route.odb $(ENGINE)/routed.odb $(ENGINE)/eco.odb $(ENGINE)/final.odb: $(HEAD_VIEWS)

build/%/cts.odb: build/%/placed.odb flow/cts.tcl
	$(call stage,$*,cts,cts)

build/%/global_route.odb: build/%/cts.odb flow/global_route.tcl
	$(call stage,$*,global_route,global_route)

build/%/routed.odb: build/%/global_route.odb flow/detail_route.tcl
	$(call stage,$*,detail_route,detail_route)

# The last timing misses are repaired on the routed database, on extracted
# parasitics, and only the changed nets are routed again.
build/%/eco.odb: build/%/routed.odb flow/eco.tcl
	$(call stage,$*,eco,eco)

build/%/final.odb build/%/final.def build/%/final.v build/%/final.spef &: build/%/eco.odb flow/finish.tcl
	$(call stage,$*,finish,finish)

build/%/reports/final_func_ss_ff.rpt: build/%/final.odb build/%/final.spef flow/report.tcl
	$(call stage,$*,report_func,report,MODE=func)

build/%/reports/final_shift_ss_ff.rpt: build/%/final.odb build/%/final.spef flow/report.tcl
	$(call stage,$*,report_shift,report,MODE=shift)

# Clock slew at the registers is judged at TT.
build/%/reports/final_func_tt.rpt: build/%/final.odb build/%/final.spef flow/report.tcl
	$(call stage,$*,report_tt,report,MODE=func CORNERS=tt)

# GDS
# Streamed by KLayout with the platform's layer map, cells kept as
# instances. The SRAMs have no layout in the kit and stay empty, and the top
# takes in the partition's own GDS.
CELL_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach flavor,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
CELL_GDS := $(foreach flavor,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
stream = $(KLAYOUT) -zz -r flow/stream.py -rd design=$(1) -rd def_file=build/$(1)/final.def -rd out_file=build/$(1)/final.gds \
	-rd lef_files="$(CELL_LEFS) $(2)" -rd gds_files="$(CELL_GDS)" -rd block_gds="$(3)" > build/$(1)/stream.log

$(HEAD)/final.gds: $(HEAD)/final.def flow/stream.py
	$(call stream,attn_head,$(KIT)/lef/fakeram_256x64.lef,)
	tail -n 1 $(HEAD)/stream.log

$(ENGINE)/final.gds: $(ENGINE)/final.def flow/stream.py $(HEAD)/final.gds $(HEAD)/attn_head.lef
	$(call stream,attn_engine,$(KIT)/lef/fakeram7_64x256.lef $(KIT)/lef/fakeram7_256x32.lef $(HEAD)/attn_head.lef,$(HEAD)/final.gds)
	tail -n 1 $(ENGINE)/stream.log

# PICTURES
build/%/layout.png: build/%/final.odb scripts/layout_image.py
	$(OPENROAD) -python -exit -no_splash scripts/layout_image.py $< $@ > build/$*/image.log
	tail -n 1 build/$*/image.log

# SIGN-OFF
# Every level is rebuilt to GDS, signed off partition first, and then the
# project's own checks run. Set PROJECT_CHECKS to choose among them.
PROJECT_CHECKS ?= floorplan scan_shift xprop_reset flat_timing
check_floorplan = $(PYTHON) scripts/check_floorplan.py attn_head && $(PYTHON) scripts/check_floorplan.py attn_engine
check_scan_shift = $(PYTHON) scripts/scan_shift.py attn_head --db $(HEAD)/final.odb && \
	$(PYTHON) scripts/scan_shift.py attn_engine --db $(ENGINE)/final.odb --partition attn_head=$(HEAD)/final.odb
check_xprop_reset = $(PYTHON) scripts/xprop_reset.py
check_flat_timing = for mode in func shift; do for corner in ss ff; do MODE=$$mode CORNER=$$corner $(STA) -no_splash -exit scripts/flat_timing.tcl > build/flat_timing_$${mode}_$$corner.log || exit 1; done; done
script_floorplan = scripts/check_floorplan.py
script_scan_shift = scripts/scan_shift.py
script_xprop_reset = scripts/xprop_reset.py
script_flat_timing = scripts/flat_timing.tcl

signoff: final
	$(SIGNOFF) run signoff/attn_head.toml --out build/signoff/attn_head
	$(SIGNOFF) run signoff/attn_engine.toml --out build/signoff/attn_engine
	$(MAKE) project-checks

project-checks:
	@set -e; for check in $(PROJECT_CHECKS); do \
	  case $$check in \
	    floorplan) script=$(script_floorplan); command='$(check_floorplan)';; \
	    scan_shift) script=$(script_scan_shift); command='$(check_scan_shift)';; \
	    xprop_reset) script=$(script_xprop_reset); command='$(check_xprop_reset)';; \
	    flat_timing) script=$(script_flat_timing); command='$(check_flat_timing)';; \
	    *) echo "unknown check $$check"; exit 1;; \
	  esac; \
	  if [ ! -f $$script ]; then echo "check $$check: FAIL, $$script is missing"; exit 1; fi; \
	  echo "check $$check: $$command"; sh -c "$$command"; \
	done

# CI
# Model tests, sign-off's function checks at both levels, the partition
# through global placement with its constraint checks, the early sign-off of
# both levels and the project's quick checks. The last line counts the steps.
CI_JOBS ?= 6
CI_OUT := build/ci

ci: ci-model ci-function ci-place ci-early ci-checks
	@echo "ci: 5 passed, 0 failed"

ci-model:
	$(PYTHON) -m pytest -q model/tests

ci-function:
	$(SIGNOFF) run signoff/attn_head.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out $(CI_OUT)/attn_head_function
	$(SIGNOFF) run signoff/attn_engine.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out $(CI_OUT)/attn_engine_function

ci-place: $(HEAD)/global_place.odb $(SDC_DIR)/attn_head_shift.sdc
	$(call stage,attn_head,check_func,place,STEP=check MODE=func)
	$(call stage,attn_head,check_shift,place,STEP=check MODE=shift)

ci-early: $(HEAD)/global_place.odb $(ENGINE)/synth.v
	$(SIGNOFF) run signoff/attn_head.toml --early $(HEAD)/global_place.odb --out $(CI_OUT)/attn_head_early
	$(SIGNOFF) run signoff/attn_engine.toml --early $(ENGINE)/synth.v --out $(CI_OUT)/attn_engine_early

ci-checks: $(HEAD)/global_place.odb
	$(PYTHON) scripts/check_floorplan.py attn_head
	$(PYTHON) scripts/xprop_reset.py
	$(MAKE) checks-negative

# Each of the project's checks must fail on its bad input.
checks-negative:
	mkdir -p build/checks
	! $(PYTHON) scripts/scan_shift.py scan_case --netlist tests/cases/scan_shift_bad.v --chains tests/cases/scan_shift_bad.txt --work build/checks/scan_case > build/checks/scan_case.log
	grep -q "^chain  0 .*PASS$$" build/checks/scan_case.log
	grep -q "^chain  1 .*FAIL$$" build/checks/scan_case.log
	grep -q "^chain  2 .*FAIL$$" build/checks/scan_case.log
	! $(PYTHON) scripts/xprop_reset.py --patch tests/cases/xprop_stall_reset.patch --work build/checks/xprop_stall_reset > build/checks/xprop_stall_reset.log
	grep -q "^stall_reset_valid_falls: .*FAIL$$" build/checks/xprop_stall_reset.log
	! $(PYTHON) scripts/check_floorplan.py attn_engine --facts tests/cases/floorplan_bad.facts --chains tests/cases/floorplan_bad_chains.txt > build/checks/floorplan_bad.log
	grep -q "^orientation u_head1 .*FAIL$$" build/checks/floorplan_bad.log
	grep -q "^keep-out blockage .*FAIL$$" build/checks/floorplan_bad.log
	grep -q "^keep-out contents .*FAIL$$" build/checks/floorplan_bad.log

clean-head:
	rm -rf $(HEAD)

clean-engine:
	rm -rf $(ENGINE)
