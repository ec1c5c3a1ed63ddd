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
LAYOUT_BUILDS  := $(RELEASE_BUILD) build/frp_1g25 build/frp_lp build/frp_b0 build/frp_c0 build/frp_d0 build/frp_d0_1g25 \
                  build/frp_d0_1g4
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
-include flow/d0_1g25.mk
-include flow/d0_1g4.mk

# ------------------------------------------------------------------------------
# Early sign-off
# ------------------------------------------------------------------------------

early: $(BUILD)/place/frp_placed.def
	signoff run $(SIGNOFF) --early $< --out $(SIGNOFF_OUT)/$(SIGNOFF_NAME).early -j $(SIGNOFF_JOBS)

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The flow runs through global placement, and the placed netlist is then
# proved equal to the RTL. Release 1.0 is laid out to GDS for ECO 1, whose
# layout is proved equal to its RTL. Base B0 is laid out to GDS for the check
# of B1's change list against its generator and for the selftest of the GDS
# layer comparison. D0's synthesized netlist is also proved equal to C0's RTL,
# and that of D0's 1.25 GHz grade to D0's.

# ---- Steps by group ----------------------------------------------------------

CI_GROUP.release := tools-check ci-signoff synth place place-gate place-gate-selftest \
                    check-floorplan check-floorplan-selftest early equivalence \
                    eco1-ci-signoff eco1-equivalence
CI_GROUP.grade   := grade-ci-signoff grade-place grade-place-gate grade-check-floorplan \
                    grade-early grade-equivalence
CI_GROUP.lp      := lp-ci-signoff lp-place lp-place-gate lp-check-floorplan lp-early lp-equivalence
CI_GROUP.counter := error-counter-bench error-counter-bench-selftest peak-memory-selftest
CI_GROUP.b0      := b0-ci-signoff b0-place b0-place-gate b0-check-floorplan b0-early b0-equivalence \
                    b1-ci-signoff b1-bench-selftest b1-changes-check b1-metal-eco-selftest \
                    layer-diff-selftest
CI_GROUP.c0      := c0-ci-signoff c0-place c0-place-gate c0-check-floorplan c0-check-floorplan-selftest \
                    c0-early c0-equivalence
CI_GROUP.d0      := d0-ci-signoff d0-place d0-place-gate d0-check-floorplan d0-check-floorplan-selftest \
                    d0-early d0-equivalence d0-rtl-equivalence
CI_GROUP.d0g     := d0-1g25-ci-signoff d0-1g25-place d0-1g25-place-gate d0-1g25-check-floorplan \
                    d0-1g25-check-floorplan-selftest d0-1g25-early d0-1g25-equivalence \
                    d0-1g25-rtl-equivalence
CI_GROUP.d0h     := d0-1g4-ci-signoff d0-1g4-place d0-1g4-place-gate d0-1g4-check-floorplan \
                    d0-1g4-check-floorplan-selftest d0-1g4-early d0-1g4-equivalence \
                    d0-1g4-rtl-equivalence

CI_STEPS := $(foreach group,release grade lp counter b0 c0 d0 d0g d0h,$(CI_GROUP.$(group)))

# ---- Lanes -------------------------------------------------------------------

# The groups run in two lanes, longest first, and the steps of a group in
# order, each with its own thread counts and its output in build/ci. The
# patched copies are made before the lanes start, one at a time. ECO 1's,
# the grade's and the revision's steps all check release 1.1's copy stamp,
# D0's steps check C0's and those of D0's grades check D0's, so groups that
# share a stamp run one after the other. Two makes checking one stamp at
# once can rewrite it under a third.
CI_LANES   ?= 2
CI_DIR     := build/ci
CI_GROUPS  := release b0 c0 d0 d0g d0h grade lp counter
CI_TARGETS := $(addprefix ci-group-,$(CI_GROUPS))
CI_COPIES  := $(ECO1_JSON) $(GRADE_JSON) $(LP_JSON) $(B0_JSON) $(B1_JSON) $(B1_UNCHANGED)/design.json \
              $(C0_JSON) $(D0_JSON) $(D0G_JSON) $(D0H_JSON)

.PHONY: $(CI_TARGETS)

ci-group-grade: ci-group-release
ci-group-lp: ci-group-grade
ci-group-d0: ci-group-c0
ci-group-d0g: ci-group-d0
ci-group-d0h: ci-group-d0g

