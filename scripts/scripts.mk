# ------------------------------------------------------------------------------
# scripts.mk  own checks beside the sign-off command
# ------------------------------------------------------------------------------

CHECK_DIR      := build/checks
REPORT_DIR     := $(BUILD)/reports
SELFTEST_CHECK := $(CHECK_DIR)/selftest
CHAIN_LISTING  := $(BUILD)/cts/scan_chains.txt

# Databases of the floorplan and placement stages, which an ECO's build takes
# from the layout that it starts from
FLOORPLAN_DATABASE ?= $(BUILD)/floorplan/frp_floorplan.odb
PLACED_DATABASE    ?= $(BUILD)/place/frp_placed.odb

OWN_CHECKS     := lane-offset clock-report cell-report scan-shift scan-capture four-state \
                  check-final-floorplan hold-buffers check-views
OWN_SELFTESTS  := $(addsuffix -selftest,$(OWN_CHECKS))

.PHONY: own-checks $(OWN_CHECKS) $(OWN_SELFTESTS)

# The latest of the files named, taken in flow order, that is not older
# than the one before it. A stale later stage is never picked.
latest = $(shell previous=0; pick=; \
    for file in $(1); do \
        [ -f $$file ] || break; \
        time=$$(stat -c %Y $$file); \
        [ $$time -ge $$previous ] || break; \
        pick=$$file; previous=$$time; \
    done; echo $$pick)

CHECK_DATABASE = $(call latest,$(BUILD)/place/frp_placed.odb $(BUILD)/cts/frp_cts.odb \
                     $(BUILD)/route/frp_routed.odb $(BUILD)/eco/frp_eco.odb)
CHECK_NETLIST  = $(call latest,$(BUILD)/place/frp_placed.v $(BUILD)/route/frp_routed.v \
                     $(BUILD)/eco/frp_eco.v $(BUILD)/final/frp.v)

# A report passes only when its last line ends in PASS.
define last_pass
[ "$$(tail -n 1 $(1) | awk '{ print $$NF }')" = PASS ]
endef

# ------------------------------------------------------------------------------
# All own checks
# ------------------------------------------------------------------------------

own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS) $(OWN_SELFTESTS); do \
	    if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "own-checks: $$check failed"; fi; \
	done; \
	echo "own-checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ------------------------------------------------------------------------------
# Lane offset
# ------------------------------------------------------------------------------

# One session for each corner, so that no two corners mix clock latencies
lane-offset:
	@mkdir -p $(REPORT_DIR) $(CHECK_DIR)
	@rm -f $(REPORT_DIR)/lane_offset*.rpt
	@for corner in ss ff; do \
	    FRP_CHECK_CORNER=$$corner $(PNR) scripts/lane_offset.tcl > $(CHECK_DIR)/lane_offset_$$corner.log 2>&1; \
	    [ -f $(REPORT_DIR)/lane_offset_$$corner.rpt ] \
	        || echo "lane_offset $$corner: FAIL, no report (see $(CHECK_DIR)/lane_offset_$$corner.log)" \
	           > $(REPORT_DIR)/lane_offset_$$corner.rpt; \
	done
	@cat $(REPORT_DIR)/lane_offset_ss.rpt $(REPORT_DIR)/lane_offset_ff.rpt > $(REPORT_DIR)/lane_offset.rpt
	@if $(call last_pass,$(REPORT_DIR)/lane_offset_ss.rpt) && $(call last_pass,$(REPORT_DIR)/lane_offset_ff.rpt); \
	then echo "lane_offset: PASS" >> $(REPORT_DIR)/lane_offset.rpt; \
	else echo "lane_offset: FAIL" >> $(REPORT_DIR)/lane_offset.rpt; fi
	@cat $(REPORT_DIR)/lane_offset.rpt
	@$(call last_pass,$(REPORT_DIR)/lane_offset.rpt)

# A copy of the database with three buffers in front of one capture flop of
# lane 2 must fail on that lane, with its offset at least 20 ps later.
lane-offset-selftest:
	@mkdir -p $(SELFTEST_CHECK)
	FRP_FAULT=lane_delay $(PNR) scripts/bad_copies.tcl > $(SELFTEST_CHECK)/lane_delay_copy.log 2>&1
	@FRP_REPORT_DIR=$(SELFTEST_CHECK) FRP_LANE_REPORT=$(SELFTEST_CHECK)/lane_offset_good.rpt \
	    $(PNR) scripts/lane_offset.tcl > $(SELFTEST_CHECK)/lane_offset_good.log 2>&1; \
	    grep -q '^lane_offset ss: ' $(SELFTEST_CHECK)/lane_offset_good.rpt
	@if env $$(cat $(SELFTEST_CHECK)/lane_delay.env) FRP_REPORT_DIR=$(SELFTEST_CHECK) \
	    FRP_LANE_REPORT=$(SELFTEST_CHECK)/lane_offset_bad.rpt \
	    $(PNR) scripts/lane_offset.tcl > $(SELFTEST_CHECK)/lane_offset_bad.log 2>&1; then \
	    echo "lane-offset-selftest: the check passed a delayed lane"; exit 1; fi
	@good=$$(awk '$$2 == "rx_clk2" { print $$5 }' $(SELFTEST_CHECK)/lane_offset_good.rpt); \
	bad=$$(awk '$$2 == "rx_clk2" && $$NF == "FAIL" { print $$5 }' $(SELFTEST_CHECK)/lane_offset_bad.rpt); \
	[ -n "$$good" ] && [ -n "$$bad" ] && awk -v good=$$good -v bad=$$bad 'BEGIN { exit !(bad - good >= 20) }' \
	    || { echo "lane-offset-selftest: lane 2 was not failed for its delay ($$good, $$bad)"; exit 1; }; \
	echo "lane-offset-selftest: the delayed lane was caught (offset_max $$good ps, delayed $$bad ps)"

# ------------------------------------------------------------------------------
# Clock skew and insertion
# ------------------------------------------------------------------------------

# The limits are judged on the sign-off command's extraction. CLOCK_SIGNOFF
# names a sign-off run's folder (build/signoff/frp-b0, say), whose SPEF of
# each corner is then read on the final database, the layout of the DEF
# that the run read. Without it the latest stage and the flow's own
# extraction are read, and every report names the extraction that it used.
CLOCK_SIGNOFF    ?=
clock_extraction  = $(if $(CLOCK_SIGNOFF),FRP_CHECK_SIGNOFF=$(CLOCK_SIGNOFF) FRP_CHECK_SPEF= \
                        FRP_CHECK_DB=$(BUILD)/final/frp.odb FRP_CHECK_STAGE=final)

clock-report:
	@mkdir -p $(REPORT_DIR) $(CHECK_DIR)
	@rm -f $(REPORT_DIR)/clock_report*.rpt
	@for mode in func shift; do for corner in ss ff; do \
	    FRP_CHECK_MODE=$$mode FRP_CHECK_CORNER=$$corner FRP_REPORT_DIR=$(REPORT_DIR) $(clock_extraction) \
	        $(PNR) scripts/clock_report.tcl > $(CHECK_DIR)/clock_report_$${mode}_$$corner.log 2>&1; \
	    [ -f $(REPORT_DIR)/clock_report_$${mode}_$$corner.rpt ] \
	        || echo "clock_report $$mode $$corner: FAIL, no report (see $(CHECK_DIR)/clock_report_$${mode}_$$corner.log)" \
	           > $(REPORT_DIR)/clock_report_$${mode}_$$corner.rpt; \
	done; done
	@cat $(REPORT_DIR)/clock_report_*_*.rpt > $(REPORT_DIR)/clock_report.rpt
	@verdict=PASS; for report in $(REPORT_DIR)/clock_report_*_*.rpt; do \
	    $(call last_pass,$$report) || verdict=FAIL; done; \
	echo "clock_report: $$verdict" >> $(REPORT_DIR)/clock_report.rpt
	@cat $(REPORT_DIR)/clock_report.rpt
	@$(call last_pass,$(REPORT_DIR)/clock_report.rpt)

# The placed database has no clock tree, and the check must say so.
# A stand-in sign-off run, holding the flow's own SPEF as SS.spef, must be
# read on the final database when its record gives the SHA-256 of the final
# DEF, and refused when every digit of that hash is changed. A copy with one
# macro clock pin on the core_clk port's net must fail core_clk with its
# skew at least 100 ps over the unchanged database's.
CLOCK_RUN   := $(SELFTEST_CHECK)/clock_signoff
CLOCK_FINAL := $(BUILD)/final/frp

clock-report-selftest:
	@mkdir -p $(SELFTEST_CHECK)
	@if FRP_CHECK_DB=$(PLACED_DATABASE) FRP_CHECK_STAGE=place FRP_REPORT_DIR=$(SELFTEST_CHECK) \
	    $(PNR) scripts/clock_report.tcl > $(SELFTEST_CHECK)/clock_report.log 2>&1; then \
	    echo "clock-report-selftest: the check passed a design without clock trees"; exit 1; fi
	@grep -q '^# failed: no clock tree' $(SELFTEST_CHECK)/clock_report_func_ss.rpt \
	    || { echo "clock-report-selftest: the check failed, but not for the missing tree"; exit 1; }
	@echo "clock-report-selftest: the missing clock tree was caught"

	@[ -f $(CLOCK_FINAL).odb ] && [ -f $(CLOCK_FINAL).def ] && [ -f $(BUILD)/eco/frp_eco.spef ] \
	    || { echo "clock-report-selftest: no final database, final DEF or eco SPEF in $(BUILD)"; exit 1; }; \
	hash=$$(sha256sum $(CLOCK_FINAL).def | cut -d' ' -f1); \
	for run in matched stale; do \
	    rm -rf $(CLOCK_RUN)_$$run; mkdir -p $(CLOCK_RUN)_$$run/parasitics; \
	    ln -s $(abspath $(BUILD)/eco/frp_eco.spef) $(CLOCK_RUN)_$$run/parasitics/SS.spef; \
	    recorded=$$hash; [ $$run = stale ] && recorded=$$(echo $$hash | tr 0-9a-f 1-9a-f0); \
	    printf '{"inputs": {"%s": "%s"}}\n' $(CLOCK_FINAL).def $$recorded > $(CLOCK_RUN)_$$run/report.json; \
	done; \
	FRP_CHECK_DB=$(CLOCK_FINAL).odb FRP_CHECK_STAGE=final FRP_CHECK_SPEF= FRP_CHECK_SIGNOFF=$(CLOCK_RUN)_matched \
	    FRP_CHECK_MODE=func FRP_CHECK_CORNER=ss FRP_REPORT_DIR=$(SELFTEST_CHECK) FRP_CLOCK_REPORT=$(CLOCK_RUN)_matched.rpt \
	    $(PNR) scripts/clock_report.tcl > $(CLOCK_RUN)_matched.log 2>&1; \
	grep -q "^# extraction the sign-off command's, run $(CLOCK_RUN)_matched (SS.spef)" $(CLOCK_RUN)_matched.rpt \
	    || { echo "clock-report-selftest: a sign-off run of the same DEF was not read"; exit 1; }; \
	if FRP_CHECK_DB=$(CLOCK_FINAL).odb FRP_CHECK_STAGE=final FRP_CHECK_SPEF= FRP_CHECK_SIGNOFF=$(CLOCK_RUN)_stale \
	    FRP_CHECK_MODE=func FRP_CHECK_CORNER=ss FRP_REPORT_DIR=$(SELFTEST_CHECK) FRP_CLOCK_REPORT=$(CLOCK_RUN)_stale.rpt \
	    $(PNR) scripts/clock_report.tcl > $(CLOCK_RUN)_stale.log 2>&1; then \
	    echo "clock-report-selftest: the check read a sign-off run of another DEF"; exit 1; fi; \
	grep -q "was extracted from another $(BUILD)/final/frp.def" $(CLOCK_RUN)_stale.log \
	    || { echo "clock-report-selftest: the check failed, but not on the DEF's hash"; exit 1; }; \
	echo "clock-report-selftest: a sign-off run of another DEF was refused, one of the same DEF read"

	FRP_FAULT=macro_clock_early $(PNR) scripts/bad_copies.tcl > $(SELFTEST_CHECK)/macro_clock_early_copy.log 2>&1
	@FRP_CHECK_MODE=func FRP_CHECK_CORNER=ss FRP_REPORT_DIR=$(SELFTEST_CHECK) FRP_CLOCK_REPORT=$(SELFTEST_CHECK)/clock_macro_good.rpt \
	    $(PNR) scripts/clock_report.tcl > $(SELFTEST_CHECK)/clock_macro_good.log 2>&1; \
	    grep -q '^func   ss     core_clk ' $(SELFTEST_CHECK)/clock_macro_good.rpt \
	    || { echo "clock-report-selftest: no core_clk row for the unchanged database"; exit 1; }
	@if env $$(cat $(SELFTEST_CHECK)/macro_clock_early.env) FRP_CHECK_MODE=func FRP_CHECK_CORNER=ss \
	    FRP_REPORT_DIR=$(SELFTEST_CHECK) FRP_CLOCK_REPORT=$(SELFTEST_CHECK)/clock_macro_bad.rpt \
	    $(PNR) scripts/clock_report.tcl > $(SELFTEST_CHECK)/clock_macro_bad.log 2>&1; then \
	    echo "clock-report-selftest: the check passed a macro clocked ahead of the tree"; exit 1; fi
	@good=$$(awk '$$3 == "core_clk" { print $$8 }' $(SELFTEST_CHECK)/clock_macro_good.rpt); \
	bad=$$(awk '$$3 == "core_clk" && $$NF == "FAIL" { print $$8 }' $(SELFTEST_CHECK)/clock_macro_bad.rpt); \
	[ -n "$$good" ] && [ -n "$$bad" ] && awk -v good=$$good -v bad=$$bad 'BEGIN { exit !(bad - good >= 100) }' \
	    || { echo "clock-report-selftest: core_clk was not failed for the early macro pin ($$good, $$bad)"; exit 1; }; \
	echo "clock-report-selftest: the early macro clock pin was caught (core_clk skew $$good ps, with it $$bad ps)"

