# ------------------------------------------------------------------------------
# grade.mk  the 1.25 GHz grade, laid out anew in release 1.0's outline
# ------------------------------------------------------------------------------

GRADE_BUILD    := build/frp_1g25
GRADE_NAME     := frp-1g25
GRADE_FILE     := flow/frp_1g25.mk
GRADE_SIGNOFF  := signoff/frp_1g25.toml
GRADE_JSON     := $(GRADE_BUILD)/design.json
GRADE_PERIOD   := $(shell sed -n 's/^FRP_CORE_PERIOD *:= *//p' $(GRADE_FILE))
GRADE_CHECKS   := build/checks/frp_1g25

# The grade's build runs in a make of its own, in which the flow's stage rules
# stand for the grade's folder and the settings file is exported.
GRADE_MAKE     := $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) DESIGN_JSON=$(GRADE_JSON) \
                  GRADE_SETTINGS=$(GRADE_FILE) SIGNOFF=$(GRADE_SIGNOFF) SIGNOFF_NAME=$(GRADE_NAME)

# ---- Design file -------------------------------------------------------------

# Release 1.1's patched sources and testbench, with core_clk at the grade's
# period
$(GRADE_JSON): $(ECO1_JSON) flow/grade_json.py $(GRADE_FILE)
	@mkdir -p $(dir $@)
	python3 flow/grade_json.py $(ECO1_JSON) $(GRADE_PERIOD) > $@

# ---- Frozen pins -------------------------------------------------------------

# The table of release 1.1's pin shapes, which the grade's floorplan places.
# It is committed, and this rule writes it again from release 1.1's layout.
.PHONY: pin-table

pin-table: $(ECO1_FINAL)/frp.gds
	FRP_PIN_SOURCE=$(ECO1_FINAL)/frp.odb FRP_PIN_TABLE=flow/frozen_pins.txt $(PNR) scripts/pin_table.tcl

# ---- Stages ------------------------------------------------------------------

GRADE_STAGES := synth floorplan place cts route eco gds place-gate check-floorplan \
                early equivalence own-checks views check-views bench

.PHONY: $(addprefix grade-,$(GRADE_STAGES)) grade-ci-signoff

$(addprefix grade-,$(GRADE_STAGES)): grade-%: $(GRADE_JSON)
	$(GRADE_MAKE) $* CHECK_DIR=$(GRADE_CHECKS) BENCH_DIR=$(GRADE_BUILD)/bench \
	    FRP_COPY_DIR=$(GRADE_CHECKS)/selftest

# ---- Picture -----------------------------------------------------------------

.PHONY: grade-picture

grade-picture: $(GRADE_JSON)
	$(GRADE_MAKE) routed-picture FRP_PICTURE_NAME=frp_1g25_routed.png

# ---- Continuous integration --------------------------------------------------

GRADE_CI_CHECKS ?= lock,design,bench

grade-ci-signoff: $(GRADE_JSON)
	signoff run $(GRADE_SIGNOFF) --only $(GRADE_CI_CHECKS) --out $(SIGNOFF_OUT)/$(GRADE_NAME).ci -j $(SIGNOFF_JOBS)

ifeq ($(BUILD),$(RELEASE_BUILD))
views: grade-views
endif
