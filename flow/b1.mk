# ------------------------------------------------------------------------------
# b1.mk  B1, the first metal-only change on base B0
# ------------------------------------------------------------------------------

B1_BUILD    := build/frp_b1
B1_NAME     := frp-b1
B1_SIGNOFF  := signoff/frp_b1.toml
B1_JSON     := $(B1_BUILD)/design.json
B1_CHECKS   := build/checks/frp_b1
B1_CHANGES  := eco/b1_changes.txt
B1_PATCHES  := $(B0_PATCHES) eco/b1_rtl.patch eco/b1_tb.patch
B1_METAL    := $(B1_BUILD)/metal
B1_FINAL    := $(B1_BUILD)/final
B1_MAKE     := $(MAKE) --no-print-directory BUILD=$(B1_BUILD) DESIGN_JSON=$(B1_JSON) \
               GRADE_SETTINGS=$(B0_FILE) SIGNOFF=$(B1_SIGNOFF) SIGNOFF_NAME=$(B1_NAME)

# ---- Patched copies ----------------------------------------------------------

# $(call patched_copy,FOLDER,PATCHES) copies the frozen sources into
# FOLDER/source, applies the patches in turn and writes FOLDER/design.json,
# at the base's period.
define patched_copy
rm -rf $(1)/source
mkdir -p $(1)/source
cp -r $(ECO1_COPIED) $(1)/source/
for patch in $(2); do patch -p1 --quiet --no-backup-if-mismatch -d $(1)/source < $$patch || exit 1; done
python3 eco/source_json.py $(1)/source/design.json $(1)/source > $(1)/source.json
python3 flow/grade_json.py $(1)/source.json $(B0_PERIOD) > $(1)/design.json
endef

$(B1_BUILD)/source.sha256: FORCE
	$(call stamp,$@,$(B1_PATCHES) $(shell find $(ECO1_COPIED) -type f | sort),$(B1_PATCHES))

$(B1_JSON): $(B1_BUILD)/source.sha256 eco/source_json.py flow/grade_json.py $(B0_FILE)
	$(call patched_copy,$(B1_BUILD),$(B1_PATCHES))

# The bench selftest's copy: base B0's sources with B1's testbench patch
# and without its RTL patch
B1_UNCHANGED         := $(B1_BUILD)/bench_selftest
B1_UNCHANGED_PATCHES := $(B0_PATCHES) eco/b1_tb.patch

$(B1_UNCHANGED)/source.sha256: FORCE
	$(call stamp,$@,$(B1_UNCHANGED_PATCHES) $(shell find $(ECO1_COPIED) -type f | sort),$(B1_UNCHANGED_PATCHES))

$(B1_UNCHANGED)/design.json: $(B1_UNCHANGED)/source.sha256 eco/source_json.py flow/grade_json.py $(B0_FILE)
	$(call patched_copy,$(B1_UNCHANGED),$(B1_UNCHANGED_PATCHES))

# ---- Change list -------------------------------------------------------------

# The generator reads the base's final netlist, DEF and chain listing, and
# the slow-corner Liberty files for the cells' functions.
b1_changes = python3 scripts/b1_changes.py --netlist $(B0_BUILD)/final/frp.v --def $(B0_BUILD)/final/frp.def \
             --chains $(B0_BUILD)/cts/scan_chains.txt --liberty $(LIBERTY) --changes $(1) \
             $(if $(2),--listing $(2))

ifneq ($(BUILD),$(B0_BUILD))
$(B0_BUILD)/cts/scan_chains.txt: $(B0_BUILD)/final/frp.gds ;
endif

.PHONY: b1-changes-check

b1-changes-check: $(B0_BUILD)/final/frp.gds $(B0_BUILD)/cts/scan_chains.txt
	@mkdir -p $(B1_BUILD)
	$(call b1_changes,$(B1_BUILD)/b1_changes.txt)
	@cmp $(B1_BUILD)/b1_changes.txt $(B1_CHANGES) \
	    || { diff $(B1_CHANGES) $(B1_BUILD)/b1_changes.txt | head -20; \
	         echo "b1-changes-check: $(B1_CHANGES) differs from its generator's output"; exit 1; }
	@echo "b1-changes-check: $(B1_CHANGES) equals its generator's output"

# ---- Metal-only change -------------------------------------------------------

