# ------------------------------------------------------------------------------
# c0.mk  C0, the compact derivative with scan spare flops
# ------------------------------------------------------------------------------

C0_BUILD    := build/frp_c0
C0_NAME     := frp-c0
C0_FILE     := flow/frp_c0.mk
C0_SIGNOFF  := signoff/frp_c0.toml
C0_JSON     := $(C0_BUILD)/design.json
C0_PERIOD   := $(shell sed -n 's/^FRP_CORE_PERIOD *:= *//p' $(C0_FILE))
C0_CHECKS   := build/checks/frp_c0
C0_PATCHES  := $(B1_PATCHES) eco/c0_rtl.patch eco/c0_tb.patch
C0_IDENT    := 0x1600

C0_MAKE     := $(MAKE) --no-print-directory BUILD=$(C0_BUILD) DESIGN_JSON=$(C0_JSON) \
               GRADE_SETTINGS=$(C0_FILE) SIGNOFF=$(C0_SIGNOFF) SIGNOFF_NAME=$(C0_NAME)

# ---- Patched copy ------------------------------------------------------------

# B1's patches, which carry the lost flag in the RTL, and C0's own, which
# sets IDENT's base part to 8'h16 and its metal part to 8'h00
$(C0_BUILD)/source.sha256: FORCE
	$(call stamp,$@,$(C0_PATCHES) $(shell find $(ECO1_COPIED) -type f | sort),$(C0_PATCHES))

$(C0_JSON): $(C0_BUILD)/source.sha256 eco/source_json.py flow/grade_json.py $(C0_FILE)
	$(call patched_copy,$(C0_BUILD),$(C0_PATCHES))

# ---- Stages ------------------------------------------------------------------

C0_STAGES := synth floorplan place cts route eco gds place-gate check-floorplan check-floorplan-selftest \
             early equivalence own-checks views check-views check-views-selftest bench

.PHONY: $(addprefix c0-,$(C0_STAGES)) c0-ci-signoff c0-signoff

$(addprefix c0-,$(C0_STAGES)): c0-%: $(C0_JSON)
	$(C0_MAKE) $* CHECK_DIR=$(C0_CHECKS) BENCH_DIR=$(C0_BUILD)/bench \
	    FRP_COPY_DIR=$(C0_CHECKS)/selftest

# ---- Sign-off ----------------------------------------------------------------

C0_CI_CHECKS ?= lock,design,bench

c0-ci-signoff: $(C0_JSON)
	signoff run $(C0_SIGNOFF) --only $(C0_CI_CHECKS) --out $(SIGNOFF_OUT)/$(C0_NAME).ci -j $(SIGNOFF_JOBS)

c0-signoff: $(C0_JSON) c0-gds
	signoff run $(C0_SIGNOFF) --out $(SIGNOFF_OUT)/$(C0_NAME) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
