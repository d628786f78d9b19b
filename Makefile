# Kastelruth-TOE

LEVELS := toe_slice toe_top

# Grade: 850 is release 1.0, 950 runs core_clk at 1.052 ns in the same
# footprint. The grade selects the period (through TOE_GRADE), the sign-off
# configurations and every build folder, so both grades build from one checkout.
GRADE ?= 850
ifeq ($(GRADE),850)
GRADE_SUFFIX :=
else ifeq ($(GRADE),950)
GRADE_SUFFIX := _950
else
$(error GRADE is 850 or 950, not $(GRADE))
endif
GRADE_FOLDER := $(subst _,,$(GRADE_SUFFIX))
config = signoff/$(1)$(GRADE_SUFFIX).toml

.PHONY: ci ci-flow ci-early model

# CI: the source checks of each level and the flow stage run side by side. The
# top's mutant check is the longest job (about 11 minutes alone), so it gets six
# threads and the slice's two. The early sign-off needs the slice that ci-flow placed.
CI_SIGNOFF := $(addprefix ci-signoff-,$(LEVELS))
CI_SIGNOFF_CORES_toe_top := 6
CI_SIGNOFF_CORES_toe_slice := 2
.PHONY: $(CI_SIGNOFF) ci-flow-early

# The 950 MHz grade shares the RTL and the bench, so CI gives it the lock check
# and its own flow stage with the slice's early sign-off.
ci:
	$(MAKE) -k -j4 $(CI_SIGNOFF) ci-flow-early ci-grade

$(CI_SIGNOFF): ci-signoff-%:
	signoff run signoff/$*.toml -j $(CI_SIGNOFF_CORES_$*) --only lock,design,bench,coverage,mutants --out build/signoff/ci_$*

.PHONY: ci-grade ci-lock
# Three threads, so that the four jobs fit the machine's 15 cores
ci-grade:
	$(MAKE) GRADE=950 ci-lock
	$(MAKE) GRADE=950 CI_FLOW_CORES=3 ci-flow
	$(MAKE) GRADE=950 CI_FLOW_CORES=3 ci-early-toe_slice

ci-lock:
	@failed=0; \
	for level in $(LEVELS); do \
	    signoff run $(call config,$${level}) --only lock --out build/signoff/ci_lock_$${level}$(GRADE_SUFFIX) || failed=1; \
	done; \
	test $$failed -eq 0

ci-flow-early:
	$(MAKE) ci-flow
	$(MAKE) ci-early

# Implementation flow: ORFS stage by stage, one build folder a level.
# The platform sets DONT_USE_CELLS itself, so the list goes on make's command
# line. DFFHQx4 has no scan twin, and RVT is read only for the clock gate.
FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES ?= 8
FLOW_BUILD ?= build/flow$(GRADE_FOLDER)
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_L *_ASAP7_75t_R
# SLVT is barred like RVT; the setup repair lifts the bar where it may swap (flow/lib/eco.tcl)
ifeq ($(GRADE),950)
FLOW_DONT_USE += *_ASAP7_75t_SL
endif
# ORFS runs serially and stops at its first error, also under make ci's -k -j: its
# floorplan SDC is a side product that a parallel make asks for too early.
# A level's thread count may be pinned apart (FLOW_CORES_toe_top=12); results repeat at a fixed count.
FLOW_CORES_toe_slice ?= $(FLOW_CORES)
FLOW_CORES_toe_top ?= $(FLOW_CORES)
orfs = $(MAKE) -j1 -S -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/$(1) NUM_CORES=$(FLOW_CORES_$(1)) DONT_USE_CELLS='$(FLOW_DONT_USE)' TOE_GRADE=$(GRADE) \
	SLICE_VIEWS=$(CURDIR)/$(FLOW_BUILD)/toe_slice/abstract

FLOW_STAGES := synth floorplan global-place place cts route gds
FLOW_TARGETS := $(foreach stage,$(FLOW_STAGES) report check-placed check-floorplan,$(addprefix $(stage)-,$(LEVELS)))
PLACED_ODB ?= 3_place.odb
.PHONY: $(FLOW_TARGETS) abstract-toe_slice views-toe_slice

