# ==============================================================================
# Makefile
# Build, check and sign-off targets of the frp block
# ==============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

DESIGN       := frp
BUILD        := build/$(DESIGN)
SIGNOFF      := signoff/$(DESIGN).toml
SIGNOFF_NAME := $(DESIGN)
SIGNOFF_OUT  := build/signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
DESIGN_JSON  ?= design.json
RTL_FILES    := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

# Checks of the sign-off command that run on every landing
CI_CHECKS    ?= lock,design,bench,coverage,mutants

# Builds that the flow lays out from their own netlist: release 1.0, the
# 1.25 GHz grade and the low-power revision. A grade's or revision's make
# names its settings file, which is exported to synthesis and to every
# layout stage.
RELEASE_BUILD  := build/frp
LAYOUT_BUILDS  := $(RELEASE_BUILD) build/frp_1g25 build/frp_lp build/frp_b0 build/frp_c0 build/frp_d0
GRADE_SETTINGS ?=

ifneq ($(GRADE_SETTINGS),)
include $(GRADE_SETTINGS)
export $(filter FRP_%,$(.VARIABLES))
endif

.PHONY: synth equivalence tools-check ci-signoff bench model floorplan place early check-floorplan ci signoff clean FORCE

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# $(call stamp,FILE,INPUTS,SETTINGS) rewrites FILE only when the checksums of
# the inputs or the settings change. A stage that depends on its stamp is then
# redone on a change of content, never on a date alone.
define stamp
@mkdir -p $(dir $(1))
@{ echo '$(3)'; sha256sum $(2); } > $(1).new
@cmp -s $(1).new $(1) && rm -f $(1).new || mv -f $(1).new $(1)
endef

FORCE:

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

include tools/synth.mk
-include tools/sim.mk
-include tools/pnr.mk
-include tools/checks.mk
-include flow/flow.mk
-include scripts/scripts.mk
-include model/model.mk
-include eco/eco1.mk
-include flow/grade.mk
-include flow/lp.mk
-include flow/b0.mk
-include flow/b1.mk
-include flow/c0.mk
-include flow/c0_trial.mk
-include flow/d0.mk

# ------------------------------------------------------------------------------
# Early sign-off
# ------------------------------------------------------------------------------

early: $(BUILD)/place/frp_placed.def
	signoff run $(SIGNOFF) --early $< --out $(SIGNOFF_OUT)/$(SIGNOFF_NAME).early -j $(SIGNOFF_JOBS)

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The flow runs through global placement, and the placed netlist is then
# proved equal to the RTL. Base B0 alone is laid out to GDS, for the check
# of B1's change list against its generator and for the selftest of the GDS
# layer comparison. .ci/run calls each step in turn.
CI_STEPS := tools-check ci-signoff synth place place-gate place-gate-selftest \
            check-floorplan check-floorplan-selftest early equivalence \
            eco1-ci-signoff eco1-equivalence \
            grade-ci-signoff grade-place grade-place-gate grade-check-floorplan \
            grade-early grade-equivalence \
            lp-ci-signoff lp-place lp-place-gate lp-check-floorplan lp-early lp-equivalence \
            error-counter-bench error-counter-bench-selftest \
            b0-ci-signoff b0-place b0-place-gate b0-check-floorplan b0-early b0-equivalence \
            b1-ci-signoff b1-bench-selftest b1-changes-check b1-metal-eco-selftest \
            layer-diff-selftest \
            c0-ci-signoff c0-place c0-place-gate c0-check-floorplan c0-check-floorplan-selftest \
            c0-early c0-equivalence

