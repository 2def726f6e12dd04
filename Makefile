# Runs repeat exactly only at a fixed thread count.
THREADS = 8
OPENROAD ?= openroad
YOSYS ?= yosys
KLAYOUT ?= klayout
STA ?= sta
SIGNOFF ?= signoff
# Extra options of the sign-off runs in the signoff recipe, such as --release.
SIGNOFF_FLAGS ?=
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

# Every stage keeps its database, so that a run restarts from the stage that
# changed.
.SECONDARY:

.PHONY: ci ci-model ci-function ci-early ci-checks checks-negative synth floorplan pdn global-place place cts global-route detail-route final abstract images ci-place \
	head-synth head-floorplan head-pdn head-global-place head-place head-cts head-global-route \
	head-detail-route head-leakage head-final head-abstract head-image \
	engine-synth engine-floorplan engine-pdn engine-global-place engine-place engine-cts engine-global-route \
	engine-detail-route engine-leakage engine-final engine-image \
	signoff project-checks clean-head clean-engine leakage-report checks-negative-leakage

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
head-leakage: $(HEAD)/leakage.odb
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

$(HEAD)/placed.odb: $(HEAD)/global_place.odb flow/place.tcl flow/spares.tcl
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
engine-leakage: $(ENGINE)/leakage.odb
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

$(ENGINE)/placed.odb: $(ENGINE)/global_place.odb flow/place.tcl flow/spares.tcl
	$(call stage,attn_engine,place,place,STEP=detail)

# The feed points of the top's IR analysis lie on the M9 straps of the power
# grid, so they are generated from it and committed with the sign-off
# configuration.
.PHONY: bump-sources
bump-sources: $(ENGINE)/pdn.odb scripts/bump_sources.tcl
	ODB=$< OUT=signoff/attn_engine.sources.toml $(OPENROAD) -exit -no_init -no_splash scripts/bump_sources.tcl

# CLOCK TREE, ROUTING AND FINISH
# The top's tree and repair read the partition's final views.
HEAD_VIEWS := $(HEAD)/attn_head.lef $(HEAD)/attn_head_ss.lib $(HEAD)/attn_head_ff.lib $(HEAD)/attn_head_tt.lib
$(ENGINE)/cts.odb $(ENGINE)/global_route.odb $(ENGINE)/routed.odb $(ENGINE)/eco.odb $(ENGINE)/leakage.odb $(ENGINE)/final.odb: $(HEAD_VIEWS)

build/%/cts.odb: build/%/placed.odb flow/cts.tcl
	$(call stage,$*,cts,cts)

build/%/global_route.odb: build/%/cts.odb flow/global_route.tcl flow/spares.tcl
	$(call stage,$*,global_route,global_route)

build/%/routed.odb: build/%/global_route.odb flow/detail_route.tcl
	$(call stage,$*,detail_route,detail_route)

# The last timing misses are repaired on the routed database, on extracted
# parasitics, and only the changed nets are routed again.
build/%/eco.odb: build/%/routed.odb flow/eco.tcl
	$(call stage,$*,eco,eco)

# Cells with slack to spare go to a higher threshold flavour, footprint for
# footprint, so no net is routed again.
build/%/leakage.odb: build/%/eco.odb flow/leakage.tcl flow/%.tcl
	$(call stage,$*,leakage,leakage)

build/%/final.odb build/%/final.def build/%/final.v build/%/final.spef &: build/%/leakage.odb flow/finish.tcl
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

# LEAKAGE
# Standard-cell leakage at TT and SS and the threshold flavour mix of each
# level's final database, macros and partitions left out.
leakage_report = mkdir -p build/$(1)/reports && LEVEL=$(1) $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) \
	-log build/$(1)/leakage_report.log scripts/leakage_report.tcl

leakage-report: checks-negative-leakage $(HEAD)/final.odb $(ENGINE)/final.odb
	$(call leakage_report,attn_head)
	$(call leakage_report,attn_engine)

checks-negative-leakage:
	mkdir -p build/checks
	! LEVEL=leakage_case DB=tests/cases/leakage_bad.def SDC=tests/cases/leakage_bad.sdc OUT=build/checks/leakage_bad.rpt \
		$(OPENROAD) -exit -no_init -no_splash scripts/leakage_report.tcl > build/checks/leakage_bad.log 2>&1
	grep -q "^failure: no library cell for DECAPx2_ASAP7_75t_L at tt/ss$$" build/checks/leakage_bad.rpt
	grep -q "^leakage report leakage_case: FAIL$$" build/checks/leakage_bad.rpt

# PICTURES
build/%/layout.png: build/%/final.odb scripts/layout_image.py
	$(OPENROAD) -python -exit -no_splash scripts/layout_image.py $< $@ > build/$*/image.log
	tail -n 1 build/$*/image.log

# SIGN-OFF
# Every level is rebuilt to GDS, signed off partition first, and then the
# project's own checks run, each of them even after another has failed. Set
# PROJECT_CHECKS to choose among them.
PROJECT_CHECKS ?= floorplan scan_shift xprop_reset flat_timing clocks reset_ack
# The floorplan check reads the listed misses; both levels run before it
# fails.
check_floorplan = status=0; \
	$(PYTHON) scripts/check_floorplan.py attn_head --final $(HEAD)/final.odb --misses scripts/misses.toml || status=1; \
	$(PYTHON) scripts/check_floorplan.py attn_engine --final $(ENGINE)/final.odb --misses scripts/misses.toml || status=1; \
	exit $$status
check_scan_shift = $(PYTHON) scripts/scan_shift.py attn_head --db $(HEAD)/final.odb && \
	$(PYTHON) scripts/scan_shift.py attn_engine --db $(ENGINE)/final.odb --partition attn_head=$(HEAD)/final.odb
