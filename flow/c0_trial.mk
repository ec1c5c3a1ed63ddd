# ------------------------------------------------------------------------------
# c0_trial.mk  trial metal-only change on C0
# ------------------------------------------------------------------------------

# A trial, not a release: on a copy of C0's routed layout, bit 0 of IDENT's
# metal part moves to its other tie cell, and the SDFHx1 spare flop nearest
# the die centre joins a shortest core_clk chain by its own CLK, SE, SI and
# QN, with D left on its tie. Only the touched nets are routed again.
C0T_BUILD   := build/frp_c0_trial
C0T_NAME    := frp-c0-trial
C0T_SIGNOFF := signoff/frp_c0_trial.toml
C0T_JSON    := $(C0T_BUILD)/design.json
C0T_CHECKS  := build/checks/frp_c0_trial
C0T_PATCHES := $(C0_PATCHES) eco/c0_trial_rtl.patch eco/c0_trial_tb.patch
C0T_METAL   := $(C0T_BUILD)/metal
C0T_FINAL   := $(C0T_BUILD)/final
C0T_IDENT   := 0x1601
C0T_MAKE    := $(MAKE) --no-print-directory BUILD=$(C0T_BUILD) DESIGN_JSON=$(C0T_JSON) \
               GRADE_SETTINGS=$(C0_FILE) SIGNOFF=$(C0T_SIGNOFF) SIGNOFF_NAME=$(C0T_NAME)

# ---- Patched copy ------------------------------------------------------------

$(C0T_BUILD)/source.sha256: FORCE
	$(call stamp,$@,$(C0T_PATCHES) $(shell find $(ECO1_COPIED) -type f | sort),$(C0T_PATCHES))

$(C0T_JSON): $(C0T_BUILD)/source.sha256 eco/source_json.py flow/grade_json.py $(C0_FILE)
	$(call patched_copy,$(C0T_BUILD),$(C0T_PATCHES))

# ---- Metal-only change -------------------------------------------------------

# C0's layout comes from make c0-gds alone, and this make never lays it out,
# so its final files are plain inputs. The generator writes the change list
# and the trial's chain listing in one run. The layer comparison with C0's
# GDS holds the layers that B1's holds: M1 and every layer below it, the
# cells' own layers, and M8 and M9.
C0T_HELD_LAYERS := $(B1_HELD_LAYERS)
C0T_INPUTS      := $(C0_BUILD)/final/frp.def $(C0_BUILD)/final/frp.v $(C0_BUILD)/final/frp.gds \
                   $(C0_BUILD)/cts/scan_chains.txt scripts/c0_trial_changes.py scripts/power_breakdown.py \
                   scripts/layer_diff.py tools/pnr.mk flow/config.tcl flow/metal_eco.tcl flow/finish.tcl

$(C0T_BUILD)/inputs.sha256: $(C0T_INPUTS) FORCE
	$(call stamp,$@,$(C0T_INPUTS),$(PNR) $(PYTHON_EXE) $(C0T_HELD_LAYERS))