ci-signoff:
	signoff run $(SIGNOFF) --only $(CI_CHECKS) --out $(SIGNOFF_OUT)/$(DESIGN).ci -j $(SIGNOFF_JOBS)

# A step's make runs with -j1, so that it takes no job slot from the other
# lane and builds its prerequisites one at a time, as in a serial run.
$(CI_TARGETS): ci-group-%:
	@begin=$$(date +%s); \
	for step in $(CI_GROUP.$*); do \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory -j1 $$step > $(CI_DIR)/$$step.log 2>&1; \
	    status=$$?; seconds=$$(( $$(date +%s) - start )); \
	    echo "$$status $$seconds" > $(CI_DIR)/$$step.result; \
	    [ $$status -eq 0 ] && verdict=pass || verdict=FAIL; \
	    printf 'ci: %-4s  %-30s %5d s\n' $$verdict $$step $$seconds; \
	done; \
	end=$$(date +%s); \
	printf 'ci: group %-8s %5d s, from %d s to %d s\n' $* $$(( end - begin )) \
	    $$(( begin - $${CI_START:-$$begin} )) $$(( end - $${CI_START:-$$begin} ))

# A step without a result failed to start, and counts as failed.
ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@export CI_START=$$(date +%s); \
	if $(MAKE) --no-print-directory -j1 $(CI_COPIES) > $(CI_DIR)/copies.log 2>&1; then copies=0; \
	    printf 'ci: pass  %-30s %5d s\n' "patched copies" $$(( $$(date +%s) - CI_START )); \
	else copies=1; tail -n 30 $(CI_DIR)/copies.log; \
	    printf 'ci: FAIL  %-30s %5d s\n' "patched copies" $$(( $$(date +%s) - CI_START )); fi; \
	$(MAKE) --no-print-directory -j$(CI_LANES) -k $(CI_TARGETS); \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    result=$(CI_DIR)/$$step.result; \
	    if [ -f $$result ] && [ "$$(cut -d' ' -f1 $$result)" = 0 ]; then passed=$$((passed + 1)); continue; fi; \
	    failed=$$((failed + 1)); \
	    if [ -f $$result ]; then \
	        echo "ci: step $$step failed, the end of $(CI_DIR)/$$step.log:"; tail -n 30 $(CI_DIR)/$$step.log | sed 's/^/    /'; \
	    else echo "ci: step $$step did not run"; fi; \
	done; \
	[ $$copies -eq 0 ] || echo "ci: the patched copies failed, see $(CI_DIR)/copies.log"; \
	echo "ci: $$(( $$(date +%s) - CI_START )) s in all"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$copies -eq 0 ]

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Release 1.0, ECO 1, the 1.25 GHz grade, the low-power revision, base B0,
# B1, C0, D0 and D0's 1.25 GHz and 1.4 GHz grades are rebuilt from the
# committed files to GDS, then the sign-off command runs on the ten
# configurations, the 1.4 GHz grade's under the release bars, and the
# project's own checks on the ten layouts, the hand-off views and their
# check among them, and the insertion table is made again from the rebuilt
# layouts. The result fails if any of them fails. The trial metal-only
# changes on base B0 and on C0 run from make b0-trial-signoff and make
# c0-trial-signoff. The own clock reports read each configuration's
# sign-off extraction. SIGNOFF_FLAGS=--record writes the figures to
# runs/signoff.csv, and SIGNOFF_RECORD=NAME those of one configuration.
SIGNOFF_LOGS       := $(SIGNOFF_OUT)/logs
SIGNOFF_BUILDS     := $(BUILD) $(ECO1_BUILD) $(GRADE_BUILD) $(LP_BUILD) $(B0_BUILD) $(B1_BUILD) $(C0_BUILD) $(D0_BUILD) \
                      $(D0G_BUILD) $(D0H_BUILD)
SIGNOFF_SOURCES    := $(ECO1_JSON) $(GRADE_JSON) $(LP_JSON) $(B0_JSON) $(B1_JSON) $(C0_JSON) $(D0_JSON) $(D0G_JSON) \
                      $(D0H_JSON)