ci-signoff:
	signoff run $(SIGNOFF) --only $(CI_CHECKS) --out $(SIGNOFF_OUT)/$(DESIGN).ci -j $(SIGNOFF_JOBS)

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "ci: step $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Release 1.0, ECO 1, the 1.25 GHz grade, the low-power revision, base B0,
# B1 and C0 are rebuilt from the committed files to GDS, then the sign-off
# command runs on the seven configurations and the project's own checks on
# the seven layouts, the hand-off views and their check among them. The
# result fails if any of them fails. The trial metal-only changes on base
# B0 and on C0 run from make b0-trial-signoff and make c0-trial-signoff.
# The own clock reports read each configuration's sign-off extraction.
# SIGNOFF_FLAGS=--record writes the figures to runs/signoff.csv.
signoff:
	rm -rf $(BUILD) $(ECO1_BUILD) $(GRADE_BUILD) $(LP_BUILD) $(B0_BUILD) $(B0T_BUILD) $(B1_BUILD) \
	    $(C0_BUILD) $(C0T_BUILD)
	$(MAKE) gds
	$(MAKE) eco1-gds eco1-synth
	$(MAKE) grade-gds
	$(MAKE) lp-gds
	$(MAKE) b0-gds
	$(MAKE) b1-gds b1-synth
	$(MAKE) c0-gds
	status=0; \
	signoff run $(SIGNOFF) --out $(SIGNOFF_OUT)/$(DESIGN) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(ECO1_SIGNOFF) --out $(SIGNOFF_OUT)/frp-eco1 -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(GRADE_SIGNOFF) --out $(SIGNOFF_OUT)/$(GRADE_NAME) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(LP_SIGNOFF) --out $(SIGNOFF_OUT)/$(LP_NAME) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(B0_SIGNOFF) --out $(SIGNOFF_OUT)/$(B0_NAME) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(B1_SIGNOFF) --out $(SIGNOFF_OUT)/$(B1_NAME) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(C0_SIGNOFF) --out $(SIGNOFF_OUT)/$(C0_NAME) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) own-checks CLOCK_SIGNOFF=$(SIGNOFF_OUT)/$(DESIGN) || status=1; \
	$(MAKE) eco1-own-checks CLOCK_SIGNOFF=$(SIGNOFF_OUT)/frp-eco1 || status=1; \
	$(MAKE) grade-own-checks CLOCK_SIGNOFF=$(SIGNOFF_OUT)/$(GRADE_NAME) || status=1; \
	$(MAKE) lp-own-checks CLOCK_SIGNOFF=$(SIGNOFF_OUT)/$(LP_NAME) || status=1; \
	$(MAKE) lp-lef-check || status=1; \
	$(MAKE) b0-own-checks CLOCK_SIGNOFF=$(SIGNOFF_OUT)/$(B0_NAME) || status=1; \
	$(MAKE) b0-lef-check || status=1; \
	$(MAKE) b0-spare-report || status=1; \
	$(MAKE) b0-spare-report-selftest || status=1; \
	$(MAKE) b1-own-checks CLOCK_SIGNOFF=$(SIGNOFF_OUT)/$(B1_NAME) || status=1; \
	$(MAKE) b1-lef-check || status=1; \
	$(MAKE) b1-spare-report || status=1; \
	$(MAKE) b1-bench-selftest || status=1; \
	$(MAKE) b1-metal-eco-selftest || status=1; \
	$(MAKE) layer-diff-selftest || status=1; \
	$(MAKE) c0-own-checks CLOCK_SIGNOFF=$(SIGNOFF_OUT)/$(C0_NAME) || status=1; \
	$(MAKE) c0-pin-check || status=1; \
	$(MAKE) c0-spare-report || status=1; \
	$(MAKE) c0-spare-report-selftest || status=1; \
	$(MAKE) c0-register-groups || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Clean
# ------------------------------------------------------------------------------

clean:
	rm -rf $(BUILD) $(ECO1_BUILD) $(GRADE_BUILD) $(LP_BUILD) $(B0_BUILD) $(B0T_BUILD) $(B1_BUILD) \
	    $(C0_BUILD) $(C0T_BUILD) $(SIGNOFF_OUT) \
	    build/bench build/checks build/model