$(C0T_FINAL)/frp.gds: $(C0T_BUILD)/inputs.sha256
	@[ -n "$(strip $(C0T_HELD_LAYERS))" ] || { echo "c0-trial: no held layers for the GDS comparison"; exit 1; }
	@mkdir -p $(C0T_METAL) $(C0T_BUILD)/cts $(C0T_BUILD)/eco $(C0T_BUILD)/reports
	python3 scripts/c0_trial_changes.py --netlist $(C0_BUILD)/final/frp.v --def $(C0_BUILD)/final/frp.def \
	    --chains $(C0_BUILD)/cts/scan_chains.txt --changes $(C0T_METAL)/changes.txt \
	    --listing $(C0T_BUILD)/cts/scan_chains.txt
	FRP_BUILD=$(C0T_BUILD) FRP_METAL_SOURCE=$(C0_BUILD)/final/frp.def FRP_METAL_CHANGES=$(C0T_METAL)/changes.txt \
	    FRP_METAL_DIR=$(C0T_METAL) FRP_METAL_SPEF=$(C0T_METAL)/frp_metal.spef \
	    $(PNR) flow/metal_eco.tcl > $(C0T_METAL)/metal_eco.log 2>&1 \
	    || { tail -20 $(C0T_METAL)/metal_eco.log; exit 1; }
	@grep -E '^(nets (created|touched)|pins |router|design rule|nets whose|nets new|other sections)' $(C0T_METAL)/metal_eco.rpt
	@tail -1 $(C0T_METAL)/metal_eco.rpt
	FRP_BUILD=$(C0T_BUILD) FRP_FINAL_SOURCE=$(C0T_METAL)/frp_metal.odb \
	    $(PNR) flow/finish.tcl > $(C0T_METAL)/finish.log 2>&1 || { tail -20 $(C0T_METAL)/finish.log; exit 1; }
	cp $(C0T_METAL)/frp_metal.spef $(C0T_FINAL)/frp.spef
	cp $(C0T_METAL)/frp_metal.spef $(C0T_BUILD)/eco/frp_eco.spef
	$(PYTHON_EXE) scripts/layer_diff.py $(C0_BUILD)/final/frp.gds $@ --layer-map $(LAYER_MAP) $(C0T_HELD_LAYERS) \
	    > $(C0T_BUILD)/reports/layer_diff.txt || { rm -f $@; cat $(C0T_BUILD)/reports/layer_diff.txt; exit 1; }
	@tail -3 $(C0T_BUILD)/reports/layer_diff.txt

# Files that the same run writes beside the GDS
$(C0T_FINAL)/frp.def $(C0T_FINAL)/frp.v $(C0T_FINAL)/frp.odb $(C0T_FINAL)/frp.spef \
$(C0T_BUILD)/eco/frp_eco.spef $(C0T_BUILD)/cts/scan_chains.txt: $(C0T_FINAL)/frp.gds ;

.PHONY: c0-trial c0-trial-synth c0-trial-signoff

c0-trial: $(C0T_JSON) $(C0T_FINAL)/frp.gds

# The netlist that the equivalence checks compare the trial's layout with
c0-trial-synth: $(C0T_JSON)
	$(C0T_MAKE) synth

c0-trial-signoff: c0-trial c0-trial-synth
	signoff run $(C0T_SIGNOFF) --out $(SIGNOFF_OUT)/$(C0T_NAME) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# ---- Own checks --------------------------------------------------------------

# The own checks of a metal-only change, as on B1: the floorplan and placed
# databases come from C0's build, the chain listing from the generator, and
# the rest from the trial's final layout. The selftests of the AO22 scan
# multiplexer and of the lost flag built from spares are left out, because
# the trial holds neither. The tied SE selftest below takes their place.
C0T_SELFTESTS  = $(filter-out spare-usage-selftest spare-stage-selftest four-state-flag-selftest,$(OWN_SELFTESTS)) \
                 spare-usage-selftest c0-trial-spare-selftest
C0T_CHECK_MAKE = FRP_CHECK_DB=$(C0T_FINAL)/frp.odb FRP_CHECK_SPEF=$(C0T_FINAL)/frp.spef FRP_CHECK_STAGE=final \
                 FRP_COPY_DIR=$(C0T_CHECKS)/selftest $(C0T_MAKE) CHECK_DIR=$(C0T_CHECKS) \
                 BENCH_DIR=$(C0T_BUILD)/bench CHECK_DATABASE=$(C0T_FINAL)/frp.odb CHECK_NETLIST=$(C0T_FINAL)/frp.v \
                 FLOORPLAN_DATABASE=$(C0_BUILD)/floorplan/frp_floorplan.odb \
                 PLACED_DATABASE=$(C0_BUILD)/place/frp_placed.odb BASE_BUILD=$(C0_BUILD) SPARE_IDENT=$(C0T_IDENT)

.PHONY: c0-trial-own-checks c0-trial-spare-selftest

c0-trial-own-checks: c0-trial c0-trial-synth
	$(C0T_CHECK_MAKE) own-checks OWN_SELFTESTS="$(C0T_SELFTESTS)"

# ---- Spare stage with SE tied ------------------------------------------------