# The base's final DEF takes the committed change list, and only the touched
# nets are routed again. The chain listing comes from the same run of the
# generator, which must write the committed list again, or the listing
# would follow another change. The layer comparison with the base's GDS
# holds M1 and every layer below it, the cells' own layers, and M8 and M9.
B1_INPUTS := $(B0_BUILD)/final/frp.def $(B0_BUILD)/final/frp.v $(B0_BUILD)/final/frp.gds \
             $(B0_BUILD)/cts/scan_chains.txt $(B1_CHANGES) scripts/b1_changes.py scripts/power_breakdown.py \
             scripts/layer_diff.py tools/pnr.mk flow/config.tcl flow/metal_eco.tcl flow/finish.tcl

# make layer-diff-selftest runs the comparison with the same held layers.
B1_HELD_LAYERS := --held below:M1 --held M1,M8,M9 \
                  --held SDT,SLVT,LVT,SRAMDRC,BOUNDARY,TEXT,SRAMVT,P_SUB,235/0

$(B1_BUILD)/inputs.sha256: $(B1_INPUTS) FORCE
	$(call stamp,$@,$(B1_INPUTS),$(PNR) $(PYTHON_EXE) $(LIBERTY))

$(B1_FINAL)/frp.gds: $(B1_BUILD)/inputs.sha256
	@mkdir -p $(B1_METAL) $(B1_BUILD)/cts $(B1_BUILD)/eco $(B1_BUILD)/reports
	$(call b1_changes,$(B1_METAL)/changes.txt,$(B1_BUILD)/cts/scan_chains.txt)
	@cmp -s $(B1_METAL)/changes.txt $(B1_CHANGES) \
	    || { echo "b1-gds: $(B1_CHANGES) differs from its generator's output, see make b1-changes-check"; exit 1; }
	FRP_BUILD=$(B1_BUILD) FRP_METAL_SOURCE=$(B0_BUILD)/final/frp.def FRP_METAL_CHANGES=$(B1_CHANGES) \
	    FRP_METAL_DIR=$(B1_METAL) FRP_METAL_SPEF=$(B1_METAL)/frp_metal.spef \
	    $(PNR) flow/metal_eco.tcl > $(B1_METAL)/metal_eco.log 2>&1 \
	    || { tail -20 $(B1_METAL)/metal_eco.log; exit 1; }
	@grep -E '^(nets created|pins |router|design rule|nets whose|nets new|other sections)' $(B1_METAL)/metal_eco.rpt
	@tail -1 $(B1_METAL)/metal_eco.rpt
	FRP_BUILD=$(B1_BUILD) FRP_FINAL_SOURCE=$(B1_METAL)/frp_metal.odb \
	    $(PNR) flow/finish.tcl > $(B1_METAL)/finish.log 2>&1 || { tail -20 $(B1_METAL)/finish.log; exit 1; }
	cp $(B1_METAL)/frp_metal.spef $(B1_FINAL)/frp.spef
	cp $(B1_METAL)/frp_metal.spef $(B1_BUILD)/eco/frp_eco.spef
	$(PYTHON_EXE) scripts/layer_diff.py $(B0_BUILD)/final/frp.gds $@ --layer-map $(LAYER_MAP) $(B1_HELD_LAYERS) \
	    > $(B1_BUILD)/reports/layer_diff.txt || { rm -f $@; cat $(B1_BUILD)/reports/layer_diff.txt; exit 1; }
	@tail -3 $(B1_BUILD)/reports/layer_diff.txt

# Files that the same run writes beside the GDS
$(B1_FINAL)/frp.def $(B1_FINAL)/frp.v $(B1_FINAL)/frp.odb $(B1_FINAL)/frp.spef \
$(B1_BUILD)/eco/frp_eco.spef $(B1_BUILD)/cts/scan_chains.txt: $(B1_FINAL)/frp.gds ;

# A list with two drivers on one net, and one whose new net has no load,
# must each fail on that fault alone, before any routing. So must a new net
# without a driver, a net left with loads and no driver, a supply pin, and
# a change of a driver that is not a spare or tie cell.
B1_BAD_LISTS := $(B1_METAL)/selftest