check_xprop_reset = $(PYTHON) scripts/xprop_reset.py && $(MAKE) $(A1_SOURCES) && \
	$(PYTHON) scripts/xprop_reset.py --design designs/attn_engine_a1.json --work build/checks/xprop_a1
# Flat timing and the clock report read the routed levels, which CI does
# not build, so each is seen failing on its bad inputs here, before its runs:
# an unbounded reset path, and port budgets set without the mean-arrival
# procedure, which flat timing must be seen to hand the top's registers.
# Every mode, corner and level runs before the check fails.
# Each bad input's log starts with a line that says so, since its FAIL
# lines and figures are the check at work. No apostrophes: the commands are
# quoted once more in project-checks.
bad_input = echo "BAD INPUT: $(1). This run must fail; its FAIL lines and figures show the check at work, not the design."
negative_flat_timing = mkdir -p build/checks/flat_unbounded && \
	patch -s -o - constraints/attn_engine_func.sdc tests/cases/flat_timing_unbounded_reset.patch > build/checks/flat_unbounded/attn_engine_func.sdc && \
	! { $(call bad_input,a reset path left unbounded); \
	SDC_DIR=build/checks/flat_unbounded MODE=func CORNER=ss $(STA) -no_splash -exit scripts/flat_timing.tcl; } > build/checks/flat_unbounded.log && \
	grep -q "^unconstrained endpoints: 1 " build/checks/flat_unbounded.log && \
	grep -q "^  u_core_reset_sync.stage1_reg/D$$" build/checks/flat_unbounded.log && \
	mkdir -p build/checks/flat_no_mean && \
	sed -f tests/cases/flat_timing_no_mean.sed constraints/attn_engine_func.sdc > build/checks/flat_no_mean/attn_engine_func.sdc && \
	! { $(call bad_input,port budgets set without the mean-arrival procedure); \
	SDC_DIR=build/checks/flat_no_mean MODE=func CORNER=ss $(STA) -no_splash -exit scripts/flat_timing.tcl; } > build/checks/flat_no_mean.log && \
	grep -q "^flat timing func ss: FAIL (the SDC.s mean clock arrival was taken without the top.s own register list)$$" build/checks/flat_no_mean.log
check_flat_timing = $(negative_flat_timing) || exit 1; status=0; \
	for mode in func shift; do for corner in ss ff; do \
	MODE=$$mode CORNER=$$corner $(STA) -no_splash -exit scripts/flat_timing.tcl > build/flat_timing_$${mode}_$$corner.log || status=1; \
	tail -n 1 build/flat_timing_$${mode}_$$corner.log; \
	done; done; exit $$status
negative_clocks = mkdir -p build/checks/clock_late_leaf && \
	cat constraints/attn_head_func.sdc tests/cases/clock_report_late_leaf.sdc > build/checks/clock_late_leaf/attn_head_func.sdc && \
	! { $(call bad_input,one leaf of the partition clock made late); \
	SDC_DIR=build/checks/clock_late_leaf FLAT_TOP=attn_head MODE=func CORNER=ss $(STA) -no_splash -exit scripts/clock_report.tcl; } > build/checks/clock_late_leaf.log && \
	grep -q "^attn_head .*FAIL$$" build/checks/clock_late_leaf.log && \
	grep -q "^    seq_start_q_reg " build/checks/clock_late_leaf.log
check_clocks = $(negative_clocks) || exit 1; status=0; \
	for top in attn_head attn_engine; do for mode in func shift; do for corner in ss ff; do \
	FLAT_TOP=$$top MODE=$$mode CORNER=$$corner $(STA) -no_splash -exit scripts/clock_report.tcl > build/clock_report_$${top}_$${mode}_$$corner.log || status=1; \
	tail -n 1 build/clock_report_$${top}_$${mode}_$$corner.log; \
	done; done; done; exit $$status
# Reset and acknowledge order on the routed top, one corner a run, seen
# failing first on a reset register slowed by a derate.
negative_reset_ack = mkdir -p build/checks/reset_ack_slow_reset && \
	cat constraints/attn_engine_func.sdc tests/cases/reset_ack_slow_reset.sdc > build/checks/reset_ack_slow_reset/attn_engine_func.sdc && \
	! { $(call bad_input,a reset register slowed by a derate); \
	SDC_DIR=build/checks/reset_ack_slow_reset CORNER=ss $(STA) -no_splash -exit scripts/reset_ack_order.tcl; } > build/checks/reset_ack_slow_reset.log && \
	grep -q "^reset and acknowledge order ss: FAIL (margin -" build/checks/reset_ack_slow_reset.log
check_reset_ack = $(negative_reset_ack) || exit 1; status=0; \
	for corner in ss ff; do \
	CORNER=$$corner $(STA) -no_splash -exit scripts/reset_ack_order.tcl > build/reset_ack_order_$$corner.log || status=1; \
	tail -n 1 build/reset_ack_order_$$corner.log; \
	done; exit $$status
script_floorplan = scripts/check_floorplan.py
script_scan_shift = scripts/scan_shift.py
script_xprop_reset = scripts/xprop_reset.py
script_flat_timing = scripts/flat_timing.tcl
script_clocks = scripts/clock_report.tcl
script_reset_ack = scripts/reset_ack_order.tcl

# Both revisions and every level's hand-off views from a clean checkout, then
# sign-off of each level and the project's own checks. Sign-off's rebuilt
# check compares the committed views, which make handoff-views copies by
# hand, with the ones built here; the ECO revision's instance budget reads
# the base's report. Every step after the base's build runs even when an
# earlier one has failed, and the recipe ends with one line a step
# (build/signoff/steps.txt) and fails if any step failed. A step whose only
# failures are the listed misses of scripts/misses.toml reads OPEN, with
# each miss and its figure.
SIGNOFF_LEVELS := attn_head attn_engine attn_engine_eco attn_engine_a1
SIGNOFF_STEPS := eco-final a1-final handoff $(addprefix signoff-,$(SIGNOFF_LEVELS)) \
	a1-erratum handoff-check eco-check a1-check project-checks leakage-report
