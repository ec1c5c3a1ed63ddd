# ------------------------------------------------------------------------------
# d0.mk  D0, the low-power revision of C0
# ------------------------------------------------------------------------------

D0_BUILD    := build/frp_d0
D0_NAME     := frp-d0
D0_FILE     := flow/frp_d0.mk
D0_SIGNOFF  := signoff/frp_d0.toml
D0_JSON     := $(D0_BUILD)/design.json
D0_CHECKS   := build/checks/frp_d0
D0_PATCHES  := $(C0_PATCHES) eco/d0_rtl.patch eco/d0_tb.patch
D0_IDENT    := 0x1700

D0_MAKE     := $(MAKE) --no-print-directory BUILD=$(D0_BUILD) DESIGN_JSON=$(D0_JSON) \
               GRADE_SETTINGS=$(D0_FILE) SIGNOFF=$(D0_SIGNOFF) SIGNOFF_NAME=$(D0_NAME)

# ---- Patched copy ------------------------------------------------------------

# C0's patches, then D0's own, which set IDENT's base part to 8'h17 and make
# the enables of free-running registers explicit
$(D0_BUILD)/source.sha256: FORCE
	$(call stamp,$@,$(D0_PATCHES) $(shell find $(ECO1_COPIED) -type f | sort),$(D0_PATCHES))

$(D0_JSON): $(D0_BUILD)/source.sha256 eco/source_json.py flow/grade_json.py $(D0_FILE)
	$(call patched_copy,$(D0_BUILD),$(D0_PATCHES))

# ---- Stages ------------------------------------------------------------------

D0_STAGES := synth floorplan place cts route eco gds place-gate check-floorplan check-floorplan-selftest \
             early equivalence own-checks views check-views check-views-selftest bench

.PHONY: $(addprefix d0-,$(D0_STAGES)) d0-ci-signoff d0-signoff

$(addprefix d0-,$(D0_STAGES)): d0-%: $(D0_JSON)
	$(D0_MAKE) $* CHECK_DIR=$(D0_CHECKS) BENCH_DIR=$(D0_BUILD)/bench \
	    FRP_COPY_DIR=$(D0_CHECKS)/selftest

# ---- Sign-off ----------------------------------------------------------------

D0_CI_CHECKS ?= lock,design,bench

d0-ci-signoff: $(D0_JSON)
	signoff run $(D0_SIGNOFF) --only $(D0_CI_CHECKS) --out $(SIGNOFF_OUT)/$(D0_NAME).ci -j $(SIGNOFF_JOBS)

d0-signoff: $(D0_JSON) d0-gds
	signoff run $(D0_SIGNOFF) --out $(SIGNOFF_OUT)/$(D0_NAME) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