# The 950 MHz grade maps its netlist without the SLVT libraries, because with
# them loaded ABC changed 3,800 lines of the top's netlist even with every SLVT
# cell barred. The netlist is then release 1.0's, and the database reads it
# with SLVT loaded for the setup repair.
ifeq ($(GRADE),950)
grade_netlist = $(call orfs,$(1)) ASAP7_USE_VT='LVT RVT' $(CURDIR)/$(FLOW_BUILD)/$(1)/results/asap7/$(1)/base/1_2_yosys.v
else
grade_netlist = true
endif

$(addprefix synth-,$(LEVELS)): synth-%:
	$(call grade_netlist,$*)
	$(call orfs,$*) synth

$(addprefix floorplan-,$(LEVELS)): floorplan-%: synth-%
	$(call orfs,$*) floorplan

# One ORFS run from synthesis, so the RTL is read once for every stage
$(addprefix global-place-,$(LEVELS)): global-place-%:
	$(call grade_netlist,$*)
	$(call orfs,$*) $(CURDIR)/$(FLOW_BUILD)/$*/results/asap7/$*/base/3_3_place_gp.odb

$(addprefix place-,$(LEVELS)): place-%: floorplan-%
	$(call orfs,$*) place
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report

$(addprefix cts-,$(LEVELS)): cts-%: place-%
	$(call orfs,$*) cts

$(addprefix route-,$(LEVELS)): route-%: cts-%
	$(call orfs,$*) route

$(addprefix gds-,$(LEVELS)): gds-%: route-%
	$(call orfs,$*) finish

# Slice views, one corner a session. The top is built against the routed
# slice's views; CI's early run reads views of the placed slice (estimates).
level_views = $(call orfs,$(1)) run CORNERS=$(3) TOE_VIEW_ODB=$(2) \
	RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=$(basename $(2))_views_$(3)
slice_views = $(call level_views,toe_slice,$(1),$(2))

SLICE_VIEW_SOURCE ?= views
synth-toe_top: $(SLICE_VIEW_SOURCE)-toe_slice

views-toe_slice: gds-toe_slice
	$(call slice_views,6_final.odb,slow)
	$(call slice_views,6_final.odb,typical)
	$(call slice_views,6_final.odb,fast)

abstract-toe_slice:
	test -f $(FLOW_BUILD)/toe_slice/results/asap7/toe_slice/base/$(PLACED_ODB) || $(MAKE) place-toe_slice
	$(call slice_views,$(PLACED_ODB),slow)
	$(call slice_views,$(PLACED_ODB),typical)
	$(call slice_views,$(PLACED_ODB),fast)

$(addprefix report-,$(LEVELS)): report-%:
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report

# Setup paths of a placed level by class, with what SLVT would give (est.)
.PHONY: $(addprefix classes-,$(LEVELS))
$(addprefix classes-,$(LEVELS)): classes-%:
	$(call orfs,$*) run TOE_VIEW_ODB=$(PLACED_ODB) RUN_SCRIPT=$(CURDIR)/flow/report_classes.tcl RUN_LOG_NAME_STEM=3_classes

# Constraints as the flow reads them, macros and supplies of a placed database
$(addprefix check-placed-,$(LEVELS)): check-placed-%:
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=3_check_placed TOE_VIEW_ODB=$(PLACED_ODB)

# Holds the placed database and the flow's settings to the floorplan and scan targets
$(addprefix check-floorplan-,$(LEVELS)): check-floorplan-%:
	TOE_LEVEL=$* TOE_ODB=$(FLOW_BUILD)/$*/results/asap7/$*/base/$(PLACED_ODB) \
	    openroad -exit -no_splash -threads 1 flow/check_floorplan.tcl

# CI flow stage: the slice from synthesis through global placement, on pinned
# cores, then the placed checks and the floorplan check on that database
CI_FLOW_BUILD := build/ci/flow$(GRADE_FOLDER)
CI_FLOW_CORES := 4
ci_flow = $(MAKE) FLOW_BUILD=$(CI_FLOW_BUILD) FLOW_CORES=$(CI_FLOW_CORES)
CI_SLICE_RESULTS := $(CI_FLOW_BUILD)/toe_slice/results/asap7/toe_slice/base
CI_TOP_RESULTS := $(CI_FLOW_BUILD)/toe_top/results/asap7/toe_top/base