SIGNOFF_NAMES      := $(DESIGN) frp-eco1 $(GRADE_NAME) $(LP_NAME) $(B0_NAME) $(B1_NAME) $(C0_NAME) $(D0_NAME) \
                      $(D0G_NAME) $(D0H_NAME)
D0_RELEASE_CHECKS  ?=
D0_SIGNOFF_CHECKS  := d0-own-checks $(filter-out d0-own-checks,$(D0_RELEASE_CHECKS))
D0G_RELEASE_CHECKS ?=
D0G_SIGNOFF_CHECKS := d0-1g25-own-checks $(filter-out d0-1g25-own-checks,$(D0G_RELEASE_CHECKS))
D0H_RELEASE_CHECKS ?=
D0H_SIGNOFF_CHECKS := d0-1g4-own-checks $(filter-out d0-1g4-own-checks,$(D0H_RELEASE_CHECKS))

.PHONY: signoff-sources signoff-builds signoff-layouts signoff-runs

# ---- Layouts -----------------------------------------------------------------

# Two layouts are built side by side. Each keeps the router's and
# synthesis's eight threads, so that it repeats the serial build exactly.
# ECO 1 starts from release 1.0's layout and B1 from base B0's.
#
# The patched copies are made first, one at a time. The grade and the
# revision then run their own makes, because their design files depend on
# release 1.1's copy, whose stamp only ECO 1's make may check while the
# layouts run. Two makes checking it at once can rewrite it under a third.
LAYOUT_MAKE.$(DESIGN)     := $(MAKE) --no-print-directory gds
LAYOUT_MAKE.frp-eco1      := $(MAKE) --no-print-directory eco1-gds eco1-synth
LAYOUT_MAKE.$(GRADE_NAME) := $(GRADE_MAKE) gds
LAYOUT_MAKE.$(LP_NAME)    := $(LP_MAKE) gds
LAYOUT_MAKE.$(B0_NAME)    := $(MAKE) --no-print-directory b0-gds
LAYOUT_MAKE.$(B1_NAME)    := $(MAKE) --no-print-directory b1-gds b1-synth
LAYOUT_MAKE.$(C0_NAME)    := $(MAKE) --no-print-directory c0-gds
LAYOUT_MAKE.$(D0_NAME)    := $(MAKE) --no-print-directory d0-gds
LAYOUT_MAKE.$(D0G_NAME)   := $(MAKE) --no-print-directory d0-1g25-gds
LAYOUT_MAKE.$(D0H_NAME)   := $(MAKE) --no-print-directory d0-1g4-gds

LAYOUT_ORDER   := $(DESIGN) $(B0_NAME) $(C0_NAME) $(D0_NAME) $(D0G_NAME) $(D0H_NAME) $(GRADE_NAME) $(LP_NAME) frp-eco1 \
                  $(B1_NAME)
LAYOUT_TARGETS := $(addprefix signoff-layout-,$(LAYOUT_ORDER))

.PHONY: $(LAYOUT_TARGETS)

signoff-sources: $(SIGNOFF_SOURCES)

signoff-builds: signoff-sources
	$(MAKE) --no-print-directory -j2 -k signoff-layouts
	sha256sum $(foreach build,$(SIGNOFF_BUILDS),$(build)/final/frp.def $(build)/final/frp.gds) \
	    | tee $(SIGNOFF_LOGS)/hashes.txt

signoff-layouts: $(LAYOUT_TARGETS)

signoff-layout-frp-eco1: signoff-layout-$(DESIGN)
signoff-layout-$(B1_NAME): signoff-layout-$(B0_NAME)

$(LAYOUT_TARGETS): signoff-layout-%:
	+@mkdir -p $(SIGNOFF_LOGS); start=$$(date +%s); \
	$(LAYOUT_MAKE.$*) > $(SIGNOFF_LOGS)/layout-$*.log 2>&1 \
	    || { tail -n 30 $(SIGNOFF_LOGS)/layout-$*.log; echo "signoff-layout-$*: failed, see $(SIGNOFF_LOGS)/layout-$*.log"; exit 1; }; \
	echo "signoff-layout-$*: built in $$(( $$(date +%s) - start )) s"

# ---- Sign-off runs -----------------------------------------------------------

