# ------------------------------------------------------------------------------
# b0.mk  base B0, spare cells and metal-programmable identification
# ------------------------------------------------------------------------------

B0_BUILD    := build/frp_b0
B0_NAME     := frp-b0
B0_FILE     := flow/frp_b0.mk
B0_SIGNOFF  := signoff/frp_b0.toml
B0_SOURCE   := $(B0_BUILD)/source
B0_JSON     := $(B0_BUILD)/design.json
B0_PERIOD   := $(shell sed -n 's/^FRP_CORE_PERIOD *:= *//p' $(B0_FILE))
B0_CHECKS   := build/checks/frp_b0
B0_PATCHES  := eco/eco1_rtl.patch eco/eco1_tb.patch eco/b0_rtl.patch eco/b0_tb.patch

B0_MAKE     := $(MAKE) --no-print-directory BUILD=$(B0_BUILD) DESIGN_JSON=$(B0_JSON) \
               GRADE_SETTINGS=$(B0_FILE) SIGNOFF=$(B0_SIGNOFF) SIGNOFF_NAME=$(B0_NAME)

# ---- Patched copy ------------------------------------------------------------

# Release 1.1's patches and the base's own, applied in turn to a copy of the
# frozen sources, at release 1.1's period
$(B0_BUILD)/source.sha256: FORCE
	$(call stamp,$@,$(B0_PATCHES) $(shell find $(ECO1_COPIED) -type f | sort),$(B0_PATCHES))

$(B0_JSON): $(B0_BUILD)/source.sha256 eco/source_json.py flow/grade_json.py $(B0_FILE)
	rm -rf $(B0_SOURCE)
	mkdir -p $(B0_SOURCE)
	cp -r $(ECO1_COPIED) $(B0_SOURCE)/
	for patch in $(B0_PATCHES); do patch -p1 --quiet --no-backup-if-mismatch -d $(B0_SOURCE) < $$patch || exit 1; done
	python3 eco/source_json.py $(B0_SOURCE)/design.json $(B0_SOURCE) > $(B0_BUILD)/source.json
	python3 flow/grade_json.py $(B0_BUILD)/source.json $(B0_PERIOD) > $@

# ---- Stages ------------------------------------------------------------------

B0_STAGES := synth floorplan place cts route eco gds place-gate check-floorplan \
             early equivalence own-checks views check-views bench

.PHONY: $(addprefix b0-,$(B0_STAGES)) b0-ci-signoff

$(addprefix b0-,$(B0_STAGES)): b0-%: $(B0_JSON)
	$(B0_MAKE) $* CHECK_DIR=$(B0_CHECKS) BENCH_DIR=$(B0_BUILD)/bench \
	    FRP_COPY_DIR=$(B0_CHECKS)/selftest

# ---- Continuous integration --------------------------------------------------

B0_CI_CHECKS ?= lock,design,bench

b0-ci-signoff: $(B0_JSON)
	signoff run $(B0_SIGNOFF) --only $(B0_CI_CHECKS) --out $(SIGNOFF_OUT)/$(B0_NAME).ci -j $(SIGNOFF_JOBS)

# The base's views carry the spare island table and the identification
# pairs' places as hand-off notes. make views now builds B1's views, and
# the base's are built by make b0-views and b0-handoff-notes.
.PHONY: b0-handoff-notes

b0-handoff-notes: b0-views
	$(call spare_report,$(B0_BUILD)/final/frp.v,$(B0_BUILD)/final/frp.def,$(B0_BUILD)/views/spare_islands.rpt)

# ---- Trial metal-only change -------------------------------------------------

# A trial, not a release: on a copy of the base's routed layout, bit 0 of
# IDENT's metal part moves to its other tie cell and the spare flop nearest
# the die centre is clocked from its nearest free-running core_clk leaf.
# Only the touched nets are routed again, and every other wire is held.
# The design file names the base's sources with the trial's patches, whose
# resynthesis the equivalence checks compare with.
B0T_BUILD   := build/frp_b0_trial
B0T_NAME    := frp-b0-trial
B0T_SIGNOFF := signoff/frp_b0_trial.toml
B0T_SOURCE  := $(B0T_BUILD)/source
B0T_JSON    := $(B0T_BUILD)/design.json
B0T_PATCHES := $(B0_PATCHES) eco/b0_trial_rtl.patch eco/b0_trial_tb.patch
B0T_MAKE    := $(MAKE) --no-print-directory BUILD=$(B0T_BUILD) DESIGN_JSON=$(B0T_JSON) \
               GRADE_SETTINGS=$(B0_FILE) SIGNOFF=$(B0T_SIGNOFF) SIGNOFF_NAME=$(B0T_NAME)
