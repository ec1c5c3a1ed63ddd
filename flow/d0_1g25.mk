# ------------------------------------------------------------------------------
# d0_1g25.mk  the 1.25 GHz grade of D0, in D0's outline and pins
# ------------------------------------------------------------------------------

D0G_BUILD   := build/frp_d0_1g25
D0G_NAME    := frp-d0-1g25
D0G_FILE    := flow/frp_d0_1g25.mk
D0G_SIGNOFF := signoff/frp_d0_1g25.toml
D0G_JSON    := $(D0G_BUILD)/design.json
D0G_CHECKS  := build/checks/frp_d0_1g25
D0G_PATCHES := $(D0_PATCHES) eco/d0g_rtl.patch eco/d0g_tb.patch
D0G_IDENT   := 0x1800
D0G_PERIOD  := $(shell sed -n 's/^FRP_CORE_PERIOD *:= *//p' $(D0G_FILE))

D0G_MAKE    := $(MAKE) --no-print-directory BUILD=$(D0G_BUILD) DESIGN_JSON=$(D0G_JSON) \
               GRADE_SETTINGS=$(D0G_FILE) SIGNOFF=$(D0G_SIGNOFF) SIGNOFF_NAME=$(D0G_NAME)

# ---- Patched copy ------------------------------------------------------------

# D0's patches, then the grade's own, which set IDENT's base part to 8'h18
# in the package and in the testbench's expected value. The design file
# takes core_clk at the grade's period.
$(D0G_BUILD)/source.sha256: FORCE
	$(call stamp,$@,$(D0G_PATCHES) $(shell find $(ECO1_COPIED) -type f | sort),$(D0G_PATCHES))

$(D0G_JSON): $(D0G_BUILD)/source.sha256 eco/source_json.py flow/grade_json.py $(D0G_FILE)
	$(call patched_copy,$(D0G_BUILD),$(D0G_PATCHES))
	python3 flow/grade_json.py $(D0G_BUILD)/source.json $(D0G_PERIOD) > $@

# ---- Stages ------------------------------------------------------------------

D0G_STAGES := $(D0_STAGES)

.PHONY: $(addprefix d0-1g25-,$(D0G_STAGES)) d0-1g25-ci-signoff d0-1g25-signoff

$(addprefix d0-1g25-,$(D0G_STAGES)): d0-1g25-%: $(D0G_JSON)
	$(D0G_MAKE) $* CHECK_DIR=$(D0G_CHECKS) BENCH_DIR=$(D0G_BUILD)/bench \
	    FRP_COPY_DIR=$(D0G_CHECKS)/selftest

# ---- Sign-off ----------------------------------------------------------------

D0G_CI_CHECKS ?= lock,design,bench

d0-1g25-ci-signoff: $(D0G_JSON)
	signoff run $(D0G_SIGNOFF) --only $(D0G_CI_CHECKS) --out $(SIGNOFF_OUT)/$(D0G_NAME).ci -j $(SIGNOFF_JOBS)

d0-1g25-signoff: $(D0G_JSON) d0-1g25-gds
	signoff run $(D0G_SIGNOFF) --out $(SIGNOFF_OUT)/$(D0G_NAME) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