STEPS_DIR := build/signoff/steps

.PHONY: $(addprefix signoff-,$(SIGNOFF_LEVELS))

signoff: final scripts/step_verdict.py
	@rm -rf $(STEPS_DIR) && mkdir -p $(STEPS_DIR); \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: step $$step, its output also in $(STEPS_DIR)/$$step.log"; \
	  { $(MAKE) $$step 2>&1; echo "step exit status: $$?"; } | tee $(STEPS_DIR)/$$step.log; \
	done; \
	$(PYTHON) scripts/step_verdict.py --out $(STEPS_DIR)/verdicts.txt $(foreach step,$(SIGNOFF_STEPS),$(STEPS_DIR)/$(step).log)

$(addprefix signoff-,$(SIGNOFF_LEVELS)): signoff-%:
	$(SIGNOFF) run signoff/$*.toml $(SIGNOFF_FLAGS) --out build/signoff/$*

# Each check prints one line when it starts and its verdict at the end, and
# writes its whole output to build/checks/project_CHECK.log. A check runs
# its bad inputs first, each of which must fail; their logs stay in
# build/checks, and the FAIL lines in them are the check working. OPEN is a
# check whose only failures are listed misses, each printed with its figure.
PROJECT_VERDICTS := build/checks/project_verdicts.txt
project-checks:
	@mkdir -p build/checks; rm -f $(PROJECT_VERDICTS); status=0; for check in $(PROJECT_CHECKS); do \
	  case $$check in \
	    floorplan) script=$(script_floorplan); command='$(check_floorplan)';; \
	    scan_shift) script=$(script_scan_shift); command='$(check_scan_shift)';; \
	    xprop_reset) script=$(script_xprop_reset); command='$(check_xprop_reset)';; \
	    flat_timing) script=$(script_flat_timing); command='$(check_flat_timing)';; \
	    clocks) script=$(script_clocks); command='$(check_clocks)';; \
	    reset_ack) script=$(script_reset_ack); command='$(check_reset_ack)';; \
	    *) echo "check $$check: FAIL, no such check" | tee -a $(PROJECT_VERDICTS); status=1; continue;; \
	  esac; \
	  if [ ! -f $$script ]; then echo "check $$check: FAIL, $$script is missing" | tee -a $(PROJECT_VERDICTS); status=1; continue; fi; \
	  log=build/checks/project_$$check.log; \
	  echo "check $$check: running, its output in $$log"; \
	  if sh -c "$$command" > $$log 2>&1; then verdict=PASS; if grep -q "^LISTED MISS " $$log; then verdict=OPEN; fi; \
	  else verdict=FAIL; status=1; grep "FAIL\|rror" $$log | head -n 30; tail -n 5 $$log; fi; \
	  echo "check $$check: $$verdict" | tee -a $(PROJECT_VERDICTS); \
	  grep "^LISTED MISS " $$log | sed 's/^/  /' | tee -a $(PROJECT_VERDICTS); \
	done; echo "project checks:"; cat $(PROJECT_VERDICTS); exit $$status