# Runs go side by side as far as the memory holds them. SIGNOFF_PARALLEL is
# the largest n for which n times the largest peak of runs/signoff-memory.txt
# among SIGNOFF_NAMES, plus SIGNOFF_RESERVE for the system and the own
# checks' sessions, fits within MemTotal. It is at least 1 and at most 4,
# because each run keeps eight of the 15 cores busy and more would only
# queue. Other work beside the rebuild is not counted, so the machine must
# be left to it. A configuration without a row stops make before any build.
#
# A run with --record rewrites runs/signoff.csv whole, and two that end
# together could lose one's figures. Every run then goes alone, unless
# SIGNOFF_RECORD names the one configuration that records.
SIGNOFF_MEMORY   := runs/signoff-memory.txt
SIGNOFF_RESERVE  := 4
SIGNOFF_MOST     := 4
SIGNOFF_RECORD   ?=
SIGNOFF_RUNS     := $(addprefix signoff-run-,$(SIGNOFF_NAMES))

# Configurations whose run in make signoff is held to the release bars
SIGNOFF_RELEASE  ?= $(D0H_NAME)

# Prints "ok N PEAK NAME MEMTOTAL", in GB of 2^30 bytes, or why the table
# can't be used
signoff_fit = $(shell awk -v names='$(SIGNOFF_NAMES)' -v reserve=$(SIGNOFF_RESERVE) -v most=$(SIGNOFF_MOST) ' \
    FILENAME == "/proc/meminfo" { if ($$1 == "MemTotal:") total = $$2 / 1048576; next } \
    /^\#/ || NF == 0 { next } \
    NF < 3 || $$2 !~ /^[0-9]+(\.[0-9]+)?$$/ { unread = unread " " FNR; next } \
    { peak[$$1] = $$2; rows[$$1]++ } \
    END { \
        if (unread != "") { print "lines not of NAME PEAK_GB RUN:" unread; exit } \
        count = split(names, list, " "); \
        for (i = 1; i <= count; i++) { \
            name = list[i]; \
            if (!(name in rows)) missing = missing " " name; \
            else if (rows[name] > 1) twice = twice " " name; \
            else if (peak[name] + 0 > largest + 0) { largest = peak[name]; worst = name } \
        } \
        if (missing != "") { print "no row for" missing; exit } \
        if (twice != "") { print "more than one row for" twice; exit } \
        if (largest + 0 <= 0) { print "no peak above 0 GB"; exit } \
        if (total + 0 <= 0) { print "no MemTotal in /proc/meminfo"; exit } \
        side = int((total - reserve) / largest); \
        if (side < 1) side = 1; \
        if (side > most) side = most; \
        printf "ok %d %s %s %.1f\n", side, largest, worst, total \
    }' $(SIGNOFF_MEMORY) /proc/meminfo 2>&1)

# Read once, and only where a target asks for it
SIGNOFF_FIT      = $(eval SIGNOFF_FIT := $$(signoff_fit))$(SIGNOFF_FIT)
SIGNOFF_PARALLEL = $(if $(filter ok,$(word 1,$(SIGNOFF_FIT))),$(word 2,$(SIGNOFF_FIT)),$(error $(SIGNOFF_MEMORY): $(SIGNOFF_FIT)))
SIGNOFF_SIDE     = $(if $(filter --record,$(SIGNOFF_FLAGS)),1,$(SIGNOFF_PARALLEL))

ifneq ($(word 2,$(SIGNOFF_RECORD))$(filter-out $(SIGNOFF_NAMES),$(SIGNOFF_RECORD)),)
$(error SIGNOFF_RECORD names one configuration of $(SIGNOFF_NAMES))
endif

ifneq ($(filter signoff,$(MAKECMDGOALS)),)
SIGNOFF_CHECKED := $(SIGNOFF_PARALLEL)
endif

ifneq ($(filter signoff-runs,$(MAKECMDGOALS)),)
ifeq ($(origin SIGNOFF_PARALLEL),command line)
$(info signoff-runs: $(SIGNOFF_SIDE) at a time, SIGNOFF_PARALLEL=$(SIGNOFF_PARALLEL) given on the command line)
else
$(info signoff-runs: $(SIGNOFF_SIDE) at a time$(if $(filter --record,$(SIGNOFF_FLAGS)), because of --record,); \
    $(SIGNOFF_PARALLEL) runs of $(word 3,$(SIGNOFF_FIT)) GB ($(word 4,$(SIGNOFF_FIT))) and $(SIGNOFF_RESERVE) GB \
    reserved fit in $(word 5,$(SIGNOFF_FIT)) GB)