B0T_METAL   := $(B0T_BUILD)/metal
B0T_FINAL   := $(B0T_BUILD)/final
B0T_INPUTS  := $(B0_BUILD)/final/frp.def $(B0_BUILD)/final/frp.v $(B0_BUILD)/final/frp.gds \
               scripts/trial_changes.py scripts/layer_diff.py tools/pnr.mk flow/config.tcl \
               flow/metal_eco.tcl flow/finish.tcl
LAYER_MAP   := $(PDK_ROOT)/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap

$(B0T_BUILD)/source.sha256: FORCE
	$(call stamp,$@,$(B0T_PATCHES) $(shell find $(ECO1_COPIED) -type f | sort),$(B0T_PATCHES))

$(B0T_JSON): $(B0T_BUILD)/source.sha256 eco/source_json.py flow/grade_json.py $(B0_FILE)
	rm -rf $(B0T_SOURCE)
	mkdir -p $(B0T_SOURCE)
	cp -r $(ECO1_COPIED) $(B0T_SOURCE)/
	for patch in $(B0T_PATCHES); do patch -p1 --quiet --no-backup-if-mismatch -d $(B0T_SOURCE) < $$patch || exit 1; done
	python3 eco/source_json.py $(B0T_SOURCE)/design.json $(B0T_SOURCE) > $(B0T_BUILD)/source.json
	python3 flow/grade_json.py $(B0T_BUILD)/source.json $(B0_PERIOD) > $@

# The base's own make builds its layout; this make only asks for it.
ifneq ($(BUILD),$(B0_BUILD))
$(B0_BUILD)/final/frp.def $(B0_BUILD)/final/frp.v: $(B0_BUILD)/final/frp.gds ;
$(B0_BUILD)/final/frp.gds: FORCE
	$(MAKE) --no-print-directory b0-gds
endif

$(B0T_BUILD)/inputs.sha256: $(B0T_INPUTS) FORCE
	$(call stamp,$@,$(B0T_INPUTS),$(PNR) $(PYTHON_EXE))

# The layer comparison holds every layer below M1 and the cells' own layers.
$(B0T_FINAL)/frp.gds: $(B0T_BUILD)/inputs.sha256
	@mkdir -p $(B0T_METAL) $(B0T_BUILD)/reports
	python3 scripts/trial_changes.py --netlist $(B0_BUILD)/final/frp.v --def $(B0_BUILD)/final/frp.def \
	    --changes $(B0T_METAL)/changes.txt
	FRP_BUILD=$(B0T_BUILD) FRP_METAL_SOURCE=$(B0_BUILD)/final/frp.def FRP_METAL_CHANGES=$(B0T_METAL)/changes.txt \
	    FRP_METAL_DIR=$(B0T_METAL) $(PNR) flow/metal_eco.tcl > $(B0T_METAL)/metal_eco.log 2>&1 \
	    || { tail -20 $(B0T_METAL)/metal_eco.log; exit 1; }
	@tail -1 $(B0T_METAL)/metal_eco.rpt
	FRP_BUILD=$(B0T_BUILD) FRP_FINAL_SOURCE=$(B0T_METAL)/frp_metal.odb \
	    $(PNR) flow/finish.tcl > $(B0T_METAL)/finish.log 2>&1 || { tail -20 $(B0T_METAL)/finish.log; exit 1; }
	$(PYTHON_EXE) scripts/layer_diff.py $(B0_BUILD)/final/frp.gds $@ --layer-map $(LAYER_MAP) \
	    --held below:M1 --held SDT,SLVT,LVT,SRAMDRC,BOUNDARY,TEXT,SRAMVT,P_SUB,235/0 \
	    > $(B0T_BUILD)/reports/layer_diff.txt || { rm -f $@; cat $(B0T_BUILD)/reports/layer_diff.txt; exit 1; }
	@tail -3 $(B0T_BUILD)/reports/layer_diff.txt

.PHONY: b0-trial b0-trial-synth b0-trial-signoff

b0-trial: $(B0T_JSON) $(B0T_FINAL)/frp.gds

b0-trial-synth: $(B0T_JSON)
	$(B0T_MAKE) synth

b0-trial-signoff: b0-trial b0-trial-synth
	signoff run $(B0T_SIGNOFF) --out $(SIGNOFF_OUT)/$(B0T_NAME) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# ---- Spare islands -----------------------------------------------------------