# CI
# Model tests, sign-off's function checks at both levels and stepping A1's
# bench on its RTL with A0's erratum shown on A0's, the partition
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
	$(MAKE) $(A1_SOURCES)
	$(SIGNOFF) run signoff/attn_engine_a1.toml --only lock,design,bench -j $(CI_JOBS) --out $(CI_OUT)/attn_engine_a1_function
	$(MAKE) a1-erratum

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
	grep -q "^pin side ahb_\* .*FAIL$$" build/checks/floorplan_bad.log
	! $(PYTHON) scripts/check_floorplan.py attn_head --facts tests/cases/floorplan_bad_head.facts \
		--final-facts tests/cases/floorplan_bad_head_final.facts --chains tests/cases/floorplan_bad_chains.txt > build/checks/floorplan_bad_head.log
	grep -q "^utilization .*FAIL$$" build/checks/floorplan_bad_head.log
	grep -q "^slvt share final .*FAIL$$" build/checks/floorplan_bad_head.log
	! $(PYTHON) scripts/scan_shift.py spare_case --netlist tests/cases/scan_shift_spare.v --chains tests/cases/scan_shift_spare.txt --work build/checks/spare_case > build/checks/spare_case.log
	grep -q "^chain  0 .*PASS$$" build/checks/spare_case.log
	grep -q "^scan coverage .* 1 spare flops off the chains, 0 spare flops on a chain, 1 other scan flops off the chains (stray_reg)  FAIL$$" build/checks/spare_case.log
	! $(PYTHON) scripts/check_floorplan.py attn_head --facts tests/cases/floorplan_bad_head.facts \
		--final-facts tests/cases/floorplan_bad_spares.facts --chains tests/cases/floorplan_bad_chains.txt > build/checks/floorplan_bad_spares.log
	grep -q "^spare mix .*(1: no OAI22)  FAIL$$" build/checks/floorplan_bad_spares.log
	grep -q "^spare vt .*(spare_1_nand)  FAIL$$" build/checks/floorplan_bad_spares.log
	grep -q "^spare reach .*FAIL$$" build/checks/floorplan_bad_spares.log
	grep -q "^spare ties .*(spare_0_nand/B from FAx1_ASAP7_75t_L)  FAIL$$" build/checks/floorplan_bad_spares.log
	grep -q "^spare outputs .*(spare_0_buffer_0/Y drives 1)  FAIL$$" build/checks/floorplan_bad_spares.log
	grep -q "^spare dont_touch .*(spare_1_inverter_0 free)  FAIL$$" build/checks/floorplan_bad_spares.log
	grep -q "^spare halos .*FAIL$$" build/checks/floorplan_bad_spares.log
	! $(PYTHON) scripts/check_floorplan.py attn_engine --facts tests/cases/floorplan_bad_spares_engine.facts \
		--chains tests/cases/floorplan_bad_chains.txt > build/checks/floorplan_bad_spares_engine.log
	grep -q "^spare keep-out .*FAIL$$" build/checks/floorplan_bad_spares_engine.log
	grep -q "^spare channel .*(spare_north0_buffer_0, .*FAIL$$" build/checks/floorplan_bad_spares_engine.log
	# Listed misses: one listed better than measured, one that passes and
	# one that the check does not report each fail the check; one listed at
	# its figure reads MISS while the items not listed still fail.
	! $(PYTHON) scripts/check_floorplan.py attn_head --facts tests/cases/floorplan_bad_head.facts \
		--final-facts tests/cases/floorplan_bad_spares.facts --chains tests/cases/floorplan_bad_chains.txt \
		--misses tests/cases/misses_bad.toml > build/checks/floorplan_misses_bad.log
	grep -q "^FAIL listed miss spare reach of attn_head is worse than listed: 83 um against 80 um$$" build/checks/floorplan_misses_bad.log
	grep -q "^FAIL listed miss slvt share of attn_head now passes (.*); the listing is out of date$$" build/checks/floorplan_misses_bad.log
	grep -q "^FAIL listed miss spare distance of attn_head is not an item of this check$$" build/checks/floorplan_misses_bad.log
	! grep -q "MISS$$" build/checks/floorplan_misses_bad.log
	! $(PYTHON) scripts/check_floorplan.py attn_head --facts tests/cases/floorplan_bad_head.facts \
		--final-facts tests/cases/floorplan_bad_spares.facts --chains tests/cases/floorplan_bad_chains.txt \
		--misses tests/cases/misses_listed.toml > build/checks/floorplan_misses_listed.log
	grep -q "^spare reach .*MISS$$" build/checks/floorplan_misses_listed.log
	grep -q "^spare halos .*FAIL$$" build/checks/floorplan_misses_listed.log
	grep -q "^FLOORPLAN FAIL attn_head (11 checks failed)$$" build/checks/floorplan_misses_listed.log
	# The signoff recipe's verdicts: a step without an exit status line, a
	# failed sign-off and a missing log each fail it.
	! $(PYTHON) scripts/step_verdict.py tests/cases/signoff_steps/eco-final.log tests/cases/signoff_steps/signoff-attn_head.log \
		tests/cases/signoff_steps/signoff-attn_engine.log tests/cases/signoff_steps/project-checks.log \
		build/checks/no_such_step.log > build/checks/signoff_steps_bad.log
	grep -q "^signoff recipe: FAIL (3 of 5 steps failed: eco-final, signoff-attn_head, no_such_step)$$" build/checks/signoff_steps_bad.log
	grep -q "^  project-checks  *OPEN$$" build/checks/signoff_steps_bad.log

clean-head:
	rm -rf $(HEAD)

clean-engine:
	rm -rf $(ENGINE)

# HAND-OFF
# Every level's views for chip integration go to build/handoff/LEVEL: GDS,
# netlist, LEF, Liberty and SPEF at SS, TT and FF, Liberty of shift mode at
# the same corners, the SDC of each mode, the scan chains and the pin table.
# Each corner's Liberty and SPEF come from an OpenROAD session of their own.
# The top's Liberty is gzipped, because each corner is over 500 kB.
# handoff-views copies the small views (LEF, Liberty, SDC, the gzipped
# netlist, the scan chains and the pin table) into the committed
# handoff/LEVEL. GDS and SPEF stay in build/handoff: gzipped they are 7 and
# 14 MB each for the partition alone, too large to commit, and make handoff
# rebuilds them.
HANDOFF := build/handoff
HANDOFF_COMMITTED := handoff
HANDOFF_SOURCE ?= build
HANDOFF_LEVELS := attn_head attn_engine attn_engine_eco attn_engine_a1
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_MEASURED := $(HANDOFF)/measured
TCLSH ?= tclsh
handoff_lib = $(if $(filter attn_head,$(1)),lib,lib.gz)
handoff_block = $(patsubst %_a1,%,$(patsubst %_eco,%,$(1)))
handoff_partition_view = $(if $(filter attn_head,$(1)),,$(HANDOFF)/attn_head/attn_head_$(2).lib)
handoff_views = $(HANDOFF)/$(1)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).$(call handoff_lib,$(1)) \
	$(HANDOFF)/$(1)/$(1)_shift_$(corner).$(call handoff_lib,$(1))) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc) $(HANDOFF)/$(1)/$(1).v.gz \
	$(HANDOFF)/$(1)/$(1)_scan_chains.txt $(HANDOFF)/$(1)/pins.rst
handoff_files = $(call handoff_views,$(1)) $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) $(HANDOFF)/$(1)/$(1)_scan_chains.txt $(HANDOFF)/$(1)/pins.rst
handoff_measures = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_MEASURED)/$(1)_$(mode)_$(2).txt)

.PHONY: handoff handoff-views handoff-check checks-negative-handoff $(addprefix handoff-,$(HANDOFF_LEVELS)) \
	$(addprefix handoff-views-,$(HANDOFF_LEVELS)) $(addprefix handoff-check-,$(HANDOFF_LEVELS))

handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))

