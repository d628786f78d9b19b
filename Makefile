# Kastelruth-TOE

LEVELS := toe_slice toe_top

.PHONY: ci check-early-config model

# Sign-off checks that need only the sources, one run a level
ci:
	@passed=0; failed=0; \
	for level in $(LEVELS); do \
	    if signoff run signoff/$$level.toml --only lock,design,bench,mutants --out build/signoff/ci_$$level; then \
	        passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "signoff runs without an unlisted failure:"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Implementation flow: ORFS stage by stage, one build folder a level.
# The platform sets DONT_USE_CELLS itself, so the list goes on make's command
# line. DFFHQx4 has no scan twin, and RVT is read only for the clock gate.
FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES ?= 8
FLOW_BUILD ?= build/flow
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_L *_ASAP7_75t_R
orfs = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/$(1) NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	SLICE_VIEWS=$(CURDIR)/$(FLOW_BUILD)/toe_slice/abstract

FLOW_STAGES := synth floorplan place
FLOW_TARGETS := $(foreach stage,$(FLOW_STAGES) report check-floorplan,$(addprefix $(stage)-,$(LEVELS)))
.PHONY: $(FLOW_TARGETS) abstract-toe_slice

$(addprefix synth-,$(LEVELS)): synth-%:
	$(call orfs,$*) synth

$(addprefix floorplan-,$(LEVELS)): floorplan-%: synth-%
	$(call orfs,$*) floorplan

$(addprefix place-,$(LEVELS)): place-%: floorplan-%
	$(call orfs,$*) place
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report

# The top reads the slice's views from its placed database until the routed one exists
synth-toe_top: abstract-toe_slice

abstract-toe_slice:
	test -f $(FLOW_BUILD)/toe_slice/results/asap7/toe_slice/base/3_place.odb || $(MAKE) place-toe_slice
	$(call orfs,toe_slice) run CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/toe_slice/abstract.tcl RUN_LOG_NAME_STEM=3_abstract_slow
	$(call orfs,toe_slice) run CORNERS=fast RUN_SCRIPT=$(CURDIR)/flow/toe_slice/abstract.tcl RUN_LOG_NAME_STEM=3_abstract_fast

$(addprefix report-,$(LEVELS)): report-%:
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report

# Holds the placed database and the flow's settings to the floorplan and scan targets
$(addprefix check-floorplan-,$(LEVELS)): check-floorplan-%:
	TOE_LEVEL=$* TOE_ODB=$(FLOW_BUILD)/$*/results/asap7/$*/base/3_place.odb \
	    openroad -exit -no_splash -threads 1 flow/check_floorplan.tcl

# Murphi models of the ordering protocol, run outside CI
model:
	$(MAKE) -C model
