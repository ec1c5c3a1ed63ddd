# ------------------------------------------------------------------------------
# eco1.mk  ECO 1, held trigger pulses, on the release 1.0 layout
# ------------------------------------------------------------------------------

ECO1_BUILD   := build/frp_eco1
ECO1_SOURCE  := $(ECO1_BUILD)/source
ECO1_JSON    := $(ECO1_BUILD)/design.json
ECO1_PATCHES := $(wildcard eco/eco1_rtl.patch eco/eco1_tb.patch)
ECO1_COPIED  := rtl tb sim design.json

.PHONY: eco1-source eco1-bench eco1-bench-verilator

eco1-source: $(ECO1_JSON)

# ---- Patched copy ------------------------------------------------------------

# The frozen sources are copied, and the patches are applied to the copy
# alone. The copy's design file names the patched files from the project's
# root, so that the sign-off command and make read them from there.
$(ECO1_BUILD)/source.sha256: FORCE
	$(call stamp,$@,$(ECO1_PATCHES) $(shell find $(ECO1_COPIED) -type f | sort),$(ECO1_PATCHES))

$(ECO1_JSON): $(ECO1_BUILD)/source.sha256 eco/source_json.py
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	cp -r $(ECO1_COPIED) $(ECO1_SOURCE)/
	for patch in $(ECO1_PATCHES); do patch -p1 --quiet --no-backup-if-mismatch -d $(ECO1_SOURCE) < $$patch || exit 1; done
	python3 eco/source_json.py $(ECO1_SOURCE)/design.json $(ECO1_SOURCE) > $@

# ---- Testbench on the patched copy ---------------------------------------------

eco1-bench: $(ECO1_JSON)
	$(MAKE) --no-print-directory bench DESIGN_JSON=$(ECO1_JSON) BENCH_DIR=$(ECO1_BUILD)/bench

eco1-bench-verilator: $(ECO1_JSON)
	$(MAKE) --no-print-directory bench-verilator DESIGN_JSON=$(ECO1_JSON) BENCH_DIR=$(ECO1_BUILD)/bench