# ------------------------------------------------------------------------------
# Path classes
# ------------------------------------------------------------------------------

# Slack by class and the make-up of each class's worst setup path, read as
# the clock report reads its database: the latest stage with the flow's own
# extraction, or the final database with a sign-off run's (CLOCK_SIGNOFF).
# A report, not a pass or fail check. It fails where the session stops or
# leaves no report.
PATH_CLASS_CORNER ?= $(or $(FRP_CHECK_CORNER),ss)
PATH_CLASS_REPORT  = $(REPORT_DIR)/path_classes_func_$(PATH_CLASS_CORNER).rpt
PATH_CLASS_LOG     = $(CHECK_DIR)/path_classes_func_$(PATH_CLASS_CORNER).log
PATH_CLASS_COPY   := $(SELFTEST_CHECK)/path_classes
path_classes       = FRP_CHECK_MODE=func FRP_CHECK_CORNER=$(PATH_CLASS_CORNER) FRP_REPORT_DIR=$(1) \
                     $(clock_extraction) $(PNR) $(2)

.PHONY: path-classes path-classes-selftest

path-classes:
	@mkdir -p $(REPORT_DIR) $(CHECK_DIR)
	@rm -f $(PATH_CLASS_REPORT) $(PATH_CLASS_REPORT).partial
	@$(call path_classes,$(REPORT_DIR),scripts/path_classes.tcl) > $(PATH_CLASS_LOG) 2>&1 \
	    || { tail -n 3 $(PATH_CLASS_LOG); echo "path-classes: failed (see $(PATH_CLASS_LOG))"; exit 1; }
	@[ -f $(PATH_CLASS_REPORT) ] \
	    || { echo "path-classes: no report at $(PATH_CLASS_REPORT) (see $(PATH_CLASS_LOG))"; exit 1; }
	@cat $(PATH_CLASS_REPORT)

# A copy of the script whose path reports carry a slew column must stop on
# the first line that it cannot read, and leave no report.
path-classes-selftest:
	@mkdir -p $(PATH_CLASS_COPY)
	@rm -f $(PATH_CLASS_COPY)/path_classes_func_*
	sed 's/-format full_clock_expanded/& -fields slew/' scripts/path_classes.tcl > $(PATH_CLASS_COPY)/slew_column.tcl
	@! cmp -s scripts/path_classes.tcl $(PATH_CLASS_COPY)/slew_column.tcl \
	    || { echo "path-classes-selftest: no slew column was added"; exit 1; }
	@if $(call path_classes,$(PATH_CLASS_COPY),$(PATH_CLASS_COPY)/slew_column.tcl) \
	    > $(PATH_CLASS_COPY)/slew_column.log 2>&1; then \
	    echo "path-classes-selftest: a path report with a slew column was read"; exit 1; fi
	@grep -q "unread line in the report of" $(PATH_CLASS_COPY)/slew_column.log \
	    && [ ! -f $(PATH_CLASS_COPY)/path_classes_func_$(PATH_CLASS_CORNER).rpt ] \
	    || { echo "path-classes-selftest: the run failed, but not on an unread line"; exit 1; }
	@echo "path-classes-selftest: the path report with a slew column was refused"

# ------------------------------------------------------------------------------
# Cells and utilization
# ------------------------------------------------------------------------------

# The utilization target is held on the floorplan, the shares on the latest
# database.
cell-report:
	@mkdir -p $(REPORT_DIR) $(CHECK_DIR)
	@rm -f $(REPORT_DIR)/cell_report*.rpt
	@FRP_CHECK_DB=$(FLOORPLAN_DATABASE) FRP_CHECK_STAGE=floorplan \
	    $(PNR) scripts/cell_report.tcl > $(CHECK_DIR)/cell_report_floorplan.log 2>&1; \
	[ -f $(REPORT_DIR)/cell_report_floorplan.rpt ] \
	    || echo "cell_report floorplan: FAIL, no report" > $(REPORT_DIR)/cell_report_floorplan.rpt
	@database=$(CHECK_DATABASE); stage=$$(basename $$(dirname $$database)); \
	FRP_CHECK_DB=$$database FRP_CHECK_STAGE=$$stage FRP_CELL_REPORT=$(REPORT_DIR)/cell_report_latest.rpt \
	    $(PNR) scripts/cell_report.tcl > $(CHECK_DIR)/cell_report_latest.log 2>&1; \
	[ -f $(REPORT_DIR)/cell_report_latest.rpt ] \
	    || echo "cell_report $$stage: FAIL, no report" > $(REPORT_DIR)/cell_report_latest.rpt
	@cat $(REPORT_DIR)/cell_report_floorplan.rpt $(REPORT_DIR)/cell_report_latest.rpt > $(REPORT_DIR)/cell_report.rpt
	@if $(call last_pass,$(REPORT_DIR)/cell_report_floorplan.rpt) && $(call last_pass,$(REPORT_DIR)/cell_report_latest.rpt); \
	then echo "cell_report: PASS" >> $(REPORT_DIR)/cell_report.rpt; \
	else echo "cell_report: FAIL" >> $(REPORT_DIR)/cell_report.rpt; fi
	@cat $(REPORT_DIR)/cell_report.rpt
	@$(call last_pass,$(REPORT_DIR)/cell_report.rpt)

# A copy with every third cell swapped to SLVT must fail on the share.
# A DEF copy whose SLVT fill cells carry masters named FILL and FILLxp5 must
# fail on exactly those cells, and must keep the SLVT count of the layout
# itself, so that no fill cell entered it.
KIT_SLVT_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
RENAMED_FILL := $(SELFTEST_CHECK)/renamed_fill

cell-report-selftest:
	@mkdir -p $(SELFTEST_CHECK)
	FRP_FAULT=slvt_swap $(PNR) scripts/bad_copies.tcl > $(SELFTEST_CHECK)/slvt_swap_copy.log 2>&1
	@if FRP_CHECK_DB=$(SELFTEST_CHECK)/slvt_swap.odb FRP_CHECK_STAGE=slvt_swap FRP_REPORT_DIR=$(SELFTEST_CHECK) \
	    $(PNR) scripts/cell_report.tcl > $(SELFTEST_CHECK)/cell_report.log 2>&1; then \
	    echo "cell-report-selftest: the check passed an SLVT share of a third"; exit 1; fi
	@grep -E '^SLVT share +[0-9.]+% +28.0% +FAIL' $(SELFTEST_CHECK)/cell_report_slvt_swap.rpt \
	    || { echo "cell-report-selftest: the check failed, but not on the SLVT share"; exit 1; }
	@echo "cell-report-selftest: the SLVT share was caught"

	@layout=$(basename $(CHECK_DATABASE)).def; \
	[ -f $$layout ] || { echo "cell-report-selftest: no DEF beside $(CHECK_DATABASE)"; exit 1; }; \
	sed -E 's/^( *- [^ ]+ )FILLER([A-Za-z0-9]*_ASAP7_75t_SL) /\1FILL\2 /' $$layout > $(RENAMED_FILL).def; \
	awk '/^MACRO FILLER[A-Za-z0-9]*_ASAP7_75t_SL$$/, /^END FILLER/' $(KIT_SLVT_LEF) \
	    | sed 's/FILLER/FILL/g' > $(RENAMED_FILL).lef; \
	renamed=$$(grep -cE '^ *- [^ ]+ FILL[A-Za-z0-9]*_ASAP7_75t_SL ' $(RENAMED_FILL).def); \
	[ $$renamed -gt 0 ] && [ $$(grep -c '^MACRO FILL' $(RENAMED_FILL).lef) -eq 2 ] \
	    || { echo "cell-report-selftest: no SLVT fill cell was renamed"; exit 1; }; \
	FRP_CHECK_DEF=$$layout FRP_CHECK_STAGE=fill_kept FRP_REPORT_DIR=$(SELFTEST_CHECK) \
	    $(PNR) scripts/cell_report.tcl > $(SELFTEST_CHECK)/cell_report_fill_kept.log 2>&1; \
	if FRP_CHECK_DEF=$(RENAMED_FILL).def FRP_CHECK_LEF=$(RENAMED_FILL).lef FRP_CHECK_STAGE=renamed_fill \
	    FRP_REPORT_DIR=$(SELFTEST_CHECK) $(PNR) scripts/cell_report.tcl > $(RENAMED_FILL).log 2>&1; then \
	    echo "cell-report-selftest: the check passed SLVT fill cells under other names"; exit 1; fi; \
	kept=$$(awk '$$1 == "SLVT" && $$2 == "cells" { print $$3 }' $(SELFTEST_CHECK)/cell_report_fill_kept.rpt); \
	counted=$$(awk '$$1 == "SLVT" && $$2 == "cells" { print $$3 }' $(SELFTEST_CHECK)/cell_report_renamed_fill.rpt); \
	grep -Eq "^physical cells misnamed +$$renamed +0 +FAIL" $(SELFTEST_CHECK)/cell_report_renamed_fill.rpt \
	    && grep -Eq '^physical cells misnamed +0 +0 +pass' $(SELFTEST_CHECK)/cell_report_fill_kept.rpt \
	    && [ -n "$$kept" ] && [ "$$kept" = "$$counted" ] \
	    || { echo "cell-report-selftest: the check failed, but not on the $$renamed renamed fill cells" \
	              "(SLVT cells $$kept, with renamed fill $$counted)"; exit 1; }; \
	echo "cell-report-selftest: $$renamed SLVT fill cells under other names were caught, SLVT cells stay $$kept"