# Clock arrivals, input slews and leakage of one mode and corner, timed on
# the final netlist and SPEF with the project SDC:
# $(call handoff_measure,level,mode,corner).
define handoff_measure
$(HANDOFF_MEASURED)/$(1)_$(2)_$(3).txt: $(HANDOFF_SOURCE)/$(1)/final.v $(HANDOFF_SOURCE)/$(1)/final.spef \
		$(SDC_DIR)/$(1)_$(2).sdc $(SDC_DIR)/$(call handoff_block,$(1))_$(2).sdc scripts/handoff_measure.tcl flow/libs.tcl \
		$(call handoff_partition_view,$(1),$(3))
	mkdir -p $(HANDOFF_MEASURED) $(HANDOFF)/logs
	LEVEL=$(1) MODE=$(2) CORNER=$(3) HANDOFF_SOURCE=$(HANDOFF_SOURCE) PARTITION_VIEWS=$(HANDOFF)/attn_head OUT=$$@ \
		$(STA) -no_splash -exit scripts/handoff_measure.tcl > $(HANDOFF)/logs/$(1)_measure_$(2)_$(3).log
endef

# One corner's session: $(call handoff_corner,level,corner). The top also
# reads the partition's Liberty of that corner. The Liberty view then gets
# its supply pins, port limits and leakage.
define handoff_corner
$(HANDOFF)/$(1)/$(1)_$(2).spef $(HANDOFF)/$(1)/$(1)_$(2).$(call handoff_lib,$(1)) $(if $(filter ss,$(2)),$(HANDOFF)/$(1)/$(1).lef) &: \
		$(HANDOFF_SOURCE)/$(1)/final.odb $(HANDOFF_SOURCE)/$(1)/final.spef $(SDC_DIR)/$(1)_func.sdc flow/abstract.tcl $(COMMON) \
		$(if $(filter attn_head,$(1)),,$(HANDOFF_SOURCE)/attn_head/attn_head_$(2).lib) \
		$(call handoff_measures,$(1),$(2)) scripts/handoff_liberty.py signoff/$(1).toml
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/logs
	DESIGN=$(1) CORNERS=$(2) BUILD_ROOT=$(HANDOFF_SOURCE) PARTITION_ROOT=$(HANDOFF_SOURCE) HANDOFF_DIR=$(HANDOFF)/$(1) \
		$(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) -log $(HANDOFF)/logs/$(1)_$(2).log flow/abstract.tcl
	$(PYTHON) scripts/handoff_liberty.py $(HANDOFF)/$(1)/$(1)_$(2).lib --measured $(call handoff_measures,$(1),$(2)) \
		--signoff signoff/$(1).toml --source "make handoff from the routed database of $(1) and its SPEF (flow/abstract.tcl)"
	$(if $(filter lib.gz,$(call handoff_lib,$(1))),gzip -n -9 -f $(HANDOFF)/$(1)/$(1)_$(2).lib)
	$(if $(filter ss,$(2)),sed -i '1i # Generated by make handoff from the routed database of $(1) (flow/abstract.tcl).' $(HANDOFF)/$(1)/$(1).lef)
endef

# Shift mode's timing view of one corner, for the SoC's test mode:
# $(call handoff_shift,level,corner).
define handoff_shift
$(HANDOFF)/$(1)/$(1)_shift_$(2).$(call handoff_lib,$(1)): $(HANDOFF_SOURCE)/$(1)/final.odb $(HANDOFF_SOURCE)/$(1)/final.spef \
		$(SDC_DIR)/$(1)_shift.sdc $(SDC_DIR)/$(call handoff_block,$(1))_shift.sdc flow/abstract.tcl $(COMMON) \
		$(if $(filter attn_head,$(1)),,$(HANDOFF_SOURCE)/attn_head/attn_head_$(2).lib) \
		$(call handoff_measures,$(1),$(2)) scripts/handoff_liberty.py signoff/$(1).toml
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/logs
	DESIGN=$(1) MODE=shift CORNERS=$(2) BUILD_ROOT=$(HANDOFF_SOURCE) PARTITION_ROOT=$(HANDOFF_SOURCE) HANDOFF_DIR=$(HANDOFF)/$(1) \
		$(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) -log $(HANDOFF)/logs/$(1)_shift_$(2).log flow/abstract.tcl
	$(PYTHON) scripts/handoff_liberty.py $(HANDOFF)/$(1)/$(1)_shift_$(2).lib --measured $(call handoff_measures,$(1),$(2)) \
		--signoff signoff/$(1).toml --source "make handoff from the routed database of $(1) in shift mode (flow/abstract.tcl)"
	$(if $(filter lib.gz,$(call handoff_lib,$(1))),gzip -n -9 -f $(HANDOFF)/$(1)/$(1)_shift_$(2).lib)
endef

# Copies of the build, and the plain SDC of each mode, whose port budgets
# carry the measured clock arrivals as numbers.
define handoff_level
handoff-$(1): $(call handoff_files,$(1))

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_measure,$(1),$(mode),$(corner)))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(1),$(corner))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_shift,$(1),$(corner))))

$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_SOURCE)/$(1)/final.gds
	mkdir -p $(HANDOFF)/$(1)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(HANDOFF_SOURCE)/$(1)/final.v
	mkdir -p $(HANDOFF)/$(1)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v.gz: $(HANDOFF)/$(1)/$(1).v
	gzip -n -9 -c $$< > $$@

handoff-views-$(1): $(call handoff_views,$(1))
	mkdir -p $(HANDOFF_COMMITTED)/$(1)
	cp $$^ $(HANDOFF_COMMITTED)/$(1)/

# Placement writes the chains under the block's name, which the ECO
# revision shares with the base.
$(HANDOFF)/$(1)/$(1)_scan_chains.txt: $(HANDOFF_SOURCE)/$(1)/final.odb
	mkdir -p $(HANDOFF)/$(1)
	echo '# Generated by placement (flow/scan_stitch.tcl): per chain its clock, ports and length, then its flops in shift order.' > $$@
	cat $(HANDOFF_SOURCE)/$(call handoff_block,$(1))/scan_chains.txt >> $$@

