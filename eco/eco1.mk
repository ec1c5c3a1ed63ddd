# ------------------------------------------------------------------------------
# eco1.mk  ECO 1, held trigger pulses, on the release 1.0 layout
# ------------------------------------------------------------------------------

ECO1_BUILD   := build/frp_eco1
ECO1_SIGNOFF := signoff/frp_eco1.toml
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

# ---- Synthesis of the patched copy -----------------------------------------------

# The netlist that the equivalence checks compare the ECO layout with. The
# layout itself is not rebuilt from it.
.PHONY: eco1-synth

eco1-synth: $(ECO1_JSON)
	$(ECO1_MAKE) synth

# ---- ECO on the routed release database ----------------------------------------

# The functional pass edits, places, repairs and routes the new cells on the
# release 1.0 database and its extraction; the shift pass checks the touched
# nets with scan_clk and writes the ECO database. The final stage of the flow
# then writes its views and GDS into the ECO's folder.
ECO1_DIR      := $(ECO1_BUILD)/eco
ECO1_FINAL    := $(ECO1_BUILD)/final
ECO1_INPUTS   := $(RELEASE_BUILD)/final/frp.odb $(RELEASE_BUILD)/eco/frp_eco.spef \
                 $(RELEASE_BUILD)/cts/scan_chains.txt constraints/frp_func.sdc constraints/frp_shift.sdc \
                 tools/pnr.mk flow/config.tcl flow/setup.tcl flow/reports.tcl \
                 eco/eco1.tcl eco/eco1_repair.tcl eco/eco1_shift.tcl
ECO1_FINAL_INPUTS := $(ECO1_DIR)/frp_eco.odb tools/pnr.mk flow/config.tcl flow/finish.tcl

# A make run on the ECO's folder has no stage rules of the flow (LAYOUT_BUILDS),
# so its database and GDS come from the rules below alone.
ECO1_MAKE := $(MAKE) --no-print-directory BUILD=$(ECO1_BUILD) DESIGN_JSON=$(ECO1_JSON)

.PHONY: eco1 eco1-gds

eco1: $(ECO1_DIR)/frp_eco.odb
eco1-gds: $(ECO1_FINAL)/frp.gds

$(RELEASE_BUILD)/final/frp.odb: $(RELEASE_BUILD)/final/frp.gds ;
$(RELEASE_BUILD)/eco/frp_eco.spef: $(RELEASE_BUILD)/eco/frp_eco.odb ;
$(RELEASE_BUILD)/cts/scan_chains.txt: $(RELEASE_BUILD)/cts/frp_cts.odb ;

$(ECO1_DIR)/eco1_inputs.sha256: $(ECO1_INPUTS) FORCE
	$(call stamp,$@,$(ECO1_INPUTS),$(PNR))

$(ECO1_FINAL)/eco1_inputs.sha256: $(ECO1_FINAL_INPUTS) FORCE
	$(call stamp,$@,$(ECO1_FINAL_INPUTS),$(PNR) $(PYTHON_EXE))

$(ECO1_DIR)/frp_eco.odb: $(ECO1_DIR)/eco1_inputs.sha256
	FRP_BUILD=$(ECO1_BUILD) $(PNR) eco/eco1.tcl > $(ECO1_DIR)/eco1_func.log 2>&1 \
	    || { tail -20 $(ECO1_DIR)/eco1_func.log; exit 1; }
	FRP_BUILD=$(ECO1_BUILD) $(PNR) eco/eco1_shift.tcl > $(ECO1_DIR)/eco1_shift.log 2>&1 \
	    || { tail -20 $(ECO1_DIR)/eco1_shift.log; exit 1; }
	@grep -h "^cells added\|fail\|^clock \|^placed" $(ECO1_DIR)/eco1.rpt $(ECO1_DIR)/eco1_shift.rpt

$(ECO1_FINAL)/frp.gds: $(ECO1_FINAL)/eco1_inputs.sha256
	FRP_BUILD=$(ECO1_BUILD) FRP_FINAL_SOURCE=$(ECO1_DIR)/frp_eco.odb $(PNR) flow/finish.tcl \
	    > $(ECO1_FINAL)/finish.log 2>&1 || { tail -20 $(ECO1_FINAL)/finish.log; exit 1; }
	@tail -1 $(ECO1_FINAL)/finish.log

# ---- Equivalence of the ECO layout with the patched RTL ------------------------

.PHONY: eco1-equivalence

eco1-equivalence: $(ECO1_FINAL)/frp.gds $(ECO1_JSON)
	$(ECO1_MAKE) equivalence EQ_NETLIST=$(ECO1_FINAL)/frp.v

# ---- Own checks on the ECO layout ------------------------------------------------

# The same checks as on release 1.0, on the ECO database, its netlist, its
# chain listing and the patched RTL, each in a folder of its own.
ECO1_CHECKS := build/checks/frp_eco1

.PHONY: eco1-own-checks

eco1-own-checks: $(ECO1_FINAL)/frp.gds $(ECO1_JSON)
	FRP_CHECK_DB=$(ECO1_DIR)/frp_eco.odb FRP_CHECK_SPEF=$(ECO1_DIR)/frp_eco.spef FRP_CHECK_STAGE=eco \
	FRP_COPY_DIR=$(ECO1_CHECKS)/selftest $(ECO1_MAKE) own-checks CHECK_DIR=$(ECO1_CHECKS) \
	    BENCH_DIR=$(ECO1_BUILD)/bench CHECK_DATABASE=$(ECO1_DIR)/frp_eco.odb CHECK_NETLIST=$(ECO1_FINAL)/frp.v \
	    FLOORPLAN_DATABASE=$(RELEASE_BUILD)/floorplan/frp_floorplan.odb \
	    PLACED_DATABASE=$(RELEASE_BUILD)/place/frp_placed.odb

# ---- Continuous integration --------------------------------------------------------

# The sign-off command's source checks on the patched copy
ECO1_CI_CHECKS ?= lock,design,bench,mutants

.PHONY: eco1-ci-signoff

eco1-ci-signoff: $(ECO1_JSON)
	signoff run $(ECO1_SIGNOFF) --only $(ECO1_CI_CHECKS) --out $(SIGNOFF_OUT)/frp-eco1.ci -j $(SIGNOFF_JOBS)

# ---- Hand-off views ----------------------------------------------------------------

# make views writes the views of each build into its own folder.
.PHONY: eco1-views

eco1-views: $(ECO1_FINAL)/frp.gds
	$(ECO1_MAKE) views

ifeq ($(BUILD),$(RELEASE_BUILD))
views: eco1-views
endif

# ---- Picture of the ECO cells ------------------------------------------------------

# Highlighting needs the GUI's selection, so the picture is drawn by a GUI
# session on the offscreen platform, which the script's last line closes.
.PHONY: eco1-picture

eco1-picture: $(ECO1_FINAL)/frp.gds
	QT_QPA_PLATFORM=offscreen openroad -gui -threads 4 -no_init -no_splash eco/eco1_picture.tcl \
	    > $(ECO1_FINAL)/picture.log 2>&1
	@tail -1 $(ECO1_FINAL)/picture.log