# ------------------------------------------------------------------------------
# Hold buffers
# ------------------------------------------------------------------------------

.PHONY: hold-buffers hold-buffers-selftest

# Classes come from the functional clocks, so the session is held to func.
hold-buffers:
	@mkdir -p $(REPORT_DIR) $(CHECK_DIR)
	@rm -f $(REPORT_DIR)/hold_buffers.rpt
	@FRP_CHECK_MODE=func FRP_CHECK_CORNER=ff $(PNR) scripts/hold_buffers.tcl > $(CHECK_DIR)/hold_buffers.log 2>&1; \
	[ -f $(REPORT_DIR)/hold_buffers.rpt ] \
	    || echo "hold_buffers: FAIL, no report (see $(CHECK_DIR)/hold_buffers.log)" > $(REPORT_DIR)/hold_buffers.rpt
	@cat $(REPORT_DIR)/hold_buffers.rpt
	@$(call last_pass,$(REPORT_DIR)/hold_buffers.rpt)

# A copy of the latest database in which one hold buffer, with no other hold
# buffer beside it, drives nothing must fail on that cut alone. Hold buffers
# whose fanout runs through logic into the cut buffer lose their class too,
# and so do those behind the pins that the cut left undriven.
HOLD_CUT := $(SELFTEST_CHECK)/hold_cut

define HOLD_CUT_TCL
read_db $$::env(FRP_CUT_SOURCE)
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^hold[0-9]+$$} [$$inst getName]]} {
        continue
    }
    set iterms [concat [[[$$inst findITerm A] getNet] getITerms] [[[$$inst findITerm Y] getNet] getITerms]]
    set names  [lmap iterm $$iterms {[$$iterm getInst] getName}]
    if {[llength [lsearch -all -regexp $$names {^hold[0-9]+$$}]] == 2} {
        set output [$$inst findITerm Y]
        foreach iterm [[$$output getNet] getITerms] {
            if {[$$iterm getInst] ne $$inst} {
                puts "undriven: [[$$iterm getInst] getName]/[[$$iterm getMTerm] getName]"
            }
        }
        $$output disconnect
        puts "cut: [$$inst getName]"
        break
    }
}
write_db $$::env(FRP_CUT_COPY)
endef

hold-buffers-selftest: export HOLD_CUT_SCRIPT = $(HOLD_CUT_TCL)
hold-buffers-selftest:
	@mkdir -p $(SELFTEST_CHECK)
	@database=$(CHECK_DATABASE); [ -n "$$database" ] || { echo "hold-buffers-selftest: no database"; exit 1; }; \
	printf '%s\n' "$$HOLD_CUT_SCRIPT" > $(HOLD_CUT).tcl; \
	FRP_CUT_SOURCE=$$database FRP_CUT_COPY=$(HOLD_CUT).odb $(PNR) $(HOLD_CUT).tcl > $(HOLD_CUT)_copy.log 2>&1
	@buffer=$$(sed -n 's/^cut: //p' $(HOLD_CUT)_copy.log); \
	[ -n "$$buffer" ] || { echo "hold-buffers-selftest: no hold buffer was cut"; exit 1; }; \
	if FRP_CHECK_DB=$(HOLD_CUT).odb FRP_CHECK_STAGE=hold_cut FRP_CHECK_MODE=func FRP_CHECK_CORNER=ff \
	    FRP_REPORT_DIR=$(SELFTEST_CHECK) FRP_HOLD_REPORT=$(HOLD_CUT).rpt \
	    $(PNR) scripts/hold_buffers.tcl > $(HOLD_CUT).log 2>&1; then \
	    echo "hold-buffers-selftest: the check passed a hold buffer that drives nothing"; exit 1; fi; \
	unclassified=$$(grep -c '^# no class: ' $(HOLD_CUT).rpt); \
	{ echo "(end $$buffer/Y of no known kind)"; \
	  sed -n 's/^undriven: \(.*\)/(start \1 of no known kind)/p' $(HOLD_CUT)_copy.log; } > $(HOLD_CUT).reasons; \
	tail -n 1 $(HOLD_CUT).rpt | grep -Eq " $$unclassified of no class: FAIL$$" \
	    && grep -qxF "# no class: $$buffer (end $$buffer/Y of no known kind)" $(HOLD_CUT).rpt \
	    && [ $$(grep '^# no class: ' $(HOLD_CUT).rpt | grep -cFf $(HOLD_CUT).reasons) -eq $$unclassified ] \
	    || { echo "hold-buffers-selftest: the check failed, but not on the cut $$buffer alone"; exit 1; }; \
	echo "hold-buffers-selftest: $$buffer, cut from its load, left $$unclassified buffers without a class"

# ------------------------------------------------------------------------------
# Clock tree leaves
# ------------------------------------------------------------------------------

# Registers per leaf buffer of each clock tree, buffers per sink, and the row
# fill round each leaf, read from the database of STAGE in BUILD. A report
# only, which fails where the database has no tree or a clock is unknown.
STAGE          ?= cts
LEAF_DIR       ?= $(REPORT_DIR)
LEAF_SELFTEST  := $(SELFTEST_CHECK)/leaf_histogram
stage_database  = $(BUILD)/$(1)/$(or $(word 2,$(subst :, ,$(filter $(1):%,place:frp_placed cts:frp_cts \
                      route:frp_routed eco:frp_eco final:frp))),unknown_stage).odb
leaf_histogram  = FRP_CHECK_DB=$(1) FRP_CHECK_STAGE=$(2) FRP_REPORT_DIR=$(3) $(PNR) scripts/leaf_histogram.tcl

.PHONY: leaf-histogram leaf-histogram-selftest

leaf-histogram:
	@mkdir -p $(LEAF_DIR) $(CHECK_DIR)
	@rm -f $(LEAF_DIR)/leaf_histogram_$(STAGE).rpt
	@[ -f $(call stage_database,$(STAGE)) ] || { echo "leaf-histogram: no database $(call stage_database,$(STAGE))"; exit 1; }
	@$(call leaf_histogram,$(call stage_database,$(STAGE)),$(STAGE),$(LEAF_DIR)) > $(CHECK_DIR)/leaf_histogram.log 2>&1; \
	[ -f $(LEAF_DIR)/leaf_histogram_$(STAGE).rpt ] \
	    || echo "leaf_histogram $(STAGE): FAIL, no report (see $(CHECK_DIR)/leaf_histogram.log)" \
	       > $(LEAF_DIR)/leaf_histogram_$(STAGE).rpt
	@cat $(LEAF_DIR)/leaf_histogram_$(STAGE).rpt
	@$(call last_pass,$(LEAF_DIR)/leaf_histogram_$(STAGE).rpt)

# The tree database read with one clock name that the constraints lack must
# fail on that name alone, and the placed database, which has no tree, must
# fail for the missing tree.
leaf-histogram-selftest:
	@mkdir -p $(LEAF_SELFTEST)/wrong_clock $(LEAF_SELFTEST)/no_tree
	@if FRP_LEAF_CLOCKS="core_clk core_clock" \
	    $(call leaf_histogram,$(call stage_database,cts),cts,$(LEAF_SELFTEST)/wrong_clock) \
	    > $(LEAF_SELFTEST)/wrong_clock.log 2>&1; then \
	    echo "leaf-histogram-selftest: the report passed a clock named core_clock"; exit 1; fi
	@report=$(LEAF_SELFTEST)/wrong_clock/leaf_histogram_cts.rpt; \
	grep -qxF "# failed: no clock named core_clock in the constraints" $$report \
	    && [ $$(grep -c '^# failed: ' $$report) -eq 1 ] && grep -q '^core_clk ' $$report \
	    || { echo "leaf-histogram-selftest: the report failed, but not on the clock name alone"; exit 1; }
	@echo "leaf-histogram-selftest: the clock named core_clock was refused"
	@if $(call leaf_histogram,$(call stage_database,place),place,$(LEAF_SELFTEST)/no_tree) \
	    > $(LEAF_SELFTEST)/no_tree.log 2>&1; then \
	    echo "leaf-histogram-selftest: the report passed the placed database"; exit 1; fi
	@grep -qxF "# failed: no clock tree: the place database is from before clock tree synthesis" \
	    $(LEAF_SELFTEST)/no_tree/leaf_histogram_place.rpt \
	    || { echo "leaf-histogram-selftest: the report failed, but not on the missing tree"; exit 1; }
	@echo "leaf-histogram-selftest: the placed database was refused for its missing tree"

# ------------------------------------------------------------------------------
# Netlist cell models
# ------------------------------------------------------------------------------