ci-flow:
	rm -rf $(CI_FLOW_BUILD)/toe_slice
	$(ci_flow) global-place-toe_slice
	$(ci_flow) PLACED_ODB=3_3_place_gp.odb check-placed-toe_slice
	$(ci_flow) PLACED_ODB=3_3_place_gp.odb check-floorplan-toe_slice

# Early sign-off of both levels: the slice on the database that ci-flow placed,
# the top on its synthesized netlist, which takes the slice's Liberty views from
# that same database
ci-early:
	test -f $(CI_SLICE_RESULTS)/3_3_place_gp.odb || $(MAKE) ci-flow
	rm -rf $(CI_FLOW_BUILD)/toe_top
	$(ci_flow) PLACED_ODB=3_3_place_gp.odb SLICE_VIEW_SOURCE=abstract synth-toe_top
	@failed=0; \
	$(MAKE) ci-early-toe_slice || failed=1; \
	signoff run $(call config,toe_top) -j $(CI_FLOW_CORES) -D flow=$(CI_FLOW_BUILD) --early $(CI_TOP_RESULTS)/1_2_yosys.v || failed=1; \
	test $$failed -eq 0

.PHONY: ci-early-toe_slice
ci-early-toe_slice:
	signoff run $(call config,toe_slice) -j $(CI_FLOW_CORES) -D flow=$(CI_FLOW_BUILD) --early $(CI_SLICE_RESULTS)/3_3_place_gp.odb

# Murphi models of the ordering protocol, run outside CI
model:
	$(MAKE) -C model

# Sign-off: both levels from synthesis to GDS, the slice's views between them,
# then the command and the project's own scripts. A failed level does not stop
# the rest, and make fails at the end if anything failed.
SIGNOFF_CORES ?= 8
.PHONY: signoff signoff-run views-toe_top handoff

signoff:
	$(MAKE) views-toe_slice
	$(MAKE) gds-toe_top
	@failed=0; \
	$(MAKE) signoff-run || failed=1; \
	$(MAKE) metrics || failed=1; \
	test $$failed -eq 0

# SIGNOFF_ARGS=--record writes the figures to runs/signoff.csv
SIGNOFF_ARGS ?=
signoff-run:
	@failed=0; \
	signoff run $(call config,toe_slice) -j $(SIGNOFF_CORES) -D flow=$(FLOW_BUILD) $(SIGNOFF_ARGS) || failed=1; \
	signoff run $(call config,toe_top) -j $(SIGNOFF_CORES) -D flow=$(FLOW_BUILD) $(SIGNOFF_ARGS) || failed=1; \
	test $$failed -eq 0

# Hand-off views of both levels: GDS, LEF, Liberty by corner, netlist, SPEF and SDC.
# handoff reads the databases that make signoff built and goes through no stage
# target: writing the slice's views again makes the flow take the top as stale
# and rebuild it, which a first handoff run did to build/r10 (closure 2).
HANDOFF := build/handoff$(GRADE_FOLDER)
TOP_FINAL := $(FLOW_BUILD)/toe_top/results/asap7/toe_top/base/6_final.odb
top_views = $(call level_views,toe_top,6_final.odb,slow) && \
	$(call level_views,toe_top,6_final.odb,typical) && \
	$(call level_views,toe_top,6_final.odb,fast)

views-toe_top: gds-toe_top
	$(top_views)

handoff:
	test -s $(TOP_FINAL)
	test -s $(FLOW_BUILD)/toe_slice/abstract/toe_slice_fast.lib
	$(top_views)
	scripts/handoff.sh $(FLOW_BUILD) $(HANDOFF) $(SIGNOFF_OUT) $(GRADE)