# A copy of the final DEF and netlist with the chained spare's SE moved back
# to its tie net. The floorplan check must pass that item on the layout and
# fail on it alone on the copy. The shift test must fail on the spare's
# chain alone, and so must the capture test, whose unload shifts through the
# spare, which then loads its tied D on every clock.
#
# Two more DEF copies miswire the spare's chain links. In far_input its SI
# comes from two stages back, and in far_output its QN drives the stage
# after next. Each must fail the spare's own SI or QN item and the chain
# link count, which also counts those links, and nothing else.
define C0T_TIED_ENABLE_TCL
source flow/config.tcl
read_lef $$tech_lef
foreach vt $$vt_list {
    read_lef $$platform_dir/lef/asap7sc7p5t_28_$${vt}_1x_220121a.lef
}
read_lef $$macro_lef
read_def $$::env(FRP_FAULT_SOURCE)
set block [ord::get_db_block]

set spare [$$block findInst $$::env(FRP_FAULT_SPARE)]
set tie   [$$block findInst $$::env(FRP_FAULT_SPARE)_tie]
if {$$spare eq "NULL" || $$tie eq "NULL"} {
    puts "no spare $$::env(FRP_FAULT_SPARE) with its tie cell"
    exit 1
}
set enable [$$spare findITerm SE]
set tied   [[$$tie findITerm L] getNet]
if {[$$enable getNet] eq $$tied} {
    puts "[$$spare getName]/SE is on its tie net already"
    exit 1
}
puts "moved: [$$spare getName]/SE from [[$$enable getNet] getName] to [$$tied getName]"
$$enable disconnect
$$enable connect $$tied

set fillers [concat {*}[lmap vt $$vt_list {list FILLER_ASAP7_75t_$$vt FILLERxp5_ASAP7_75t_$$vt}]]
write_def $$::env(FRP_FAULT_COPY).def
write_verilog -remove_cells [concat $$tap_master $$fillers] $$::env(FRP_FAULT_COPY).v
endef

ifeq ($(BUILD),$(C0T_BUILD))

C0T_FAULT := $(SELFTEST_CHECK)/tied_enable

# $(call c0t_floorplan,DEF,NAME) writes NAME.rpt and NAME.log
c0t_floorplan = FRP_CHECK_DEF=$(1) FRP_CHECK_CHAINS=$(CHAIN_LISTING) FRP_CHECK_REPORT=$(2).rpt \
                $(PNR) scripts/check_floorplan.tcl > $(2).log 2>&1

# $(call c0t_link_copy,FAULT) writes FAULT.def beside the tied SE copy
c0t_link_copy = FRP_FAULT=$(1) FRP_FAULT_SOURCE=$(FINAL_DIR)/frp.def FRP_FAULT_CHAINS=$(CHAIN_LISTING) \
                FRP_FAULT_CHAIN=$$chain FRP_FAULT_POSITION=$$position FRP_FAULT_COPY=$(SELFTEST_CHECK)/$(1) \
                $(PNR) scripts/spare_link_copies.tcl > $(SELFTEST_CHECK)/$(1)_write.log 2>&1

# $(call c0t_stage,OFFSET) names the stage OFFSET places after the spare
c0t_stage = awk -v chain=$$chain -v stage=$$(($$position + $(1))) '$$1 == chain && $$2 == stage { print $$3 }' \
                $(CHAIN_LISTING)

# $(call c0t_row,ITEM FIGURE LIMIT RESULT) formats one row of the report
c0t_row = printf '%-34s %-26s %-26s %s' $(1)

# $(call c0t_only_failures,REPORT,ROWS) passes when ROWS are the failed rows
c0t_only_failures = [ "$$(grep ' FAIL$$' $(1))" = "$$(printf '%s\n' $(2))" ]