# The kit's models of all five groups, renamed for each Vt. Every flop output
# gets 20 ps of delay: the zero-delay netlist otherwise races, because a flop
# behind more clock buffers than its neighbour samples the neighbour's new
# value.
NETLIST_MODELS := $(KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(KIT_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v \
                  $(KIT_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v $(KIT_CELLS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
                  $(KIT_CELLS)/asap7sc7p5t_OA_RVT_TT_201020.v
NETLIST_CELLS  := $(CHECK_DIR)/cells/netlist_R.v $(CHECK_DIR)/cells/netlist_L.v $(CHECK_DIR)/cells/netlist_SL.v
NETLIST_LIBRARY = $(addprefix -v ,$(abspath $(NETLIST_CELLS)))

$(CHECK_DIR)/cells/netlist_%.v: $(NETLIST_MODELS)
	@mkdir -p $(dir $@)
	cat $(NETLIST_MODELS) | sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' \
	    -e 's/^\(\s*buf\) (\(QN\?\),/\1 #0.02 (\2,/' > $@
	@grep -q '#0.02 (QN' $@ || { echo "no flop output delay was set in $@"; rm -f $@; exit 1; }

# ------------------------------------------------------------------------------
# Scan shift and capture
# ------------------------------------------------------------------------------

SCAN_DIR     := $(CHECK_DIR)/scan
SCAN_INCLUDE := $(SCAN_DIR)/include/scan_chains.svh
SCAN_TB      := $(abspath tests/scan/frp_scan_tb.sv)
MACRO_MODEL  := $(abspath sim/fakeregfile_128x64.sv)

# The netlist tells scan flops from spare flops behind a scan multiplexer,
# whose functional data the capture test samples at the multiplexer.
$(SCAN_INCLUDE): $(CHAIN_LISTING) scripts/scan_chain_include.tcl $(CHECK_NETLIST)
	@netlist=$(CHECK_NETLIST); [ -n "$$netlist" ] || { echo "scan include: no netlist"; exit 1; }; \
	echo "tclsh scripts/scan_chain_include.tcl $(CHAIN_LISTING) $$netlist $(dir $@)"; \
	tclsh scripts/scan_chain_include.tcl $(CHAIN_LISTING) $$netlist $(dir $@)

# $(call scan_run,NAME,NETLIST,PLUSARGS) runs the testbench in its own folder
# and leaves the log there. A run passes on exit 0 with its PASS line, which
# the simulator's closing summary may follow.
define scan_run
( mkdir -p $(SCAN_DIR)/$(1) && cd $(SCAN_DIR)/$(1) && \
  $(CHECK_SIM_NETLIST) --top frp_scan_tb -I $(abspath $(dir $(SCAN_INCLUDE))) $(NETLIST_LIBRARY) \
      $(MACRO_MODEL) $(CURDIR)/$(2) $(SCAN_TB) $(3) > run.log 2>&1 )
endef

scan-shift: $(SCAN_INCLUDE) $(NETLIST_CELLS)
	@mkdir -p $(REPORT_DIR)
	@netlist=$(CHECK_NETLIST); [ -n "$$netlist" ] || { echo "scan-shift: no netlist"; exit 1; }; \
	$(call scan_run,shift,$$netlist,+seed=1); status=$$?; \
	{ echo "# Scan shift, netlist $$netlist, chains from $(CHAIN_LISTING)"; \
	  grep -E '^chain ' $(SCAN_DIR)/shift/run.log; \
	  if [ $$status -eq 0 ] && grep -qx 'SCAN PASS' $(SCAN_DIR)/shift/run.log; \
	  then echo "scan_shift: PASS"; else echo "scan_shift: FAIL (see $(SCAN_DIR)/shift/run.log)"; fi; \
	} > $(REPORT_DIR)/scan_shift.rpt
	@cat $(REPORT_DIR)/scan_shift.rpt
	@tail -n 1 $(REPORT_DIR)/scan_shift.rpt | grep -q ': PASS$$'

# A netlist in which chain 5 skips one stage must fail on chain 5 alone.
scan-shift-selftest: $(SCAN_INCLUDE) $(NETLIST_CELLS)
	@mkdir -p $(SELFTEST_CHECK)
	FRP_FAULT=chain_skip $(PNR) scripts/bad_copies.tcl > $(SELFTEST_CHECK)/chain_skip_copy.log 2>&1
	@if $(call scan_run,shift_selftest,$(SELFTEST_CHECK)/chain_skip.v,+seed=1); then \
	    echo "scan-shift-selftest: the check passed a chain that skips a stage"; exit 1; fi
	@log=$(SCAN_DIR)/shift_selftest/run.log; \
	grep -Eq '^chain  5 length +[0-9]+: [0-9]+ bits compared, [1-9][0-9]* mismatches' $$log \
	    && [ $$(grep -Ec '^chain .*, 0 mismatches' $$log) -eq 19 ] \
	    || { echo "scan-shift-selftest: the check failed, but not on chain 5 alone"; exit 1; }
	@echo "scan-shift-selftest: the short chain was caught"

scan-capture: $(SCAN_INCLUDE) $(NETLIST_CELLS)
	@mkdir -p $(REPORT_DIR)
	@netlist=$(CHECK_NETLIST); [ -n "$$netlist" ] || { echo "scan-capture: no netlist"; exit 1; }; \
	verdict=PASS; \
	{ echo "# Scan capture, netlist $$netlist, chains from $(CHAIN_LISTING)"; \
	  for domain in core lane0; do \
	      $(call scan_run,capture_$$domain,$$netlist,+seed=2 +capture=$$domain); status=$$?; \
		      log=$(SCAN_DIR)/capture_$$domain/run.log; \
	      grep -E '^capture domain|mismatches' $$log | grep -Ev ', 0 mismatches'; \
	      grep -Ec ', 0 mismatches' $$log | sed 's/^/chains unloaded without mismatch: /'; \
	      if [ $$status -eq 0 ] && grep -qx 'SCAN PASS' $$log; \
	      then echo "capture $$domain: pass"; else echo "capture $$domain: FAIL (see $$log)"; verdict=FAIL; fi; \
	  done; \
	  echo "scan_capture: $$verdict"; \
	} > $(REPORT_DIR)/scan_capture.rpt
	@cat $(REPORT_DIR)/scan_capture.rpt
	@tail -n 1 $(REPORT_DIR)/scan_capture.rpt | grep -q ': PASS$$'

# A capture that pulses the core clock twice must unload other values than
# the D inputs held before the first pulse.
scan-capture-selftest: $(SCAN_INCLUDE) $(NETLIST_CELLS)
	@netlist=$(CHECK_NETLIST); \
	if $(call scan_run,capture_selftest,$$netlist,+seed=2 +capture=core +extra_pulse); then \
	    echo "scan-capture-selftest: the check passed a double capture pulse"; exit 1; fi
	@grep -Eq 'unloads other values than were captured' $(SCAN_DIR)/capture_selftest/run.log \
	    || { echo "scan-capture-selftest: the check failed, but not on the unloaded values"; exit 1; }
	@echo "scan-capture-selftest: the double capture pulse was caught"

# ------------------------------------------------------------------------------
# Four-state reset check
# ------------------------------------------------------------------------------

FOUR_STATE_DIR := $(CHECK_DIR)/four_state
FOUR_STATE_TB  := $(abspath tests/four_state/frp_four_state_tb.sv)
RTL_LIBRARY     = $(addprefix -v ,$(abspath $(BENCH_CELLS)))

# $(call four_state_run,NAME,SIMULATOR,LIBRARY,SOURCES)
define four_state_run
( mkdir -p $(FOUR_STATE_DIR)/$(1) && cd $(FOUR_STATE_DIR)/$(1) && \
  $(2) --top frp_four_state_tb $(3) $(MACRO_MODEL) $(4) $(FOUR_STATE_TB) +seed=3 > run.log 2>&1 )
endef

four-state: $(BENCH_CELLS) $(NETLIST_CELLS)
	@mkdir -p $(REPORT_DIR)
	@netlist=$(CHECK_NETLIST); [ -n "$$netlist" ] || { echo "four-state: no netlist"; exit 1; }; \
	verdict=PASS; \
	{ echo "# Four-state reset check, RTL and netlist $$netlist"; \
	  for view in rtl netlist; do \
	      if [ $$view = rtl ]; then \
	          $(call four_state_run,rtl,$(CHECK_SIM),$(RTL_LIBRARY),$(abspath $(RTL_FILES))); status=$$?; \
	      else \
	          $(call four_state_run,netlist,$(CHECK_SIM_NETLIST),$(NETLIST_LIBRARY),$(CURDIR)/$$netlist); status=$$?; \
	      fi; \
	      log=$(FOUR_STATE_DIR)/$$view/run.log; \
	      grep -E '^(after|unknown cycles)' $$log | sed "s/^/$$view: /"; \
	      if [ $$status -eq 0 ] && grep -qx 'FOUR STATE PASS' $$log; \
	      then echo "$$view: pass"; else echo "$$view: FAIL (see $$log)"; verdict=FAIL; fi; \
	  done; \
	  echo "four_state: $$verdict"; \
	} > $(REPORT_DIR)/four_state.rpt
	@cat $(REPORT_DIR)/four_state.rpt
	@tail -n 1 $(REPORT_DIR)/four_state.rpt | grep -q ': PASS$$'

# An RTL copy whose trace packer loses the reset of trace_valid must fail.
PACKER_SOURCE = $(filter %frp_trace_packer.sv,$(RTL_FILES))

four-state-selftest: $(BENCH_CELLS)
	@mkdir -p $(SELFTEST_CHECK)
	sed -e "s/^\(\s*trace_valid\s*<=\s*\)1'b0;/\1trace_valid;/" $(PACKER_SOURCE) \
	    > $(SELFTEST_CHECK)/frp_trace_packer.sv
	@! cmp -s $(PACKER_SOURCE) $(SELFTEST_CHECK)/frp_trace_packer.sv \
	    || { echo "four-state-selftest: the reset of trace_valid was not removed"; exit 1; }
	@sources="$(abspath $(filter-out $(PACKER_SOURCE),$(RTL_FILES)) $(SELFTEST_CHECK)/frp_trace_packer.sv)"; \
	if $(call four_state_run,selftest,$(CHECK_SIM),$(RTL_LIBRARY),$$sources); then \
	    echo "four-state-selftest: the check passed a trace_valid without reset"; exit 1; fi
	@grep -Eq '^unknown cycles: trace_valid [1-9]' $(FOUR_STATE_DIR)/selftest/run.log \
	    || { echo "four-state-selftest: the check failed, but not on trace_valid"; exit 1; }
	@echo "four-state-selftest: the unreset trace_valid was caught"

# ------------------------------------------------------------------------------
# Power by unit and kind
# ------------------------------------------------------------------------------

# Workload power of a sign-off run split by unit and by kind, with the enable
# groups of a synthesis with clock gates. Not a pass or fail check: the
# report fails only on a table that it cannot read whole, or on a sign-off
# figure that is missing or is not the table's total plus the configuration's
# macro_mw for each macro.
POWER_SIGNOFF ?= $(SIGNOFF_OUT)/$(SIGNOFF_NAME)
POWER_CONFIG  ?= signoff/$(subst -,_,$(SIGNOFF_NAME)).toml
POWER_GROUPS  ?= build/frp_lp/synth/registers.tsv
POWER_NETLIST ?= $(BUILD)/final/frp.v
POWER_REPORT  ?= $(REPORT_DIR)/power_breakdown.rpt
POWER_TITLE   ?= $(SIGNOFF_NAME), sign-off run $(POWER_SIGNOFF)
power_report   = python3 scripts/power_breakdown.py --netlist $(POWER_NETLIST) --groups $(POWER_GROUPS) \
                 --power $(1) --activity $(POWER_SIGNOFF)/activity/activity.tcl \
                 --signoff $(or $(3),$(POWER_SIGNOFF)/report.json) --config $(POWER_CONFIG) \
                 --title "$(POWER_TITLE)" --report $(2)

.PHONY: power-report power-report-selftest

power-report:
	@mkdir -p $(dir $(POWER_REPORT))
	$(call power_report,$(POWER_SIGNOFF)/power/instances.tsv,$(POWER_REPORT))

# A power table without its last thousand instances must be refused, and so
# must a sign-off report without the power figure and one whose figure is
# 2.5 mW over the table's total and the macros' adders.
POWER_COPY := $(SELFTEST_CHECK)/power_report

power-report-selftest:
	@mkdir -p $(POWER_COPY)
	head -n -1000 $(POWER_SIGNOFF)/power/instances.tsv > $(POWER_COPY)/short_power.tsv
	@if $(call power_report,$(POWER_COPY)/short_power.tsv,$(POWER_COPY)/short_power.rpt) \
	    > $(POWER_COPY)/short_power.log 2>&1; then \
	    echo "power-report-selftest: a table without 1000 instances was read"; exit 1; fi
	@grep -q "netlist cells have no power figure" $(POWER_COPY)/short_power.log \
	    || { echo "power-report-selftest: the report failed, but not on the missing instances"; exit 1; }
	@echo "power-report-selftest: the short power table was refused"
	@$(call power_report,$(POWER_SIGNOFF)/power/instances.tsv,$(POWER_COPY)/whole.rpt) > $(POWER_COPY)/whole.log 2>&1 \
	    || { echo "power-report-selftest: the run itself fails (see $(POWER_COPY)/whole.log)"; exit 1; }
	jq 'del(.checks.power.figures.power_mw)' $(POWER_SIGNOFF)/report.json > $(POWER_COPY)/no_figure.json
	jq '.checks.power.figures.power_mw.value += 2.5' $(POWER_SIGNOFF)/report.json > $(POWER_COPY)/over.json
	@if $(call power_report,$(POWER_SIGNOFF)/power/instances.tsv,$(POWER_COPY)/no_figure.rpt,$(POWER_COPY)/no_figure.json) \
	    > $(POWER_COPY)/no_figure.log 2>&1; then \
	    echo "power-report-selftest: a sign-off report without power_mw was taken"; exit 1; fi
	@grep -q "gives no power_mw figure" $(POWER_COPY)/no_figure.log \
	    || { echo "power-report-selftest: the report failed, but not on the missing figure"; exit 1; }
	@echo "power-report-selftest: the sign-off report without power_mw was refused"
	@if $(call power_report,$(POWER_SIGNOFF)/power/instances.tsv,$(POWER_COPY)/over.rpt,$(POWER_COPY)/over.json) \
	    > $(POWER_COPY)/over.log 2>&1; then \
	    echo "power-report-selftest: a sign-off figure 2.5 mW over the table and adders was taken"; exit 1; fi
	@grep -q "but the macros' adders come to" $(POWER_COPY)/over.log \
	    || { echo "power-report-selftest: the report failed, but not on the figure"; exit 1; }
	@echo "power-report-selftest: the sign-off figure 2.5 mW over the table and adders was refused"

# ------------------------------------------------------------------------------
# DRC windows
# ------------------------------------------------------------------------------

# The drc check of the sign-off command runs on a sample of the die's windows,
# and each seed draws another. DRC_DEFAULT is the configuration's full run.
DRC_BUILD   ?= build/frp_b0
DRC_CONFIG  ?= signoff/frp_b0.toml
DRC_NAME    ?= frp-b0
DRC_SEEDS   ?= 2 3 4 5 6 7 8 9
DRC_JOBS    ?= 4
DRC_DEFAULT ?= $(SIGNOFF_OUT)/$(DRC_NAME)
DRC_SEEDED   = $(foreach seed,$(DRC_SEEDS),$(SIGNOFF_OUT)/$(DRC_NAME).drc-seed$(seed))
DRC_LIST    ?= $(SIGNOFF_OUT)/$(DRC_NAME).drc-windows.txt
DRC_LEF     ?= $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

drc_verdict = jq -r --arg def $(DRC_BUILD)/final/frp.def --arg gds $(DRC_BUILD)/final/frp.gds \
              '[.checks.drc.status, .checks.drc.figures.drc_violations.value, \
                .checks.drc.figures.drc_stock_markers.value, .inputs[$$def], .inputs[$$gds]] \
               | map(tostring) | join(" ")' $(1)/report.json

.PHONY: drc-seeds drc-windows drc-windows-selftest

# Two draws at a time, each with its own folder and log
drc-seeds:
	@mkdir -p $(SIGNOFF_OUT)
	printf '%s\n' $(DRC_SEEDS) | xargs -P 2 -I {} sh -c \
	    'signoff run $(DRC_CONFIG) --only drc --seed {} --out $(SIGNOFF_OUT)/$(DRC_NAME).drc-seed{} \
	     -j $(DRC_JOBS) > $(SIGNOFF_OUT)/$(DRC_NAME).drc-seed{}.log 2>&1; status=$$?; \
	     echo "seed {}: $$(grep -m 1 " drc " $(SIGNOFF_OUT)/$(DRC_NAME).drc-seed{}.log)"; exit $$status'

# Every draw listed must have judged the DEF and GDS of DRC_BUILD.
drc-windows:
	@mkdir -p $(dir $(DRC_LIST))
	@def=$$(sha256sum < $(DRC_BUILD)/final/frp.def | cut -c 1-64); \
	gds=$$(sha256sum < $(DRC_BUILD)/final/frp.gds | cut -c 1-64); \
	( echo "# $(DRC_BUILD)/final: DEF SHA-256 $$def, GDS SHA-256 $$gds"; \
	for run in $(DRC_DEFAULT) $(DRC_SEEDED); do \
	    verdict=$$($(call drc_verdict,$$run)) || exit 1; \
	    set -- $$verdict; \
	    label="seed $${run##*.drc-seed}"; [ $$run = $(DRC_DEFAULT) ] && label="default draw"; \
	    if [ "$$4" != $$def ] || [ "$$5" != $$gds ]; then \
	        echo "drc-windows: $$run judged another layout than $(DRC_BUILD)/final" >&2; exit 1; fi; \
	    case "$$1 $$2 $$3" in pass\ [0-9]*\ [0-9]*|fail\ [0-9]*\ [0-9]*) ;; \
	        *) echo "drc-windows: $$run has no drc verdict" >&2; exit 1;; esac; \
	    echo "# $$label: drc $$1, $$2 judged markers, $$3 stock markers not judged"; \
	done; \
	python3 scripts/drc_windows.py --def $(DRC_BUILD)/final/frp.def --lef $(DRC_LEF) \
	    $(addsuffix /drc,$(DRC_DEFAULT) $(DRC_SEEDED)) \
	    | sed -e 's|^$(DRC_DEFAULT)/drc:|default draw:|' -e 's|^.*\.drc-seed\([0-9]*\)/drc:|seed \1:|'; \
	) > $(DRC_LIST).new || { rm -f $(DRC_LIST).new; exit 1; }; \
	mv $(DRC_LIST).new $(DRC_LIST)
	@cat $(DRC_LIST)

# A draw whose report names another DEF must be refused.
#
# The default draw alone leaves windows under the macros out of reach. With
# a copy of its first clip moved by whole windows onto the one of them with
# the least area outside the macros, every window never drawn must be within
# reach. With a LEF copy that gives the macro no size, that window must lie
# wholly outside the macros.
DRC_COPY        := $(SELFTEST_CHECK)/drc_windows
drc_windows_run  = python3 scripts/drc_windows.py --def $(DRC_BUILD)/final/frp.def --lef $(1) $(2) \
                   > $(DRC_COPY)/$(3).txt 2>&1 || { echo "drc-windows-selftest: $(3) failed (see $(DRC_COPY)/$(3).txt)"; exit 1; }
move_clip        = import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
                   layout.top_cell().transform(db.DTrans(float(sys.argv[3]), float(sys.argv[4]))); layout.write(sys.argv[2])

drc-windows-selftest:
	@mkdir -p $(SELFTEST_CHECK)/drc_run
	jq '.inputs["$(DRC_BUILD)/final/frp.def"] = "another"' $(firstword $(DRC_SEEDED))/report.json \
	    > $(SELFTEST_CHECK)/drc_run/report.json
	ln -sfn $(abspath $(firstword $(DRC_SEEDED)))/drc $(SELFTEST_CHECK)/drc_run/drc
	@if $(MAKE) --no-print-directory drc-windows DRC_DEFAULT=$(SELFTEST_CHECK)/drc_run \
	    DRC_LIST=$(SELFTEST_CHECK)/drc_windows.txt > $(SELFTEST_CHECK)/drc_windows.log 2>&1; then \
	    echo "drc-windows-selftest: a draw of another layout was listed"; exit 1; fi
	@grep -q "judged another layout" $(SELFTEST_CHECK)/drc_windows.log \
	    || { echo "drc-windows-selftest: the listing failed, but not on the layout"; exit 1; }
	@echo "drc-windows-selftest: the draw of another layout was refused"

	@rm -rf $(DRC_COPY); mkdir -p $(DRC_COPY)/moved/drc
	@$(call drc_windows_run,$(DRC_LEF),--clips $(DRC_DEFAULT)/drc,default)
	@target=$$(awk '$$4 == "no" && (least == "" || $$2 < least) { least = $$2; window = $$1 } END { print window }' \
	    $(DRC_COPY)/default.txt); \
	[ -n "$$target" ] || { echo "drc-windows-selftest: the default draw alone leaves no window out of reach"; exit 1; }; \
	set -- $$(sed -En 's/^    (window[0-9]+\.gds) c([0-9]+)r([0-9]+)$$/\1 \2 \3/p' $(DRC_COPY)/default.txt | head -n 1) \
	    $$(sed -En 's/^grid: .* of ([0-9.]+) by ([0-9.]+) um, .*/\1 \2/p' $(DRC_COPY)/default.txt); \
	[ $$# -eq 5 ] || { echo "drc-windows-selftest: no clip or grid in $(DRC_COPY)/default.txt"; exit 1; }; \
	column=$${target#c}; column=$${column%r*}; row=$${target#*r}; \
	dx=$$(awk -v to=$$column -v from=$$2 -v size=$$4 'BEGIN { print (to - from) * size }'); \
	dy=$$(awk -v to=$$row -v from=$$3 -v size=$$5 'BEGIN { print (to - from) * size }'); \
	python3 -c '$(move_clip)' $(DRC_DEFAULT)/drc/$$1 $(DRC_COPY)/moved/drc/window0.gds $$dx $$dy || exit 1; \
	jq '.checks.drc.notes |= map(sub("ran on [0-9]+ of"; "ran on 1 of"))' $(DRC_DEFAULT)/report.json \
	    > $(DRC_COPY)/moved/report.json; \
	echo $$target > $(DRC_COPY)/target
	@$(call drc_windows_run,$(DRC_LEF),$(DRC_DEFAULT)/drc $(DRC_COPY)/moved/drc,moved)
	@target=$$(cat $(DRC_COPY)/target); \
	grep -qx "$(DRC_COPY)/moved/drc: 1 clips, 1 windows: $$target" $(DRC_COPY)/moved.txt \
	    || { echo "drc-windows-selftest: the moved clip did not land in $$target"; exit 1; }; \
	if grep -Eq '^c[0-9]+r[0-9]+ .* no  ' $(DRC_COPY)/moved.txt || grep -q '^not reached' $(DRC_COPY)/moved.txt \
	    || grep -q "^$$target " $(DRC_COPY)/moved.txt; then \
	    echo "drc-windows-selftest: a window is still out of reach with $$target drawn"; exit 1; fi; \
	echo "drc-windows-selftest: every window never drawn was within reach once $$target was drawn"
	@sed -E 's/^( *SIZE) [0-9.]+ BY [0-9.]+ ;/\1 0.000 BY 0.000 ;/' $(DRC_LEF) > $(DRC_COPY)/no_size.lef
	@$(call drc_windows_run,$(DRC_COPY)/no_size.lef,$(DRC_DEFAULT)/drc,no_size)
	@target=$$(cat $(DRC_COPY)/target); \
	area=$$(sed -En 's/^grid: .* of ([0-9.]+) by ([0-9.]+) um, .*/\1 \2/p' $(DRC_COPY)/default.txt | awk '{ print $$1 * $$2 }'); \
	awk -v target=$$target -v area=$$area '$$1 == target { found = 1; ok = $$3 == "100.0%" && $$2 - area < 0.01 && area - $$2 < 0.01 } \
	    END { exit !(found && ok) }' $(DRC_COPY)/no_size.txt \
	    || { echo "drc-windows-selftest: $$target is not wholly outside macros of no size"; exit 1; }; \
	echo "drc-windows-selftest: $$target lies wholly outside macros of no size"

# ------------------------------------------------------------------------------
# Area by source and routing demand at the macro column
# ------------------------------------------------------------------------------

# Reports on a finished layout for the plan of a derivative, not pass or fail
# checks. Each stage database is read in a session of its own, in flow order,
# and a last session adds the stages up. Growth is also given in points of
# the core named by the settings file AREA_TARGET.
AREA_BUILD   ?= build/frp_b0
AREA_TARGET  ?= flow/frp_c0.mk
AREA_WORK    ?= $(CHECK_DIR)/area_sources
AREA_REPORT  ?= runs/b0-area-sources.txt
ROUTE_REPORT ?= runs/b0-route-demand.txt
AREA_STAGES  := floorplan place cts route eco final
AREA_COPY    := $(SELFTEST_CHECK)/area_sources
area_core     = $(strip $(shell sed -n 's/^FRP_CORE_WIDTH *:= *//p' $(AREA_TARGET)) \
                        $(shell sed -n 's/^FRP_CORE_HEIGHT *:= *//p' $(AREA_TARGET)))

# $(call area_run,STAGE,FOLDER,REPORT)
area_run = FRP_AREA_BUILD=$(AREA_BUILD) FRP_AREA_STAGE=$(1) FRP_AREA_DIR=$(2) FRP_AREA_REPORT=$(3) \
           FRP_AREA_TARGET_CORE="$(area_core)" $(PNR) scripts/area_sources.tcl > $(2)/$(1).log 2>&1
route_run = FRP_ROUTE_BUILD=$(AREA_BUILD) FRP_ROUTE_REPORT=$(1) FRP_ROUTE_TARGET_CORE="$(area_core)" \
            $(PNR) scripts/route_demand.tcl > $(2) 2>&1

.PHONY: area-sources area-sources-selftest route-demand route-demand-selftest

area-sources:
	@[ -n "$(word 2,$(area_core))" ] || { echo "area-sources: no core size in $(AREA_TARGET)"; exit 1; }
	@mkdir -p $(AREA_WORK) $(dir $(AREA_REPORT))
	@rm -f $(AREA_WORK)/*.cells $(AREA_WORK)/*.sums
	@for stage in $(AREA_STAGES) report; do \
	    $(call area_run,$$stage,$(AREA_WORK),$(AREA_REPORT)) \
	        || { echo "area-sources: $$stage failed (see $(AREA_WORK)/$$stage.log)"; exit 1; }; \
	done
	@cat $(AREA_REPORT)

# A floorplan report with 1 um2 more of synthesized cells must be refused,
# and so must the stage sums of area-sources with 1 um2 more of hold buffers
# in the clock tree stage.
area-sources-selftest:
	@[ -f $(AREA_WORK)/final.sums ] || { echo "area-sources-selftest: run make area-sources first"; exit 1; }
	@rm -rf $(AREA_COPY); mkdir -p $(AREA_COPY)
	awk '$$1 == "cell_area" { $$2 = $$2 + 1 } { print }' $(AREA_BUILD)/floorplan/floorplan.rpt > $(AREA_COPY)/floorplan.rpt
	@if FRP_AREA_FLOORPLAN_REPORT=$(AREA_COPY)/floorplan.rpt \
	    $(call area_run,floorplan,$(AREA_COPY),$(AREA_COPY)/report.txt); then \
	    echo "area-sources-selftest: a floorplan report 1 um2 over the netlist was taken"; exit 1; fi
	@grep -q "the floorplan report gives" $(AREA_COPY)/floorplan.log \
	    || { echo "area-sources-selftest: the floorplan stage failed, but not on the synthesis area"; exit 1; }
	@echo "area-sources-selftest: the floorplan report 1 um2 over the netlist was refused"
	cp $(AREA_WORK)/*.sums $(AREA_COPY)/
	awk '$$1 == "hold" { $$2 = $$2 + 1 } { print }' $(AREA_WORK)/cts.sums > $(AREA_COPY)/cts.sums
	@if $(call area_run,report,$(AREA_COPY),$(AREA_COPY)/report.txt); then \
	    echo "area-sources-selftest: stage sums 1 um2 off were added up"; exit 1; fi
	@grep -q "the rows of stage cts miss its measured area by 1.000 um2" $(AREA_COPY)/report.log \
	    || { echo "area-sources-selftest: the report failed, but not on the clock tree stage"; exit 1; }
	@echo "area-sources-selftest: the clock tree stage 1 um2 off its measured area was refused"

route-demand:
	@[ -n "$(word 2,$(area_core))" ] || { echo "route-demand: no core size in $(AREA_TARGET)"; exit 1; }
	@mkdir -p $(AREA_WORK) $(dir $(ROUTE_REPORT))
	@$(call route_run,$(ROUTE_REPORT),$(AREA_WORK)/route_demand.log) \
	    || { echo "route-demand: failed (see $(AREA_WORK)/route_demand.log)"; exit 1; }
	@cat $(ROUTE_REPORT)

# A floorplan report with the column one macro step east of the macros must
# be refused.
route-demand-selftest:
	@mkdir -p $(AREA_COPY)
	awk '$$1 == "column_x" { $$2 = $$2 + 0.432 } { print }' $(AREA_BUILD)/floorplan/floorplan.rpt \
	    > $(AREA_COPY)/moved_column.rpt
	@if FRP_ROUTE_FLOORPLAN_REPORT=$(AREA_COPY)/moved_column.rpt \
	    $(call route_run,$(AREA_COPY)/route_demand.txt,$(AREA_COPY)/route_demand.log); then \
	    echo "route-demand-selftest: a column away from the macros was taken"; exit 1; fi
	@grep -q "the column rule gives" $(AREA_COPY)/route_demand.log \
	    || { echo "route-demand-selftest: the report failed, but not on the column"; exit 1; }
	@echo "route-demand-selftest: the column one step east of the macros was refused"

# ------------------------------------------------------------------------------
# Spares of a metal-only change
# ------------------------------------------------------------------------------

# A metal-only change names the build of its base and the identification
# bits that it must read. Its cells are then held to the base's final DEF
# and its used spares to the base's island table, and the spare checks join
# the own checks.
BASE_BUILD    ?=
SPARE_IDENT   ?=
SPARE_PICTURE ?= runs/frp_b1_cells.png
SPARE_USAGE   := $(REPORT_DIR)/spare_usage.rpt
SPARE_FAULT   := $(SELFTEST_CHECK)/spare_fault
KIT_LEF       := $(FLOW_HOME)/platforms/asap7/lef
spare_usage    = python3 scripts/spare_report.py --netlist $(1) --def $(2) \
                 --base-netlist $(BASE_BUILD)/final/frp.v --base-def $(BASE_BUILD)/final/frp.def \
                 $(if $(SPARE_IDENT),--ident $(SPARE_IDENT)) \
                 $(foreach vt,L R SL,--lef $(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 --lef $(KIT_LEF)/fakeregfile_128x64.lef --report $(3)

ifneq ($(BASE_BUILD),)
OWN_CHECKS    += spare-usage
OWN_SELFTESTS += spare-usage-selftest spare-stage-selftest four-state-flag-selftest
endif

.PHONY: spare-usage spare-usage-selftest spare-stage-selftest four-state-flag-selftest spare-picture

spare-usage: $(FINAL_DIR)/frp.gds
	@[ -n "$(BASE_BUILD)" ] || { echo "spare-usage: no BASE_BUILD"; exit 1; }
	@mkdir -p $(REPORT_DIR)
	$(call spare_usage,$(FINAL_DIR)/frp.v,$(FINAL_DIR)/frp.def,$(SPARE_USAGE))

# A DEF copy with the first used spare moved east by one site must fail on
# that move alone.
spare-usage-selftest: $(FINAL_DIR)/frp.gds
	@[ -n "$(BASE_BUILD)" ] || { echo "spare-usage-selftest: no BASE_BUILD"; exit 1; }
	@mkdir -p $(SELFTEST_CHECK)
	@$(call spare_usage,$(FINAL_DIR)/frp.v,$(FINAL_DIR)/frp.def,$(SELFTEST_CHECK)/spare_usage.rpt) \
	    > $(SELFTEST_CHECK)/spare_usage.log 2>&1 \
	    || { echo "spare-usage-selftest: the layout itself fails"; exit 1; }
	@spare=$$(awk '/^## Spares used/ { table = 1; next } table && $$2 ~ /^spare_/ { print $$2; exit }' \
	    $(SELFTEST_CHECK)/spare_usage.rpt); \
	[ -n "$$spare" ] || { echo "spare-usage-selftest: no used spare in the report"; exit 1; }; \
	site=$$(awk '/^UNITS DISTANCE MICRONS/ { print $$4 * 0.054; exit }' $(FINAL_DIR)/frp.def); \
	awk -v spare=$$spare -v site=$$site '$$1 == "-" && $$2 == spare && match($$0, /\( -?[0-9]+ -?[0-9]+ \)/) { \
	    split(substr($$0, RSTART + 2, RLENGTH - 4), place, " "); \
	    sub(/\( -?[0-9]+ -?[0-9]+ \)/, sprintf("( %d %d )", place[1] + site, place[2])) } { print }' \
	    $(FINAL_DIR)/frp.def > $(SELFTEST_CHECK)/moved_spare.def; \
	if cmp -s $(FINAL_DIR)/frp.def $(SELFTEST_CHECK)/moved_spare.def; then \
	    echo "spare-usage-selftest: $$spare was not moved"; exit 1; fi; \
	if $(call spare_usage,$(FINAL_DIR)/frp.v,$(SELFTEST_CHECK)/moved_spare.def,$(SELFTEST_CHECK)/moved_spare.rpt) \
	    > $(SELFTEST_CHECK)/moved_spare.log 2>&1; then \
	    echo "spare-usage-selftest: the report passed a used spare moved by a site"; exit 1; fi; \
	grep -q "^# fault: cell moved against the base: $$spare " $(SELFTEST_CHECK)/moved_spare.rpt \
	    && [ $$(grep -c '^# fault: ' $(SELFTEST_CHECK)/moved_spare.rpt) -eq 1 ] \
	    || { echo "spare-usage-selftest: the report failed, but not on $$spare alone"; exit 1; }; \
	echo "spare-usage-selftest: $$spare, moved by one site, was caught"

# Faulty copies of the final layout, DEF and netlist, around the spare flop
# that an AO22 scan multiplexer puts on a chain. With mux_select the
# multiplexer's B2 moves to its A2 net, the inverted scan enable. With
# flag_reset the input of the flop's next-state gate that comes from a reset
# synchronizer moves to the gate's own tie net.
define SPARE_FAULT_TCL
source flow/config.tcl
read_lef $$tech_lef
foreach vt $$vt_list {
    read_lef $$platform_dir/lef/asap7sc7p5t_28_$${vt}_1x_220121a.lef
}
read_lef $$macro_lef
read_def $$::env(FRP_FAULT_SOURCE)
set block [ord::get_db_block]

proc driver_of {net} {
    while {$$net ne "NULL" && [$$net getFirstOutput] ne "NULL"} {
        set inst [[$$net getFirstOutput] getInst]
        if {![regexp {^(BUF|HB|INV)} [[$$inst getMaster] getName]]} {
            return $$inst
        }
        set net [[$$inst findITerm A] getNet]
    }
    return NULL
}

foreach inst [$$block getInsts] {
    if {[regexp {^spare_L?[0-9]+_flop_[0-9]+$$} [$$inst getName]]} {
        set mux [driver_of [[$$inst findITerm D] getNet]]
        if {$$mux ne "NULL" && [string match AO22* [[$$mux getMaster] getName]]} {
            set flop $$inst
            break
        }
    }
}
if {![info exists flop]} {
    puts "no spare flop behind an AO22"
    exit 1
}

set target NULL
switch $$::env(FRP_FAULT) {
    mux_select {
        set moving [$$mux findITerm B2]
        set target [[$$mux findITerm A2] getNet]
    }
    flag_reset {
        set gate [driver_of [[$$mux findITerm A1] getNet]]
        foreach pin {A B} {
            set source [driver_of [[$$gate findITerm $$pin] getNet]]
            if {$$source ne "NULL" && [string match *reset_sync* [$$source getName]]} {
                set moving [$$gate findITerm $$pin]
            }
        }
        set tie [$$block findInst [$$gate getName]_tie]
        if {$$tie ne "NULL"} {
            set target [[$$tie findITerm L] getNet]
        }
    }
}
if {![info exists moving] || $$target eq "NULL"} {
    puts "no pin to move for $$::env(FRP_FAULT) at [$$flop getName]"
    exit 1
}
puts "moved: [[$$moving getInst] getName]/[[$$moving getMTerm] getName] from [[$$moving getNet] getName] to [$$target getName]"
$$moving disconnect
$$moving connect $$target

set fillers [concat {*}[lmap vt $$vt_list {list FILLER_ASAP7_75t_$$vt FILLERxp5_ASAP7_75t_$$vt}]]
write_def $$::env(FRP_FAULT_COPY).def
write_verilog -remove_cells [concat $$tap_master $$fillers] $$::env(FRP_FAULT_COPY).v
endef

# $(call spare_fault,KIND) writes the copy and leaves the moved pin in KIND.moved
define spare_fault
@mkdir -p $(SELFTEST_CHECK)
@printf '%s\n' "$$SPARE_FAULT_SCRIPT" > $(SPARE_FAULT).tcl
FRP_FAULT=$(1) FRP_FAULT_SOURCE=$(FINAL_DIR)/frp.def FRP_FAULT_COPY=$(SPARE_FAULT)_$(1) \
    $(PNR) $(SPARE_FAULT).tcl > $(SPARE_FAULT)_$(1).log 2>&1 || { tail -5 $(SPARE_FAULT)_$(1).log; exit 1; }
@sed -n 's/^moved: //p' $(SPARE_FAULT)_$(1).log > $(SPARE_FAULT)_$(1).moved
@[ -s $(SPARE_FAULT)_$(1).moved ] || { echo "no pin was moved for $(1)"; exit 1; }
endef

# The floorplan check must fail on the miswired stage alone, and the shift
# test on its chain alone.
spare-stage-selftest: export SPARE_FAULT_SCRIPT = $(SPARE_FAULT_TCL)
spare-stage-selftest: $(FINAL_DIR)/frp.gds $(SCAN_INCLUDE) $(NETLIST_CELLS)
	$(call spare_fault,mux_select)
	@moved=$$(cat $(SPARE_FAULT)_mux_select.moved); report=$(SPARE_FAULT)_mux_select.rpt; \
	if FRP_CHECK_DEF=$(SPARE_FAULT)_mux_select.def FRP_CHECK_CHAINS=$(CHAIN_LISTING) FRP_CHECK_REPORT=$$report \
	    $(PNR) scripts/check_floorplan.tcl > $(SPARE_FAULT)_mux_select_floorplan.log 2>&1; then \
	    echo "spare-stage-selftest: the floorplan check passed $$moved"; exit 1; fi; \
	grep -E '^chain [0-9]+ stage [0-9]+ spare_[^ ]+ +[^ ]+/B2 from port scan_en inverted, not scan_en .*FAIL$$' $$report \
	    && tail -n 1 $$report | grep -q ', 1 failed$$' \
	    || { echo "spare-stage-selftest: the floorplan check failed, but not on the stage alone"; exit 1; }; \
	echo "spare-stage-selftest: $$moved was caught by the floorplan check"
	@chain=$$(sed -En 's/^chain ([0-9]+) stage .* FAIL$$/\1/p' $(SPARE_FAULT)_mux_select.rpt); \
	if $(call scan_run,spare_stage_selftest,$(SPARE_FAULT)_mux_select.v,+seed=1); then \
	    echo "spare-stage-selftest: the shift test passed a miswired spare stage"; exit 1; fi; \
	log=$(SCAN_DIR)/spare_stage_selftest/run.log; \
	grep -E "^chain +$$chain length +[0-9]+: [0-9]+ bits compared, [1-9][0-9]* mismatches" $$log \
	    && [ $$(grep -Ec '^chain .*, 0 mismatches' $$log) -eq 19 ] \
	    || { echo "spare-stage-selftest: the shift test failed, but not on chain $$chain alone"; exit 1; }; \
	echo "spare-stage-selftest: the shift test failed on chain $$chain alone"

# The flag then keeps its value through the core reset, and the STATUS reads
# of the four-state netlist run must fail.
four-state-flag-selftest: export SPARE_FAULT_SCRIPT = $(SPARE_FAULT_TCL)
four-state-flag-selftest: $(FINAL_DIR)/frp.gds $(NETLIST_CELLS)
	$(call spare_fault,flag_reset)
	@if $(call four_state_run,flag_selftest,$(CHECK_SIM_NETLIST),$(NETLIST_LIBRARY),$(CURDIR)/$(SPARE_FAULT)_flag_reset.v); then \
	    echo "four-state-flag-selftest: the check passed a flag without reset"; exit 1; fi
	@grep -E '^after power-on reset: STATUS [0-9a-fA-FxXzZ]+, lost [^0]' $(FOUR_STATE_DIR)/flag_selftest/run.log \
	    || { echo "four-state-flag-selftest: the check failed, but not on the STATUS read"; exit 1; }
	@echo "four-state-flag-selftest: $$(cat $(SPARE_FAULT)_flag_reset.moved) was caught"

# Used spares in the first colour and the nets on their pins in the second.
# The GUI session exits 0 even on a fault, so the picture and the script's
# last line are checked.
spare-picture: $(FINAL_DIR)/frp.gds
	rm -f $(SPARE_PICTURE)
	QT_QPA_PLATFORM=offscreen FRP_PICTURE_DEF=$(FINAL_DIR)/frp.def FRP_PICTURE_FILE=$(SPARE_PICTURE) \
	    timeout 300 openroad -gui -threads 4 -no_init -no_splash scripts/b1_picture.tcl \
	    > $(FINAL_DIR)/spare_picture.log 2>&1 || true
	@tail -1 $(FINAL_DIR)/spare_picture.log
	@[ -s $(SPARE_PICTURE) ] && tail -1 $(FINAL_DIR)/spare_picture.log | grep -q '^picture with'

# ------------------------------------------------------------------------------
# GDS layer comparison
# ------------------------------------------------------------------------------

# Base B0's final GDS is compared with itself and with three faulty copies,
# under B1's held layers. The rule that asks B0's own make for that GDS is in
# b0.mk, which is read after this file, so its path is spelled out here.
LAYER_DIFF_BASE  ?= build/frp_b0/final/frp.gds
LAYER_DIFF_DIR   := $(CHECK_DIR)/layer_diff_selftest
LAYER_DIFF_CASES := same m1 m8 both

# The M1 rectangle lies between the rails of a filler cell at x 66.15 um,
# y 80.01 um. The generator refuses it if any M1 shape, a pin or rail of a
# cell among them, lies within 0.036 um. The M8 shape moved is the southmost
# power strap.
LAYER_DIFF_M1    ?= M1:66.150,80.010,66.168,80.100
LAYER_DIFF_M8    ?= M8:0.4,0
layer_diff_fault  = $(PYTHON_EXE) scripts/gds_fault.py $(LAYER_DIFF_BASE) $(LAYER_DIFF_DIR)/$(1).gds \
                    --layer-map $(LAYER_MAP) $(2) --changed $(LAYER_DIFF_DIR)/$(1).layers \
                    > $(LAYER_DIFF_DIR)/$(1).log 2>&1 || { cat $(LAYER_DIFF_DIR)/$(1).log; exit 1; }

.PHONY: layer-diff-selftest

# The four comparisons run side by side, on two threads each.
layer-diff-selftest: $(LAYER_DIFF_BASE) scripts/layer_diff.py scripts/gds_fault.py
	@rm -rf $(LAYER_DIFF_DIR)
	@mkdir -p $(LAYER_DIFF_DIR)
	@$(call layer_diff_fault,m1,--add $(LAYER_DIFF_M1))
	@$(call layer_diff_fault,m8,--move $(LAYER_DIFF_M8))
	@$(call layer_diff_fault,both,--add $(LAYER_DIFF_M1) --move $(LAYER_DIFF_M8))
	@grep -h '^gds_fault: \(added\|moved\)' $(LAYER_DIFF_DIR)/both.log
	@ln -s $(abspath $(LAYER_DIFF_BASE)) $(LAYER_DIFF_DIR)/same.gds
	@echo none > $(LAYER_DIFF_DIR)/same.layers
	@for copy in $(LAYER_DIFF_CASES); do \
	    { $(PYTHON_EXE) scripts/layer_diff.py $(LAYER_DIFF_BASE) $(LAYER_DIFF_DIR)/$$copy.gds \
	          --layer-map $(LAYER_MAP) $(B1_HELD_LAYERS) --threads 2 \
	          > $(LAYER_DIFF_DIR)/$$copy.txt 2>&1; echo $$? > $(LAYER_DIFF_DIR)/$$copy.status; } & \
	done; wait
	@failed=0; \
	for copy in $(LAYER_DIFF_CASES); do \
	    report=$(LAYER_DIFF_DIR)/$$copy.txt; \
	    status=$$(cat $(LAYER_DIFF_DIR)/$$copy.status); \
	    layers=$$(cat $(LAYER_DIFF_DIR)/$$copy.layers); \
	    if [ $$copy = same ]; then expected=0; verdict=PASS; else expected=1; verdict=FAIL; fi; \
	    if [ "$$status" = $$expected ] && grep -qxF "changed layers: $$layers" $$report \
	        && grep -qxF "held layers changed: $$layers" $$report && grep -qxF "layer_diff: $$verdict" $$report; then \
	        echo "layer-diff-selftest: $$copy: exit $$status, $$verdict, held layers changed: $$layers"; \
	    else \
	        echo "layer-diff-selftest: $$copy: exit $$status, not $$expected with held layers changed: $$layers (see $$report)"; \
	        failed=1; \
	    fi; \
	done; \
	[ $$failed -eq 0 ]

# ------------------------------------------------------------------------------
# core_clk insertion by layout
# ------------------------------------------------------------------------------

# The release layouts and their recorded settings are listed in the
# generator, and each gets the own clock report twice, on the flow's
# extraction and on its sign-off run's. Every other layout is a row of
# INSERTION_KEPT, measured while its build was on disk. A release layout
# whose build or sign-off run is missing stops the table, unless
# INSERTION_WITHOUT names it (release-1.9/final, say). The table then says
# which rows it lacks.
INSERTION_TABLE   ?= runs/d0-insertion.txt
INSERTION_KEPT    ?= runs/d0-insertion-kept.tsv
INSERTION_DIR     ?= $(CHECK_DIR)/insertion
INSERTION_WITHOUT ?=
INSERTION_COPY    := $(SELFTEST_CHECK)/insertion
insertion_table    = python3 scripts/insertion_table.py --work $(1) --kept $(2) --make "$(MAKE)" $(3)

.PHONY: insertion-table insertion-table-selftest

insertion-table:
	@mkdir -p $(INSERTION_DIR)
	@$(call insertion_table,$(INSERTION_DIR),$(INSERTION_KEPT),$(addprefix --without ,$(INSERTION_WITHOUT))) \
	    > $(INSERTION_TABLE).new || { rm -f $(INSERTION_TABLE).new; exit 1; }
	@mv $(INSERTION_TABLE).new $(INSERTION_TABLE)
	@cat $(INSERTION_TABLE)

# Each case must be refused before any report runs. The kept rows are read
# without a column, with a figure that does not parse, with a row one field
# short, and from no file. D0's release layout is read from a stand-in
# folder whose tree stage read a skew bound of 15 ps, against a stand-in
# run whose record holds another hash of its DEF, and from the 1.25 GHz
# grade's build, whose netlist differs from D0's kept rows. The grade's is
# read from a stand-in whose ECO stage had no hold round at FF, and
# against a sign-off run that does not exist. The 1.4 GHz grade's is read
# from a stand-in whose tree stage hung the bank gates one level up, not
# two, and from one whose tree stage put no delay buffer ahead of them, and
# its build is measured as a kept row whose record gives gates hung on the
# upper net. The stand-ins link the release builds' netlists
# and copy their stamps and records.
insertion_case = $(call insertion_table,$(INSERTION_COPY),$(2),$(3)) > $(INSERTION_COPY)/$(1).log 2>&1 \
                     && { echo "insertion-table-selftest: $(1) was tabled"; exit 1; }; \
                 grep -qF $(4) $(INSERTION_COPY)/$(1).log \
                     || { echo "insertion-table-selftest: $(1) failed, but not as expected"; exit 1; }; \
                 echo "insertion-table-selftest: $(1): $$(tail -n 1 $(INSERTION_COPY)/$(1).log)"

insertion_stamp = mkdir -p $(INSERTION_COPY)/$(1)/$(2); \
                  sed $(4) $(3) > $(INSERTION_COPY)/$(1)/$(2)/settings.mk; \
                  ! cmp -s $(3) $(INSERTION_COPY)/$(1)/$(2)/settings.mk \
                      || { echo "insertion-table-selftest: $(1): $(3) was not changed"; exit 1; }; \
                  sha256sum $(abspath $(INSERTION_COPY))/$(1)/$(2)/settings.mk > $(INSERTION_COPY)/$(1)/$(2)/inputs.sha256

insertion-table-selftest:
	@rm -rf $(INSERTION_COPY) && mkdir -p $(INSERTION_COPY)/bound $(INSERTION_COPY)/rounds/cts $(INSERTION_COPY)/run \
	    $(INSERTION_COPY)/early $(INSERTION_COPY)/delay
	@grep -v '^#' $(INSERTION_KEPT) | cut -f 1-25,27 > $(INSERTION_COPY)/column.tsv
	@sed '0,/^d0g-start\t/{/^d0g-start\t/s/^\(.*\t\)290\.8\t/\1290.8ps\t/}' $(INSERTION_KEPT) > $(INSERTION_COPY)/figure.tsv
	@sed '0,/^d0-1\t/{/^d0-1\t/s/\t[^\t]*$$//}' $(INSERTION_KEPT) > $(INSERTION_COPY)/short.tsv
	@! cmp -s $(INSERTION_KEPT) $(INSERTION_COPY)/figure.tsv && ! cmp -s $(INSERTION_KEPT) $(INSERTION_COPY)/short.tsv \
	    || { echo "insertion-table-selftest: a kept copy was not changed"; exit 1; }
	@ln -s $(abspath $(D0_BUILD))/synth $(INSERTION_COPY)/bound/synth
	@$(call insertion_stamp,bound,cts,flow/frp_d0.mk,'s/^FRP_CTS_MAX_SKEW .*/FRP_CTS_MAX_SKEW := 15/')
	@ln -s $(abspath $(D0G_BUILD))/synth $(INSERTION_COPY)/rounds/synth
	@cp $(D0G_BUILD)/cts/inputs.sha256 $(INSERTION_COPY)/rounds/cts/
	@$(call insertion_stamp,rounds,eco,flow/frp_d0_1g25.mk,'/^FRP_ECO_HOLD_CORNERS/d')
	@ln -s $(abspath $(D0H_BUILD))/synth $(INSERTION_COPY)/early/synth
	@$(call insertion_stamp,early,cts,flow/frp_d0_1g4.mk,'s/^FRP_MACRO_CLOCK_EARLY .*/FRP_MACRO_CLOCK_EARLY := BUFx16f_ASAP7_75t_L 1/')
	@sha=$$(sha256sum $(D0_BUILD)/final/frp.def | cut -c 1-64); \
	sed "s/$$sha/$$(echo $$sha | tr 0-9a-f 1-9a-f0)/" $(SIGNOFF_OUT)/$(D0_NAME)/report.json > $(INSERTION_COPY)/run/report.json; \
	! cmp -s $(SIGNOFF_OUT)/$(D0_NAME)/report.json $(INSERTION_COPY)/run/report.json \
	    || { echo "insertion-table-selftest: $(SIGNOFF_OUT)/$(D0_NAME)/report.json holds no hash of the DEF"; exit 1; }
	@$(call insertion_case,column,$(INSERTION_COPY)/column.tsv,,"the columns are not")
	@$(call insertion_case,figure,$(INSERTION_COPY)/figure.tsv,,"tree_ss '290.8ps' is not understood")
	@$(call insertion_case,short,$(INSERTION_COPY)/short.tsv,,"26 fields where 27 are named")
	@$(call insertion_case,no-file,$(INSERTION_COPY)/none.tsv,,"no kept rows at")
	@$(call insertion_case,bound,$(INSERTION_KEPT),--source release-1.7/final=$(INSERTION_COPY)/bound,"read bound 15.0")
	@$(call insertion_case,signoff,$(INSERTION_KEPT),--signoff release-1.7/final=$(abspath $(INSERTION_COPY))/run,"run read another $(D0_BUILD)/final/frp.def")
	@$(call insertion_case,netlist,$(INSERTION_KEPT),--source release-1.7/final=$(D0G_BUILD),"layouts of netlist D0 were synthesized from")
	@$(call insertion_case,rounds,$(INSERTION_KEPT),--source release-1.8/final=$(INSERTION_COPY)/rounds,"read hold rounds None")
	@$(call insertion_case,no-run,$(INSERTION_KEPT),--signoff release-1.8/final=$(D0G_NAME).none,"no sign-off run")
	@$(call insertion_case,early,$(INSERTION_KEPT),--source release-1.10/final=$(INSERTION_COPY)/early,"read macro clock macro_early_1")
	@ln -s $(abspath $(D0H_BUILD))/synth $(INSERTION_COPY)/delay/synth
	@$(call insertion_stamp,delay,cts,flow/frp_d0_1g4.mk,'/^FRP_MACRO_CLOCK_DELAY/d')
	@$(call insertion_case,delay,$(INSERTION_KEPT),--source release-1.10/final=$(INSERTION_COPY)/delay,"read macro delay None")
	@printf 'd0h-x\tfinal\t$(notdir $(D0H_BUILD))\t-\tbuild\tD0H\t714\t40\t80\tgate_up\t-\ttree\t-\n' > $(INSERTION_COPY)/measure.tsv
	@$(call insertion_case,measure,$(INSERTION_KEPT),--measure $(INSERTION_COPY)/measure.tsv,"read macro clock macro_early_2")

# ------------------------------------------------------------------------------
# Peak memory of a run
# ------------------------------------------------------------------------------

# The selftest holds 600 MB in two children of one shell, which exits 3. The
# wrapper must give a peak between 550 MB and 1 GB and pass the status on. A
# copy that sums only the top process must fail the same test, and a copy
# that reads an empty folder in place of /proc must fail its passing command.
# The sign-off runs' make must stop on a peak table without B1's row.
PEAK_MEMORY_DIR  := $(SELFTEST_CHECK)/peak_memory
PEAK_MEMORY_HOLD := python3 -c "import time; block = bytes([1]) * (300 << 20); time.sleep(5)"
PEAK_MEMORY_LOW  := 550
PEAK_MEMORY_HIGH := 1024

peak_memory_tree = python3 $(1) --out $(PEAK_MEMORY_DIR)/$(2).txt -- \
                       bash -c '$(PEAK_MEMORY_HOLD) & $(PEAK_MEMORY_HOLD) & wait; exit 3' \
                       > $(PEAK_MEMORY_DIR)/$(2).log 2>&1; status=$$?; \
                   peak=$$(awk '$$1 == "peak_gb" { printf "%.0f", $$2 * 1024 }' $(PEAK_MEMORY_DIR)/$(2).txt); \
                   echo "peak-memory-selftest: $(2): peak $${peak:-unread} MB, exit $$status"; \
                   [ $$status -eq 3 ] && [ -n "$$peak" ] && [ $$peak -ge $(PEAK_MEMORY_LOW) ] \
                       && [ $$peak -lt $(PEAK_MEMORY_HIGH) ]

.PHONY: peak-memory-selftest

peak-memory-selftest: scripts/peak_memory.py
	@rm -rf $(PEAK_MEMORY_DIR)
	@mkdir -p $(PEAK_MEMORY_DIR)/proc
	@sed 's/^\( *\)stack.extend(children.get(pid, ()))$$/\1pass/' $< > $(PEAK_MEMORY_DIR)/top_only.py
	@sed 's|^PROC = "/proc"$$|PROC = "$(PEAK_MEMORY_DIR)/proc"|' $< > $(PEAK_MEMORY_DIR)/unread.py
	@for copy in top_only unread; do \
	    cmp -s $< $(PEAK_MEMORY_DIR)/$$copy.py && { echo "peak-memory-selftest: the $$copy copy was not changed"; exit 1; }; \
	done; true
	@$(call peak_memory_tree,$<,tree) \
	    || { echo "peak-memory-selftest: the tree was not measured within $(PEAK_MEMORY_LOW) to $(PEAK_MEMORY_HIGH) MB with exit 3"; exit 1; }
	@if $(call peak_memory_tree,$(PEAK_MEMORY_DIR)/top_only.py,top_only); then \
	    echo "peak-memory-selftest: a copy that sums only the top process passed"; exit 1; fi
	@python3 $(PEAK_MEMORY_DIR)/unread.py --out $(PEAK_MEMORY_DIR)/unread.txt -- sleep 2 \
	    > $(PEAK_MEMORY_DIR)/unread.log 2>&1 && { echo "peak-memory-selftest: a run with nothing read passed"; exit 1; }; \
	grep -q '^no resident memory was read in [0-9]* samples, exit 0$$' $(PEAK_MEMORY_DIR)/unread.txt \
	    || { echo "peak-memory-selftest: the unread run failed, but not for want of a reading"; exit 1; }; \
	echo "peak-memory-selftest: unread: $$(tail -n 1 $(PEAK_MEMORY_DIR)/unread.log)"
	@grep -v '^$(B1_NAME) ' $(SIGNOFF_MEMORY) > $(PEAK_MEMORY_DIR)/table.txt
	@if $(MAKE) --no-print-directory -n signoff-runs SIGNOFF_MEMORY=$(PEAK_MEMORY_DIR)/table.txt \
	    > $(PEAK_MEMORY_DIR)/table.log 2>&1; then echo "peak-memory-selftest: a table without $(B1_NAME) was taken"; exit 1; fi
	@grep -q 'no row for $(B1_NAME)\.  Stop\.$$' $(PEAK_MEMORY_DIR)/table.log \
	    || { echo "peak-memory-selftest: make stopped, but not on the missing row"; cat $(PEAK_MEMORY_DIR)/table.log; exit 1; }
	@echo "peak-memory-selftest: table: $$(tail -n 1 $(PEAK_MEMORY_DIR)/table.log)"
	@$(MAKE) --no-print-directory -n signoff-runs > $(PEAK_MEMORY_DIR)/runs.log 2>&1 \
	    || { echo "peak-memory-selftest: the committed table was refused"; cat $(PEAK_MEMORY_DIR)/runs.log; exit 1; }
	@echo "peak-memory-selftest: committed table: $$(head -n 1 $(PEAK_MEMORY_DIR)/runs.log)"
	@echo "peak-memory-selftest: PASS, the tree was measured and the faulty copies failed"