# The project's own scripts, on the sign-off outputs of both levels: flat
# timing in both modes at SS and FF, and the targets that the command does not
# measure. Each script exits non-zero on a miss and on an input it can't read.
METRICS := build/metrics$(GRADE_FOLDER)
SIGNOFF_OUT := build/signoff
SLICE_OUT := $(SIGNOFF_OUT)/toe_slice$(GRADE_SUFFIX)
TOP_OUT := $(SIGNOFF_OUT)/toe_top$(GRADE_SUFFIX)
flat_timing = TOE_GRADE=$(GRADE) TOE_MODE=$(1) TOE_CORNER=$(2) TOE_TOP_OUT=$(TOP_OUT) TOE_SLICE_OUT=$(SLICE_OUT) \
	TOE_FLAT_REPORTS=$(METRICS)/flat sta -no_splash -threads 4 -exit scripts/flat_timing.tcl \
	> $(METRICS)/flat_$(1)_$(2).log 2>&1
FINAL_ODBS = TOE_SLICE_ODB=$(SLICE_OUT)/layout/final.odb TOE_TOP_ODB=$(TOP_OUT)/layout/final.odb
.PHONY: metrics flat-timing

flat-timing:
	mkdir -p $(METRICS)/flat
	@failed=0; \
	for mode in func shift; do for corner in SS FF; do \
	    $(call flat_timing,$${mode},$${corner}) || { failed=1; echo "flat timing $$mode $$corner: failed, see $(METRICS)/flat_$${mode}_$${corner}.log"; }; \
	done; done; \
	test $$failed -eq 0

# IR maps of both levels from the sign-off's voltage files, each on the scale
# of its level's share of the limit (0.7 V supply)
ifeq ($(GRADE),950)
IR_SCALE_MV := 4.9 16.1
else
IR_SCALE_MV := 7.0 14.0
endif
# The idle ratio's two simulations run at the grade's core_clk period
PERIOD_NS_850 := 1.176
PERIOD_NS_950 := 1.052
PERIOD_NS := $(PERIOD_NS_$(GRADE))
.PHONY: ir-maps
ir-maps:
	@failed=0; \
	set -- $(IR_SCALE_MV); \
	for out in $(SLICE_OUT) $(TOP_OUT); do \
	    die=$$(awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} /^DIEAREA/ {print $$3 / unit, $$4 / unit, $$7 / unit, $$8 / unit; exit}' $$out/layout/final.def); \
	    scripts/ir_map.py --out $(METRICS)/ir/$$(basename $$out) --die "$$die" --scale-mv $$1 \
	        $$out/ir/VDD.voltage.csv $$out/ir/VSS.voltage.csv || failed=1; \
	    shift; \
	done; \
	test $$failed -eq 0

metrics:
	mkdir -p $(METRICS)
	@failed=0; \
	for level in $(LEVELS); do \
	    TOE_LEVEL=$$level TOE_ODB=$(FLOW_BUILD)/$$level/results/asap7/$$level/base/2_floorplan.odb \
	        openroad -exit -no_splash -threads 1 scripts/utilization.tcl > $(METRICS)/utilization_$$level.log 2>&1 || failed=1; \
	    tail -3 $(METRICS)/utilization_$$level.log; \
	done; \
	for script in hold_share vt_share; do \
	    $(FINAL_ODBS) openroad -exit -no_splash -threads 1 scripts/$$script.tcl > $(METRICS)/$$script.log 2>&1 || failed=1; \
	    tail -4 $(METRICS)/$$script.log; \
	done; \
	scripts/scan_shift.sh toe_slice $(SLICE_OUT)/layout/final.v || failed=1; \
	scripts/scan_shift.sh toe_top $(TOP_OUT)/layout/final.v $(SLICE_OUT)/layout/final.v || failed=1; \
	scripts/four_state.sh || failed=1; \
	IDLE_POWER_OUT=$(METRICS)/idle_power IDLE_POWER_PERIOD_NS=$(PERIOD_NS) \
	    scripts/idle_power.sh $(TOP_OUT)/layout/final.v $(SLICE_OUT)/layout/final.v \
	    $(TOP_OUT)/parasitics/TT.spef $(SLICE_OUT)/parasitics/TT.spef || failed=1; \
	$(MAKE) ir-maps || failed=1; \
	$(MAKE) flat-timing || failed=1; \
	test $$failed -eq 0