$(HANDOFF)/$(1)/$(1)_%.sdc: $(SDC_DIR)/$(1)_%.sdc $(SDC_DIR)/$(call handoff_block,$(1))_%.sdc scripts/handoff_sdc.tcl \
		$(HANDOFF_MEASURED)/$(1)_%_ss.txt $(HANDOFF_MEASURED)/$(1)_%_ff.txt
	mkdir -p $(HANDOFF)/$(1)
	LEVEL=$(1) MODE=$$* SLOW=$(HANDOFF_MEASURED)/$(1)_$$*_ss.txt FAST=$(HANDOFF_MEASURED)/$(1)_$$*_ff.txt OUT=$$@ \
		$(TCLSH) scripts/handoff_sdc.tcl

$(HANDOFF)/$(1)/pins.rst: $(HANDOFF_SOURCE)/$(1)/final.odb scripts/pin_table.tcl
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/logs
	DB=$$< OUT=$$@ $(OPENROAD) -exit -no_init -no_splash -log $(HANDOFF)/logs/$(1)_pins.log scripts/pin_table.tcl

# The views alone, timed by sta in both modes, against the level's last
# sign-off report.
handoff-check-$(1): $(call handoff_files,$(1)) $(if $(filter attn_head,$(1)),,$(foreach corner,ss ff,$(HANDOFF)/attn_head/attn_head_$(corner).lib)) \
		scripts/check_handoff.py scripts/handoff_timing.tcl
	$(PYTHON) scripts/check_handoff.py $(1) --views $(HANDOFF)/$(1) --partition-views $(HANDOFF)/attn_head \
		--report build/signoff/$(1)/report.json --work $(HANDOFF)/check
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

handoff-views: $(addprefix handoff-views-,$(HANDOFF_LEVELS))

handoff-check: checks-negative-handoff $(addprefix handoff-check-,$(HANDOFF_LEVELS))

# The hand-off checks on their bad inputs. The partition's plain SDC with
# its budgets counted from the clock source, as a timer without the mean
# arrival would read them, must miss sign-off's port slacks, and a report
# that is not there must fail. An SoC driver and load beyond the partition
# view's limits must be reported.
HANDOFF_CASES := build/checks/handoff
checks-negative-handoff: $(call handoff_files,attn_head) scripts/check_handoff.py scripts/handoff_timing.tcl \
		scripts/check_handoff_limits.tcl tests/cases/handoff_clock_source.sed tests/cases/handoff_soc.v \
		tests/cases/handoff_soc_signed.sdc tests/cases/handoff_soc_overload.sdc
	rm -rf $(HANDOFF_CASES) && mkdir -p $(HANDOFF_CASES)/attn_head
	ln -s $(abspath $(HANDOFF))/attn_head/attn_head.v $(abspath $(HANDOFF))/attn_head/attn_head_ss.spef \
		$(abspath $(HANDOFF))/attn_head/attn_head_ff.spef $(HANDOFF_CASES)/attn_head/
	for mode in func shift; do \
	  sed -f tests/cases/handoff_clock_source.sed $(HANDOFF)/attn_head/attn_head_$$mode.sdc > $(HANDOFF_CASES)/attn_head/attn_head_$$mode.sdc || exit 1; \
	done
	! { $(call bad_input,the partition budgets counted from the clock source); \
		$(PYTHON) scripts/check_handoff.py attn_head --views $(HANDOFF_CASES)/attn_head --report build/signoff/attn_head/report.json \
		--work $(HANDOFF_CASES)/work; } > $(HANDOFF_CASES)/clock_source.log
	grep -q "^func   ss     setup  worst output port .*FAIL$$" $(HANDOFF_CASES)/clock_source.log
	grep -q "^func   ff     hold   worst output port .*FAIL$$" $(HANDOFF_CASES)/clock_source.log
	! { $(call bad_input,a sign-off report that is not there); \
		$(PYTHON) scripts/check_handoff.py attn_head --views $(HANDOFF)/attn_head --report $(HANDOFF_CASES)/no_report.json \
		--work $(HANDOFF_CASES)/work; } > $(HANDOFF_CASES)/no_report.log
	grep -q "^FAIL: .*no_report.json is missing$$" $(HANDOFF_CASES)/no_report.log
	LIBERTY=$(HANDOFF)/attn_head/attn_head_ss.lib SDC=tests/cases/handoff_soc_signed.sdc \
		$(STA) -no_splash -exit scripts/check_handoff_limits.tcl > $(HANDOFF_CASES)/soc_signed.log
	! LIBERTY=$(HANDOFF)/attn_head/attn_head_ss.lib SDC=tests/cases/handoff_soc_overload.sdc \
		$(STA) -no_splash -exit scripts/check_handoff_limits.tcl > $(HANDOFF_CASES)/soc_overload.log
	grep -q "^max slew violations: [1-9]" $(HANDOFF_CASES)/soc_overload.log
	grep -q "^max capacitance violations: [1-9]" $(HANDOFF_CASES)/soc_overload.log

# ECO REVISION
# The I/O ECO is a script on the signed base database and the unchanged
# partition. eco-trial takes it through global routing and reports each port
# group's slack at the revision's budgets; the revision's own database is
# then filled, reported and streamed by the base's steps.
ECO := build/attn_engine_eco
ECO_INPUTS := $(ENGINE)/final.odb $(HEAD_VIEWS) flow/io_eco.tcl flow/attn_engine_eco.tcl flow/attn_engine.tcl $(COMMON) \
	$(SDC_DIR)/attn_engine_eco_func.sdc $(SDC_DIR)/attn_engine_func.sdc

.PHONY: eco-trial eco-final eco-image eco-signoff eco-check checks-negative-eco