endif
endif

SIGNOFF_CONFIG.$(DESIGN)     := $(SIGNOFF)
SIGNOFF_CONFIG.frp-eco1      := $(ECO1_SIGNOFF)
SIGNOFF_CONFIG.$(GRADE_NAME) := $(GRADE_SIGNOFF)
SIGNOFF_CONFIG.$(LP_NAME)    := $(LP_SIGNOFF)
SIGNOFF_CONFIG.$(B0_NAME)    := $(B0_SIGNOFF)
SIGNOFF_CONFIG.$(B1_NAME)    := $(B1_SIGNOFF)
SIGNOFF_CONFIG.$(C0_NAME)    := $(C0_SIGNOFF)
SIGNOFF_CONFIG.$(D0_NAME)    := $(D0_SIGNOFF)
SIGNOFF_CONFIG.$(D0G_NAME)   := $(D0G_SIGNOFF)
SIGNOFF_CONFIG.$(D0H_NAME)   := $(D0H_SIGNOFF)

.PHONY: $(SIGNOFF_RUNS)

signoff-runs: $(SIGNOFF_RUNS)

# Each run's peak memory goes to memory-NAME.txt beside its log.
$(SIGNOFF_RUNS): signoff-run-%:
	@mkdir -p $(SIGNOFF_LOGS)
	python3 scripts/peak_memory.py --out $(SIGNOFF_LOGS)/memory-$*.txt -- \
	    signoff run $(SIGNOFF_CONFIG.$*) --out $(SIGNOFF_OUT)/$* -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	    $(if $(filter $*,$(SIGNOFF_RECORD)),--record) $(if $(filter $*,$(SIGNOFF_RELEASE)),--release) \
	    > $(SIGNOFF_LOGS)/signoff-$*.log 2>&1 \
	    || { tail -n 30 $(SIGNOFF_LOGS)/signoff-$*.log; echo "signoff-run-$*: $$(tail -n 1 $(SIGNOFF_LOGS)/memory-$*.txt)"; exit 1; }
	@tail -n 1 $(SIGNOFF_LOGS)/signoff-$*.log
	@tail -n 1 $(SIGNOFF_LOGS)/memory-$*.txt | sed 's/^/signoff-run-$*: /'

# ---- Release rebuild ---------------------------------------------------------

# A failed layout stops the target before any sign-off run. The runs and
# the own checks then all go on, and any failure fails the target.
signoff:
	rm -rf $(BUILD) $(ECO1_BUILD) $(GRADE_BUILD) $(LP_BUILD) $(B0_BUILD) $(B0T_BUILD) $(B1_BUILD) \
	    $(C0_BUILD) $(C0T_BUILD) $(D0_BUILD) $(D0G_BUILD) $(D0H_BUILD) $(SIGNOFF_LOGS)
	$(MAKE) --no-print-directory signoff-builds
	status=0; \
	$(MAKE) --no-print-directory -j$(SIGNOFF_SIDE) -k signoff-runs || status=1; \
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
	for check in $(D0_SIGNOFF_CHECKS); do $(MAKE) $$check CLOCK_SIGNOFF=$(SIGNOFF_OUT)/$(D0_NAME) || status=1; done; \
	for check in $(D0G_SIGNOFF_CHECKS); do $(MAKE) $$check CLOCK_SIGNOFF=$(SIGNOFF_OUT)/$(D0G_NAME) || status=1; done; \
	for check in $(D0H_SIGNOFF_CHECKS); do $(MAKE) $$check CLOCK_SIGNOFF=$(SIGNOFF_OUT)/$(D0H_NAME) || status=1; done; \
	$(MAKE) insertion-table || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Clean
# ------------------------------------------------------------------------------

clean:
	rm -rf $(BUILD) $(ECO1_BUILD) $(GRADE_BUILD) $(LP_BUILD) $(B0_BUILD) $(B0T_BUILD) $(B1_BUILD) \
	    $(C0_BUILD) $(C0T_BUILD) $(D0_BUILD) $(D0G_BUILD) $(D0H_BUILD) $(SIGNOFF_OUT) \
	    build/bench build/checks build/model
