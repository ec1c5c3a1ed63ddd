# ------------------------------------------------------------------------------
# lp.mk  the low-power revision, laid out anew in release 1.1's outline
# ------------------------------------------------------------------------------

LP_BUILD    := build/frp_lp
LP_NAME     := frp-lp
LP_FILE     := flow/frp_lp.mk
LP_SIGNOFF  := signoff/frp_lp.toml
LP_JSON     := $(LP_BUILD)/design.json
LP_PERIOD   := $(shell sed -n 's/^FRP_CORE_PERIOD *:= *//p' $(LP_FILE))
LP_CHECKS   := build/checks/frp_lp

# The revision's build runs in a make of its own, like the grade's, with its
# own settings file exported to synthesis and every layout stage.
LP_MAKE     := $(MAKE) --no-print-directory BUILD=$(LP_BUILD) DESIGN_JSON=$(LP_JSON) \
               GRADE_SETTINGS=$(LP_FILE) SIGNOFF=$(LP_SIGNOFF) SIGNOFF_NAME=$(LP_NAME)

# ---- Design file -------------------------------------------------------------

# Release 1.1's patched sources and testbench at release 1.1's period
$(LP_JSON): $(ECO1_JSON) flow/grade_json.py $(LP_FILE)
	@mkdir -p $(dir $@)
	python3 flow/grade_json.py $(ECO1_JSON) $(LP_PERIOD) > $@

# ---- Stages ------------------------------------------------------------------

LP_STAGES := synth floorplan place cts route eco gds place-gate check-floorplan \
             early equivalence own-checks views check-views bench

.PHONY: $(addprefix lp-,$(LP_STAGES)) lp-ci-signoff lp-picture

$(addprefix lp-,$(LP_STAGES)): lp-%: $(LP_JSON)
	$(LP_MAKE) $* CHECK_DIR=$(LP_CHECKS) BENCH_DIR=$(LP_BUILD)/bench \
	    FRP_COPY_DIR=$(LP_CHECKS)/selftest

# ---- Picture -----------------------------------------------------------------

lp-picture: $(LP_JSON)
	$(LP_MAKE) routed-picture FRP_PICTURE_NAME=frp_lp_routed.png

# ---- Continuous integration --------------------------------------------------

LP_CI_CHECKS ?= lock,design,bench

lp-ci-signoff: $(LP_JSON)
	signoff run $(LP_SIGNOFF) --only $(LP_CI_CHECKS) --out $(SIGNOFF_OUT)/$(LP_NAME).ci -j $(SIGNOFF_JOBS)

ifeq ($(BUILD),$(RELEASE_BUILD))
views: lp-views
endif

# ---- Clock gates in the routed layout -------------------------------------------

# Highlighting needs the GUI's selection, so the picture is drawn by a GUI
# session on the offscreen platform, which the script's last line closes.
.PHONY: lp-gate-picture

lp-gate-picture: $(LP_JSON)
	$(LP_MAKE) gds
	QT_QPA_PLATFORM=offscreen FRP_BUILD=$(LP_BUILD) openroad -gui -threads 4 -no_init -no_splash \
	    scripts/gate_picture.tcl > $(LP_BUILD)/final/gate_picture.log 2>&1
	@tail -1 $(LP_BUILD)/final/gate_picture.log

# ---- Abstract against release 1.1's -----------------------------------------------

# The revision replaces release 1.1 in its outline and pins, so its LEF must
# equal release 1.1's byte for byte. The selftest's copy with one pin moved
# by a track must differ.
.PHONY: lp-lef-check

lp-lef-check: $(LP_JSON)
	$(MAKE) --no-print-directory eco1-views
	$(LP_MAKE) views check-views-selftest CHECK_DIR=$(LP_CHECKS) FRP_COPY_DIR=$(LP_CHECKS)/selftest
	cmp $(LP_BUILD)/views/frp.lef $(ECO1_BUILD)/views/frp.lef
	@if cmp -s $(LP_BUILD)/views/selftest/moved_pin.lef $(ECO1_BUILD)/views/frp.lef; then \
	    echo "lp-lef-check: a LEF with a moved pin compared equal"; exit 1; fi
	@echo "lp-lef-check: the revision's LEF equals release 1.1's, and a moved pin is told apart"

# ---- Registers by gate ------------------------------------------------------------

# Every register of the revision behind its gate or on its free-running
# clock. The count must equal release 1.1's.
.PHONY: lp-register-groups

lp-register-groups: $(LP_JSON)
	$(LP_MAKE) synth
	$(MAKE) --no-print-directory eco1-synth
	@mkdir -p $(LP_BUILD)/reports
	python3 scripts/register_groups.py --registers $(LP_BUILD)/synth/registers.tsv \
	    --expect $$(grep -vc '^#' $(ECO1_BUILD)/synth/registers.tsv) --report $(LP_BUILD)/reports/register_groups.rpt
	@if python3 scripts/register_groups.py --registers $(LP_BUILD)/synth/registers.tsv \
	    --expect $$(( $$(grep -vc '^#' $(ECO1_BUILD)/synth/registers.tsv) + 1 )) \
	    --report $(LP_BUILD)/reports/register_groups_selftest.rpt > $(LP_BUILD)/reports/register_groups_selftest.log 2>&1; \
	then echo "lp-register-groups: a count one over release 1.1's passed"; exit 1; fi
	@grep -q 'where the reference build has' $(LP_BUILD)/reports/register_groups_selftest.log \
	    || { echo "lp-register-groups: the selftest failed, but not on the count"; exit 1; }
	@echo "lp-register-groups: a count one over release 1.1's was caught"

# ---- Gates at their registers -----------------------------------------------------

.PHONY: lp-gate-placement

lp-gate-placement: $(LP_JSON)
	$(LP_MAKE) gds
	python3 scripts/gate_placement.py --netlist $(LP_BUILD)/final/frp.v --def $(LP_BUILD)/final/frp.def