eco-trial: $(ECO_INPUTS)
	$(call stage,attn_engine_eco,io_eco_trial,io_eco,STEP=trial)

eco-final: $(ECO)/final.gds $(ECO)/reports/final_func_ss_ff.rpt $(ECO)/reports/final_shift_ss_ff.rpt \
	$(ECO)/reports/final_func_tt.rpt
eco-image: $(ECO)/layout.png

$(ECO)/eco.odb: $(ECO_INPUTS)
	$(call stage,attn_engine_eco,io_eco,io_eco,STEP=final)

# The revision keeps the base's threshold flavours, so its database passes
# the leakage step unchanged.
$(ECO)/leakage.odb: $(ECO)/eco.odb
	cp $< $@

$(ECO)/final.gds: $(ECO)/final.def flow/stream.py $(HEAD)/final.gds $(HEAD)/attn_head.lef
	$(KLAYOUT) -zz -r flow/stream.py -rd design=attn_engine -rd def_file=$(ECO)/final.def -rd out_file=$@ \
		-rd lef_files="$(CELL_LEFS) $(KIT)/lef/fakeram7_64x256.lef $(KIT)/lef/fakeram7_256x32.lef $(HEAD)/attn_head.lef" \
		-rd gds_files="$(CELL_GDS)" -rd block_gds="$(HEAD)/final.gds" > $(ECO)/stream.log
	tail -n 1 $(ECO)/stream.log

# The revision is signed after the base, whose sign-off gives the cell count
# that the edit budget is taken against.
eco-signoff: eco-final
	$(SIGNOFF) run signoff/attn_engine_eco.toml $(SIGNOFF_FLAGS) --out build/signoff/attn_engine_eco
	$(MAKE) handoff-check
	$(MAKE) eco-check

# The edit budget, budgets, pins and order, then flat timing of the revision
# with the partitions in both modes at SS and FF.
eco-check:
	$(PYTHON) scripts/check_eco.py --db $(ECO)/final.odb --report build/signoff/attn_engine_eco/report.json \
		--base-report build/signoff/attn_engine/report.json
	status=0; for mode in func shift; do for corner in ss ff; do \
	  FLAT_TOP=attn_engine_eco MODE=$$mode CORNER=$$corner $(STA) -no_splash -exit scripts/flat_timing.tcl \
	    > build/flat_timing_eco_$${mode}_$$corner.log || status=1; \
	  tail -n 1 build/flat_timing_eco_$${mode}_$$corner.log; \
	done; done; exit $$status

checks-negative: checks-negative-eco

checks-negative-eco:
	mkdir -p build/checks
	! $(PYTHON) scripts/check_eco.py --facts tests/cases/eco_bad.facts --config tests/cases/eco_bad.toml \
		--report tests/cases/eco_bad_report.json --base-report tests/cases/eco_base_report.json > build/checks/eco_bad.log
	grep -q "^instance budget .*FAIL$$" build/checks/eco_bad.log
	grep -q "^configuration s_axis_\* input_pct .*FAIL$$" build/checks/eco_bad.log
	grep -q "^constraints m_axis_\* .*FAIL$$" build/checks/eco_bad.log
	grep -q "^east pins .*FAIL$$" build/checks/eco_bad.log
	grep -q "^east pin order .*FAIL$$" build/checks/eco_bad.log