define B1_BAD_CHANGES
two_drivers|connect spare_00_inv_0 Y spare_00_inv_1_tied|net spare_00_inv_1_tied has 2 drivers
no_load|net selftest_open;connect spare_00_inv_0 Y selftest_open|created net selftest_open has no load
no_driver|net selftest_undriven;connect spare_00_inv_0 A selftest_undriven|created net selftest_undriven has no driver
lost_driver|disconnect spare_00_inv_0_tie L|net spare_00_inv_0_tied has loads but no driver
supply_pin|connect spare_00_inv_0 VDD spare_00_inv_1_tied|line 1: spare_00_inv_0/VDD is a supply pin
not_spare|connect _46461_ Y spare_00_inv_1_tied|line 1: output _46461_/Y changes, and _46461_ is not a spare or tie cell
endef
export B1_BAD_CHANGES

.PHONY: b1-metal-eco-selftest

b1-metal-eco-selftest: $(B0_BUILD)/final/frp.gds
	@mkdir -p $(B1_BAD_LISTS)
	@failed=0; \
	while IFS='|' read -r name lines failure; do \
	    echo "$$lines" | tr ';' '\n' > $(B1_BAD_LISTS)/$$name.txt; \
	    if FRP_BUILD=$(B1_BUILD) FRP_METAL_SOURCE=$(B0_BUILD)/final/frp.def FRP_METAL_CHANGES=$(B1_BAD_LISTS)/$$name.txt \
	        FRP_METAL_DIR=$(B1_BAD_LISTS)/$$name $(PNR) flow/metal_eco.tcl > $(B1_BAD_LISTS)/$$name.log 2>&1; then \
	        echo "b1-metal-eco-selftest: $$name passed"; failed=1; continue; fi; \
	    report=$(B1_BAD_LISTS)/$$name/metal_eco.rpt; \
	    if [ -f $$report ] && grep -qxF "FAIL $$failure" $$report && [ $$(grep -c '^FAIL' $$report) -eq 1 ] \
	        && grep -q '^routing  *not run' $$report; then \
	        echo "b1-metal-eco-selftest: $$name caught: $$failure"; \
	    else echo "b1-metal-eco-selftest: $$name failed, but not on its fault alone (see $$report)"; failed=1; fi; \
	done <<< "$$B1_BAD_CHANGES"; \
	[ $$failed -eq 0 ]

# ---- Stages ------------------------------------------------------------------

.PHONY: b1-gds b1-synth b1-bench b1-bench-selftest b1-views b1-check-views \
        b1-own-checks b1-handoff-notes b1-spare-report b1-lef-check b1-ci-signoff b1-signoff

b1-gds: $(B1_FINAL)/frp.gds

# The netlist that the equivalence checks compare B1's layout with. The
# layout itself is not rebuilt from it.
b1-synth: $(B1_JSON)
	$(B1_MAKE) synth

b1-bench: $(B1_JSON)
	$(B1_MAKE) bench BENCH_DIR=$(B1_BUILD)/bench

# B1's bench on the base's RTL must fail, and on the lost flag.
b1-bench-selftest: $(B1_UNCHANGED)/design.json
	@if $(MAKE) --no-print-directory bench DESIGN_JSON=$< BENCH_DIR=$(B1_UNCHANGED)/bench \
	    > $(B1_UNCHANGED)/bench.log 2>&1; then \
	    echo "b1-bench-selftest: B1's bench passed on base B0's RTL"; exit 1; fi
	@grep '^FAIL' $(B1_UNCHANGED)/bench.log || { tail -20 $(B1_UNCHANGED)/bench.log; \
	    echo "b1-bench-selftest: the bench failed, but no run did"; exit 1; }
	@grep -h '^ERROR .*case .*\(0x001\|STATUS\)' -r --include='*.log' $(B1_UNCHANGED)/bench | head -3; \
	grep -qs '^ERROR .*case .*\(0x001\|STATUS\)' -r --include='*.log' $(B1_UNCHANGED)/bench \
	    || { echo "b1-bench-selftest: the bench failed, but not on STATUS"; exit 1; }
	@echo "b1-bench-selftest: base B0's RTL was caught without the lost flag"

b1-views: $(B1_JSON) $(B1_FINAL)/frp.gds
	$(B1_MAKE) views

b1-check-views: $(B1_JSON) $(B1_FINAL)/frp.gds
	$(B1_MAKE) check-views