# The island table for the ECO engineer, the distances from every register
# to its nearest spare flop and from every cell to its nearest spare, and
# the identification pairs. The selftest moves one spare input onto another
# spare's tie net, and pulls one pair 20 um apart. Each must fail on its own
# fault alone.
B0_SPARE_REPORT := $(B0_BUILD)/reports/spare_report.rpt
B0_SPARE_COPY   := $(B0_CHECKS)/selftest
spare_report     = python3 scripts/spare_report.py --netlist $(1) --def $(2) \
                   $(foreach vt,L R SL,--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   --lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef --report $(3)

.PHONY: b0-spare-report b0-spare-report-selftest b0-spare-picture

b0-spare-report: $(B0_BUILD)/final/frp.gds
	@mkdir -p $(dir $(B0_SPARE_REPORT))
	$(call spare_report,$(B0_BUILD)/final/frp.v,$(B0_BUILD)/final/frp.def,$(B0_SPARE_REPORT))

b0-spare-report-selftest: $(B0_BUILD)/final/frp.gds
	@mkdir -p $(B0_SPARE_COPY)
	sed -e 's/^\( *\.B(\)spare_07_nand_1_tied\( *)\)/\1spare_07_nand_0_tied\2/' $(B0_BUILD)/final/frp.v > $(B0_SPARE_COPY)/moved_tie.v
	@if cmp -s $(B0_BUILD)/final/frp.v $(B0_SPARE_COPY)/moved_tie.v; then echo "selftest: no tie pin was moved"; exit 1; fi
	@if $(call spare_report,$(B0_SPARE_COPY)/moved_tie.v,$(B0_BUILD)/final/frp.def,$(B0_SPARE_COPY)/moved_tie.rpt) \
	    > $(B0_SPARE_COPY)/moved_tie.log 2>&1; then echo "selftest: the report passed a shared tie net"; exit 1; fi
	@grep -q "spare spare_07_nand_1 input B is on spare_07_nand_0_tied" $(B0_SPARE_COPY)/moved_tie.rpt \
	    || { echo "selftest: the report failed, but not on the moved tie pin"; exit 1; }
	@echo "b0-spare-report-selftest: the shared tie net was caught"
	awk '/^ *- u_config\.u_ident\.gen_bit\\\[11\\\]\.u_high / && match($$0, /\( [0-9]+ [0-9]+ \)/) { \
	    split(substr($$0, RSTART + 2, RLENGTH - 4), place, " "); \
	    sub(/\( [0-9]+ [0-9]+ \)/, sprintf("( %d %d )", place[1], place[2] + 20000)) } { print }' \
	    $(B0_BUILD)/final/frp.def > $(B0_SPARE_COPY)/pulled_pair.def
	@if cmp -s $(B0_BUILD)/final/frp.def $(B0_SPARE_COPY)/pulled_pair.def; then echo "selftest: no pair was pulled"; exit 1; fi
	@if $(call spare_report,$(B0_BUILD)/final/frp.v,$(B0_SPARE_COPY)/pulled_pair.def,$(B0_SPARE_COPY)/pulled_pair.rpt) \
	    > $(B0_SPARE_COPY)/pulled_pair.log 2>&1; then echo "selftest: the report passed a pair 20 um apart"; exit 1; fi
	@grep -q "identification bit 11 cells are" $(B0_SPARE_COPY)/pulled_pair.rpt \
	    || { echo "selftest: the report failed, but not on the pulled pair"; exit 1; }
	@echo "b0-spare-report-selftest: the pulled pair was caught"

# Spares and their ties in the first colour, the identification pairs in the
# second. The GUI session exits 0 even on a fault, so the picture and the
# script's last line are checked.
b0-spare-picture: $(B0_BUILD)/final/frp.gds
	rm -f runs/frp_b0_routed.png
	QT_QPA_PLATFORM=offscreen FRP_BUILD=$(B0_BUILD) timeout 300 openroad -gui -threads 4 -no_init -no_splash \
	    scripts/spare_picture.tcl > $(B0_BUILD)/final/spare_picture.log 2>&1 || true
	@tail -1 $(B0_BUILD)/final/spare_picture.log
	@[ -s runs/frp_b0_routed.png ] && tail -1 $(B0_BUILD)/final/spare_picture.log | grep -q '^picture with'

# ---- Abstract against release 1.1's -----------------------------------------------

# The base replaces release 1.1 in its outline and pins, so its LEF must
# equal release 1.1's byte for byte. The selftest's copy with one pin moved
# by a track must differ.
.PHONY: b0-lef-check

b0-lef-check: $(B0_JSON)
	$(MAKE) --no-print-directory eco1-views
	$(B0_MAKE) views check-views-selftest CHECK_DIR=$(B0_CHECKS) FRP_COPY_DIR=$(B0_CHECKS)/selftest
	cmp $(B0_BUILD)/views/frp.lef $(ECO1_BUILD)/views/frp.lef
	@if cmp -s $(B0_BUILD)/views/selftest/moved_pin.lef $(ECO1_BUILD)/views/frp.lef; then \
	    echo "b0-lef-check: a LEF with a moved pin compared equal"; exit 1; fi
	@echo "b0-lef-check: the base's LEF equals release 1.1's, and a moved pin is told apart"