# STEPPING A1
# A metal-only change of stepping A0's final top database. The patches in
# eco/ are applied to copies of the RTL and the testbench, the RTL copy is
# synthesized as the reference for equivalence, and flow/a1_spares.tcl maps
# the patch onto spare cells. The changed nets are then routed alone by
# flow/a1_route.tcl, with every other wire held. A1 starts only from the
# A0 database fingerprinted in eco/a0_top.md5.
A1 := build/attn_engine_a1
A1_SOURCES := $(A1)/sources.stamp
TB := $(wildcard tb/*.sv)

.PHONY: a1-final a1-image a1-erratum a1-bench a1-check checks-negative-a1

$(A1_SOURCES): $(RTL) $(TB) eco/a1_rtl.patch eco/a1_tb.patch
	rm -rf $(A1)/rtl $(A1)/tb
	mkdir -p $(A1)/rtl $(A1)/tb
	cp $(RTL) $(A1)/rtl/
	cp $(TB) $(A1)/tb/
	cd $(A1) && patch -s -p0 < $(CURDIR)/eco/a1_rtl.patch && patch -s -p0 < $(CURDIR)/eco/a1_tb.patch
	touch $@

$(A1)/synth.v: $(A1_SOURCES) flow/synth.tcl flow/libs.tcl
	DESIGN_TOP=attn_engine BLACKBOXES=attn_head OUT_DIR=$(A1) \
		RTL_FILES="$(A1)/rtl/attn_pkg.sv $(filter-out $(A1)/rtl/attn_pkg.sv,$(sort $(patsubst rtl/%,$(A1)/rtl/%,$(RTL))))" \
		$(YOSYS) -q -l $(A1)/synth.log -c flow/synth.tcl

$(A1)/start.log: $(ENGINE)/final.odb $(ENGINE)/final.gds eco/a0_top.md5 scripts/fingerprint.py
	mkdir -p $(A1)
	$(PYTHON) scripts/fingerprint.py --check eco/a0_top.md5 > $@.part || \
		{ cat $@.part; echo "stepping A1: the start is not stepping A0 as released (eco/a0_top.md5)"; exit 1; }
	mv $@.part $@

$(A1)/patched.odb $(A1)/changed_nets.txt $(A1)/spares.rpt &: $(A1)/start.log flow/a1_spares.tcl
	START=$(ENGINE)/final.odb OUT_DIR=$(A1) $(OPENROAD) -exit -no_init -no_splash -log $(A1)/a1_spares.log flow/a1_spares.tcl

$(A1)/routed.odb: $(A1)/patched.odb $(A1)/changed_nets.txt flow/a1_route.py flow/a1_compare.py flow/a1_drc.tcl \
		flow/libs.tcl flow/attn_engine.tcl $(HEAD)/attn_head.lef
	A1_PATCHED=$(A1)/patched.odb A1_NETS=$(A1)/changed_nets.txt A1_OUT=$@ A1_PARTITION_LEF=$(HEAD)/attn_head.lef \
		A1_THREADS=$(THREADS) $(OPENROAD) -python -no_splash -exit -threads $(THREADS) flow/a1_route.py > $(A1)/a1_route.log
	tail -n 1 $(A1)/a1_route.log

$(A1)/final.odb $(A1)/final.def $(A1)/final.v $(A1)/final.spef &: $(A1)/routed.odb flow/a1_finish.tcl
	$(call stage,attn_engine_a1,a1_finish,a1_finish)

$(A1)/final.gds: $(A1)/final.def flow/stream.py $(HEAD)/final.gds $(HEAD)/attn_head.lef
	$(KLAYOUT) -zz -r flow/stream.py -rd design=attn_engine -rd def_file=$(A1)/final.def -rd out_file=$@ \
		-rd lef_files="$(CELL_LEFS) $(KIT)/lef/fakeram7_64x256.lef $(KIT)/lef/fakeram7_256x32.lef $(HEAD)/attn_head.lef" \
		-rd gds_files="$(CELL_GDS)" -rd block_gds="$(HEAD)/final.gds" > $(A1)/stream.log
	tail -n 1 $(A1)/stream.log

a1-final: $(A1)/synth.v $(A1)/final.gds $(A1)/reports/final_func_ss_ff.rpt $(A1)/reports/final_shift_ss_ff.rpt \
	$(A1)/reports/final_func_tt.rpt
a1-image: $(A1)/layout.png $(A1)/change.png

# The stepping's change: the spare cells used and the changed nets' wires.
$(A1)/change.png: $(A1)/final.odb $(A1)/changed_nets.txt $(A1)/spares.rpt scripts/a1_image.py scripts/layout_image.py
	$(OPENROAD) -python -exit -no_splash scripts/a1_image.py $(A1)/final.odb $(A1)/changed_nets.txt $(A1)/spares.rpt $@ \
		> $(A1)/change_image.log
	tail -n 1 $(A1)/change_image.log

checks-negative: checks-negative-a1

checks-negative-a1:
	mkdir -p build/checks
	! $(PYTHON) scripts/fingerprint.py --check tests/cases/fingerprint_bad.md5 > build/checks/fingerprint_bad.log
	grep -q "^tests/cases/leakage_bad.def: .*FAIL$$" build/checks/fingerprint_bad.log
	grep -q "^build/checks/missing.gds: .*FAIL$$" build/checks/fingerprint_bad.log
	! $(PYTHON) scripts/a1_erratum.py --rtl-patch eco/a1_rtl.patch --work build/checks/a1_erratum_fixed \
		--log build/checks/a1_erratum_fixed.log > build/checks/a1_erratum_fixed.out
	grep -q "^test=status_reset,seed=21: passed on this RTL, where the erratum must fail it  FAIL$$" build/checks/a1_erratum_fixed.out
	grep -q "^test=status_bus_reset,seed=22: passed on this RTL" build/checks/a1_erratum_fixed.out

# Scan shift through the stepping's chains, with the partitions, and flat
# timing of the stepping in both modes at SS and FF.
a1-check:
	mkdir -p build/checks
	! A1_PATCHED=$(A1)/patched.odb A1_NETS=tests/cases/a1_route_missing_net.txt A1_OUT=build/checks/a1_missing/routed.odb \
		A1_PARTITION_LEF=$(HEAD)/attn_head.lef $(OPENROAD) -python -no_splash -exit flow/a1_route.py > build/checks/a1_route_missing.log
	grep -q "^a1_route: FAILED: 1 unrouted nets are not in tests/cases/a1_route_missing_net.txt: rst_n$$" build/checks/a1_route_missing.log
	# Against the patched database, a net that the patch left with one pin
	# reads as unchanged, so the list of this bad input leaves it out.
	! A1_PATCHED=$(A1)/patched.odb A1_OUT=$(A1)/routed.odb A1_NETS=tests/cases/a1_route_extra_net.txt \
		A1_REROUTED=build/checks/a1_extra_rerouted.txt $(OPENROAD) -python -no_splash -exit flow/a1_compare.py > build/checks/a1_compare_extra.log
	grep -q "^  rerouted nets differ from the list: not listed \[\], listed but unchanged \[.spare_5_low.\]$$" build/checks/a1_compare_extra.log
	$(PYTHON) scripts/scan_shift.py attn_engine --db $(A1)/final.odb --partition attn_head=$(HEAD)/final.odb --work build/checks/scan_a1
	status=0; for mode in func shift; do for corner in ss ff; do \
	  FLAT_TOP=attn_engine_a1 MODE=$$mode CORNER=$$corner $(STA) -no_splash -exit scripts/flat_timing.tcl \
	    > build/flat_timing_a1_$${mode}_$$corner.log || status=1; \
	  tail -n 1 build/flat_timing_a1_$${mode}_$$corner.log; \
	done; done; exit $$status

# A1 BENCH
# The A1 bench's new tests must fail on A0's RTL with the erratum's log
# lines, which build/attn_engine_a1/erratum.log keeps, and pass on A1's.
a1-erratum:
	$(PYTHON) scripts/a1_erratum.py

a1-bench:
	$(PYTHON) scripts/a1_erratum.py --rtl-patch eco/a1_rtl.patch --expect pass --bench-runs \
		--work $(A1)/bench --log $(A1)/bench.log