# ---- Own checks --------------------------------------------------------------

# The same checks as on the base, on B1's final layout. A metal-only build
# runs no floorplan, placement or clock tree stage, so their files come from
# elsewhere: the floorplan and placed databases from the base's build, the
# chain listing (cts/scan_chains.txt) from the change list's generator,
# synth/ from B1's resynthesis, and the database, netlist, DEF and
# extraction from B1's own final layout. The spare checks of a metal-only
# change read the base's build and the metal-programmable bits of IDENT,
# bits 15 to 0 of 64'h4652_5000_0006_1401.
B1_IDENT := 0x1401

b1-own-checks: $(B1_FINAL)/frp.gds b1-synth
	FRP_CHECK_DB=$(B1_FINAL)/frp.odb FRP_CHECK_SPEF=$(B1_FINAL)/frp.spef FRP_CHECK_STAGE=final \
	FRP_COPY_DIR=$(B1_CHECKS)/selftest $(B1_MAKE) own-checks CHECK_DIR=$(B1_CHECKS) \
	    BENCH_DIR=$(B1_BUILD)/bench CHECK_DATABASE=$(B1_FINAL)/frp.odb CHECK_NETLIST=$(B1_FINAL)/frp.v \
	    FLOORPLAN_DATABASE=$(B0_BUILD)/floorplan/frp_floorplan.odb \
	    PLACED_DATABASE=$(B0_BUILD)/place/frp_placed.odb BASE_BUILD=$(B0_BUILD) SPARE_IDENT=$(B1_IDENT)

# ---- Spares used and hand-off notes --------------------------------------------

# The island table of B1, with its used spares held to the base's table and
# every other cell to the base's place
B1_SPARE_REPORT := $(B1_BUILD)/reports/spare_report.rpt
b1_spare_report  = $(call spare_report,$(B1_FINAL)/frp.v,$(B1_FINAL)/frp.def,$(1)) \
                   --base-netlist $(B0_BUILD)/final/frp.v --base-def $(B0_BUILD)/final/frp.def --ident $(B1_IDENT)

b1-spare-report: $(B1_FINAL)/frp.gds
	@mkdir -p $(dir $(B1_SPARE_REPORT))
	$(call b1_spare_report,$(B1_SPARE_REPORT))

b1-handoff-notes: b1-views
	$(call b1_spare_report,$(B1_BUILD)/views/spare_islands.rpt)

ifeq ($(BUILD),$(RELEASE_BUILD))
views: b1-views b1-handoff-notes
endif

# The used spares and the nets on their pins, over the routed layout
.PHONY: b1-picture

b1-picture: $(B1_FINAL)/frp.gds
	$(B1_MAKE) spare-picture BASE_BUILD=$(B0_BUILD) SPARE_IDENT=$(B1_IDENT)

# ---- Abstract against release 1.1's --------------------------------------------

# B1 keeps the base's outline and pins, so its LEF must equal release 1.1's
# byte for byte. The selftest's copy with one pin moved by a track must
# differ.
b1-lef-check: $(B1_JSON) $(B1_FINAL)/frp.gds
	$(MAKE) --no-print-directory eco1-views
	$(B1_MAKE) views check-views-selftest CHECK_DIR=$(B1_CHECKS) FRP_COPY_DIR=$(B1_CHECKS)/selftest
	cmp $(B1_BUILD)/views/frp.lef $(ECO1_BUILD)/views/frp.lef
	@if cmp -s $(B1_BUILD)/views/selftest/moved_pin.lef $(ECO1_BUILD)/views/frp.lef; then \
	    echo "b1-lef-check: a LEF with a moved pin compared equal"; exit 1; fi
	@echo "b1-lef-check: B1's LEF equals release 1.1's, and a moved pin is told apart"

# ---- Sign-off ----------------------------------------------------------------

B1_CI_CHECKS ?= lock,design,bench

b1-ci-signoff: $(B1_JSON)
	signoff run $(B1_SIGNOFF) --only $(B1_CI_CHECKS) --out $(SIGNOFF_OUT)/$(B1_NAME).ci -j $(SIGNOFF_JOBS)

b1-signoff: $(B1_FINAL)/frp.gds b1-synth
	signoff run $(B1_SIGNOFF) --out $(SIGNOFF_OUT)/$(B1_NAME) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