c0-trial-spare-selftest: export C0T_FAULT_SCRIPT = $(C0T_TIED_ENABLE_TCL)
c0-trial-spare-selftest: $(FINAL_DIR)/frp.gds $(SCAN_INCLUDE) $(NETLIST_CELLS)
	@mkdir -p $(SELFTEST_CHECK)
	@awk '$$3 ~ /^spare_/ { print $$1, $$2, $$3 }' $(CHAIN_LISTING) > $(C0T_FAULT).stage
	@[ $$(wc -l < $(C0T_FAULT).stage) -eq 1 ] \
	    || { echo "c0-trial-spare-selftest: $(CHAIN_LISTING) holds $$(wc -l < $(C0T_FAULT).stage) spare stages, not one"; exit 1; }
	@printf '%s\n' "$$C0T_FAULT_SCRIPT" > $(C0T_FAULT).tcl
	@read -r chain position spare < $(C0T_FAULT).stage; \
	FRP_FAULT_SOURCE=$(FINAL_DIR)/frp.def FRP_FAULT_SPARE=$$spare FRP_FAULT_COPY=$(C0T_FAULT) \
	    $(PNR) $(C0T_FAULT).tcl > $(C0T_FAULT)_write.log 2>&1 || { tail -5 $(C0T_FAULT)_write.log; exit 1; }; \
	grep '^moved: ' $(C0T_FAULT)_write.log || { echo "c0-trial-spare-selftest: no pin was moved"; exit 1; }

	@read -r chain position spare < $(C0T_FAULT).stage; \
	item="chain $$chain stage $$position $$spare SE"; \
	passed=$$(printf '%-34s %-26s %-26s %s' "$$item" "port scan_en" "port scan_en" pass); \
	failed=$$(printf '%-34s %-26s %-26s %s' "$$item" "pin $${spare}_tie/L" "port scan_en" FAIL); \
	$(call c0t_floorplan,$(FINAL_DIR)/frp.def,$(C0T_FAULT)_layout); \
	grep -qxF "$$passed" $(C0T_FAULT)_layout.rpt \
	    || { echo "c0-trial-spare-selftest: the layout itself does not pass '$$item'"; exit 1; }; \
	if $(call c0t_floorplan,$(C0T_FAULT).def,$(C0T_FAULT)_copy); then \
	    echo "c0-trial-spare-selftest: the floorplan check passed $$spare with SE tied"; exit 1; fi; \
	grep -xF "$$failed" $(C0T_FAULT)_copy.rpt && tail -n 1 $(C0T_FAULT)_copy.rpt | grep -q ', 1 failed$$' \
	    || { echo "c0-trial-spare-selftest: the floorplan check failed, but not on the SE of $$spare alone"; exit 1; }; \
	echo "c0-trial-spare-selftest: the floorplan check failed on the tied SE alone"

	@read -r chain position spare < $(C0T_FAULT).stage; \
	$(call c0t_link_copy,far_input) || { tail -5 $(SELFTEST_CHECK)/far_input_write.log; exit 1; }; \
	grep '^moved: ' $(SELFTEST_CHECK)/far_input_write.log || { echo "c0-trial-spare-selftest: no pin was moved"; exit 1; }; \
	item="chain $$chain stage $$position $$spare SI"; \
	before="pin $$($(call c0t_stage,-1))/QN"; \
	passed=$$($(call c0t_row,"$$item" "$$before" "$$before" pass)); \
	failed=$$($(call c0t_row,"$$item" "pin $$($(call c0t_stage,-2))/QN" "$$before" FAIL)); \
	links=$$($(call c0t_row,"chain links broken" 1 0 FAIL)); \
	grep -qxF "$$passed" $(C0T_FAULT)_layout.rpt \
	    || { echo "c0-trial-spare-selftest: the layout itself does not pass '$$item'"; exit 1; }; \
	if $(call c0t_floorplan,$(SELFTEST_CHECK)/far_input.def,$(SELFTEST_CHECK)/far_input_copy); then \
	    echo "c0-trial-spare-selftest: the floorplan check passed $$spare with SI from two stages back"; exit 1; fi; \
	grep -xF "$$failed" $(SELFTEST_CHECK)/far_input_copy.rpt \
	    && $(call c0t_only_failures,$(SELFTEST_CHECK)/far_input_copy.rpt,"$$failed" "$$links") \
	    || { echo "c0-trial-spare-selftest: the floorplan check failed, but not on the SI of $$spare and one link alone"; \
	         grep ' FAIL$$' $(SELFTEST_CHECK)/far_input_copy.rpt; exit 1; }; \
	echo "c0-trial-spare-selftest: the floorplan check failed on the far SI and 1 chain link alone"

	@read -r chain position spare < $(C0T_FAULT).stage; \
	$(call c0t_link_copy,far_output) || { tail -5 $(SELFTEST_CHECK)/far_output_write.log; exit 1; }; \
	[ $$(grep -c '^moved: ' $(SELFTEST_CHECK)/far_output_write.log) -eq 2 ] \
	    || { echo "c0-trial-spare-selftest: two pins were not moved"; exit 1; }; \
	grep '^moved: ' $(SELFTEST_CHECK)/far_output_write.log; \
	item="chain $$chain stage $$position $$spare QN"; \
	next="$$($(call c0t_stage,1))/SI"; \
	passed=$$($(call c0t_row,"$$item" "pin $$spare/QN at $$next" "pin $$spare/QN" pass)); \
	failed=$$($(call c0t_row,"$$item" "pin $$($(call c0t_stage,-1))/QN at $$next" "pin $$spare/QN" FAIL)); \
	links=$$($(call c0t_row,"chain links broken" 2 0 FAIL)); \
	grep -qxF "$$passed" $(C0T_FAULT)_layout.rpt \
	    || { echo "c0-trial-spare-selftest: the layout itself does not pass '$$item'"; exit 1; }; \
	if $(call c0t_floorplan,$(SELFTEST_CHECK)/far_output.def,$(SELFTEST_CHECK)/far_output_copy); then \
	    echo "c0-trial-spare-selftest: the floorplan check passed $$spare with QN to the stage after next"; exit 1; fi; \
	grep -xF "$$failed" $(SELFTEST_CHECK)/far_output_copy.rpt \
	    && $(call c0t_only_failures,$(SELFTEST_CHECK)/far_output_copy.rpt,"$$failed" "$$links") \
	    || { echo "c0-trial-spare-selftest: the floorplan check failed, but not on the QN of $$spare and two links alone"; \
	         grep ' FAIL$$' $(SELFTEST_CHECK)/far_output_copy.rpt; exit 1; }; \
	echo "c0-trial-spare-selftest: the floorplan check failed on the far QN and 2 chain links alone"

	@read -r chain position spare < $(C0T_FAULT).stage; \
	if $(call scan_run,tied_enable_shift,$(C0T_FAULT).v,+seed=1); then \
	    echo "c0-trial-spare-selftest: the shift test passed $$spare with SE tied"; exit 1; fi; \
	log=$(SCAN_DIR)/tied_enable_shift/run.log; \
	grep -E "^chain +$$chain length +[0-9]+: [0-9]+ bits compared, [1-9][0-9]* mismatches" $$log \
	    && [ $$(grep -Ec '^chain .*, 0 mismatches' $$log) -eq 19 ] \
	    || { echo "c0-trial-spare-selftest: the shift test failed, but not on chain $$chain alone"; exit 1; }; \
	echo "c0-trial-spare-selftest: the shift test failed on chain $$chain alone"

	@read -r chain position spare < $(C0T_FAULT).stage; \
	if $(call scan_run,tied_enable_capture,$(C0T_FAULT).v,+seed=2 +capture=core); then \
	    echo "c0-trial-spare-selftest: the capture test passed $$spare with SE tied"; exit 1; fi; \
	log=$(SCAN_DIR)/tied_enable_capture/run.log; \
	grep -E "^chain +$$chain domain 4: [0-9]+ bits unloaded, [1-9][0-9]* mismatches" $$log \
	    && [ $$(grep -Ec '^chain .*, 0 mismatches' $$log) -eq 19 ] \
	    || { echo "c0-trial-spare-selftest: the capture test failed, but not on chain $$chain alone"; exit 1; }; \
	echo "c0-trial-spare-selftest: the capture test failed on chain $$chain alone"

else

c0-trial-spare-selftest: c0-trial c0-trial-synth
	$(C0T_CHECK_MAKE) c0-trial-spare-selftest

endif
