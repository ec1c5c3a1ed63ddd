# ------------------------------------------------------------------------------
# flow.mk  floorplan, placement, floorplan checks and pictures
# ------------------------------------------------------------------------------

FLOW_BUILD    := $(BUILD)
FLOORPLAN_DIR := $(FLOW_BUILD)/floorplan
PLACE_DIR     := $(FLOW_BUILD)/place
FLOW_NETLIST  := $(FLOW_BUILD)/synth/frp.v
FLOW_SDC      := constraints/frp_func.sdc
OPENROAD      := openroad -threads 8 -no_init -no_splash -exit

export FRP_BUILD   = $(FLOW_BUILD)
export FRP_NETLIST = $(FLOW_NETLIST)
export FRP_SDC     = $(FLOW_SDC)

FLOORPLAN_INPUTS := $(FLOW_NETLIST) $(FLOW_SDC) tools/pnr.mk flow/config.tcl flow/setup.tcl \
                    flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl $(GRADE_SETTINGS) $(FRP_PIN_TABLE)
PLACE_INPUTS     := $(FLOORPLAN_DIR)/frp_floorplan.odb $(FLOW_SDC) tools/pnr.mk flow/config.tcl \
                    flow/setup.tcl flow/place.tcl flow/scan.tcl flow/spares.tcl $(GRADE_SETTINGS)

.PHONY: floorplan place check-floorplan check-floorplan-selftest pictures

floorplan: $(FLOORPLAN_DIR)/frp_floorplan.odb
place: $(PLACE_DIR)/frp_placed.def

# Stage rules exist only for the builds that the flow lays out, so that an
# ECO's build, which starts from a routed database, has no rules of its own
# for the same files.
ifneq ($(filter $(BUILD),$(LAYOUT_BUILDS)),)

# ---- Content stamps ----------------------------------------------------------

$(FLOORPLAN_DIR)/inputs.sha256: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$@,$(FLOORPLAN_INPUTS),$(PNR))

$(PLACE_DIR)/inputs.sha256: $(PLACE_INPUTS) FORCE
	$(call stamp,$@,$(PLACE_INPUTS),$(PNR))

# ---- Stages ------------------------------------------------------------------

$(FLOORPLAN_DIR)/frp_floorplan.odb: $(FLOORPLAN_DIR)/inputs.sha256
	$(PNR) flow/floorplan.tcl > $(FLOORPLAN_DIR)/floorplan.log 2>&1 \
	    || { tail -20 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }

$(PLACE_DIR)/frp_placed.def: $(PLACE_DIR)/inputs.sha256
	$(PNR) flow/place.tcl > $(PLACE_DIR)/place.log 2>&1 \
	    || { tail -20 $(PLACE_DIR)/place.log; exit 1; }
	@cat $(PLACE_DIR)/timing_summary.rpt

endif

# ---- Checks ------------------------------------------------------------------

check-floorplan: $(PLACE_DIR)/frp_placed.def
	$(PNR) scripts/check_floorplan.tcl > $(PLACE_DIR)/check_floorplan.log 2>&1 \
	    || { cat $(PLACE_DIR)/check_floorplan.rpt; exit 1; }
	@tail -1 $(PLACE_DIR)/check_floorplan.rpt

# The check must fail on a copy of the placed design with one low macro
# mirrored about the x axis, and on a netlist that lost half its unnamed
# cells, each on that item.
SELFTEST_DIR := $(PLACE_DIR)/selftest

check-floorplan-selftest: $(PLACE_DIR)/frp_placed.def
	@mkdir -p $(SELFTEST_DIR)
	awk '!done && /fakeregfile_128x64 \+ FIXED .* N ;$$/ { sub(/ N ;$$/, " FS ;"); done = 1 } { print }' \
	    $< > $(SELFTEST_DIR)/flipped_macro.def
	@if cmp -s $< $(SELFTEST_DIR)/flipped_macro.def; then echo "selftest: no macro was flipped"; exit 1; fi
	@if FRP_CHECK_DEF=$(SELFTEST_DIR)/flipped_macro.def FRP_CHECK_REPORT=$(SELFTEST_DIR)/check_floorplan.rpt \
	    $(PNR) scripts/check_floorplan.tcl > $(SELFTEST_DIR)/check_floorplan.log 2>&1; then \
	    echo "selftest: the check passed a flipped macro"; exit 1; fi
	@grep -E "^orientation low bank [0-9] +MX +R0 +FAIL" $(SELFTEST_DIR)/check_floorplan.rpt \
	    || { echo "selftest: the check failed, but not on the flipped macro"; exit 1; }
	@echo "check-floorplan-selftest: the flipped macro was caught"
	awk '/^ *[A-Za-z0-9_]+ +_[0-9]*[0-4]_ *\($$/ { skip = 1 } !skip { print } skip && /^ *\);/ { skip = 0 }' \
	    $(FLOW_NETLIST) > $(SELFTEST_DIR)/thinned_netlist.v
	@if FRP_NETLIST=$(SELFTEST_DIR)/thinned_netlist.v FRP_CHECK_REPORT=$(SELFTEST_DIR)/check_thinned.rpt \
	    $(PNR) scripts/check_floorplan.tcl > $(SELFTEST_DIR)/check_thinned.log 2>&1; then \
	    echo "selftest: the check passed a netlist that fills too little of the core"; exit 1; fi
	@grep -E "^utilization at floorplan +0\.[0-9]+ +0\.[0-9]+ to 0\.[0-9]+ +FAIL" $(SELFTEST_DIR)/check_thinned.rpt \
	    || { echo "selftest: the check failed, but not on the utilization"; exit 1; }
	@echo "check-floorplan-selftest: the thinned netlist was caught"

# ---- Pictures ----------------------------------------------------------------

pictures: $(PLACE_DIR)/frp_placed.def
	QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/picture.tcl

# ------------------------------------------------------------------------------
# Clock trees, routing, ECO and GDS
# ------------------------------------------------------------------------------

SHIFT_SDC := constraints/frp_shift.sdc
CTS_DIR   := $(FLOW_BUILD)/cts
ROUTE_DIR := $(FLOW_BUILD)/route
ECO_DIR   := $(FLOW_BUILD)/eco
FINAL_DIR := $(FLOW_BUILD)/final

CTS_INPUTS   := $(PLACE_DIR)/frp_placed.odb $(FLOW_SDC) tools/pnr.mk flow/config.tcl flow/setup.tcl \
                flow/reports.tcl flow/scan.tcl flow/cts.tcl $(GRADE_SETTINGS)
ROUTE_INPUTS := $(CTS_DIR)/frp_cts.odb $(FLOW_SDC) tools/pnr.mk flow/config.tcl flow/setup.tcl \
                flow/reports.tcl flow/route.tcl $(GRADE_SETTINGS)
ECO_INPUTS   := $(ROUTE_DIR)/frp_routed.odb $(ROUTE_DIR)/frp_routed.spef $(FLOW_SDC) $(SHIFT_SDC) \
                tools/pnr.mk flow/config.tcl flow/setup.tcl flow/reports.tcl flow/eco.tcl $(GRADE_SETTINGS)
FINAL_INPUTS := $(ECO_DIR)/frp_eco.odb tools/pnr.mk flow/config.tcl flow/finish.tcl $(GRADE_SETTINGS)

.PHONY: cts route eco gds routed-picture

cts: $(CTS_DIR)/frp_cts.odb
route: $(ROUTE_DIR)/frp_routed.odb
eco: $(ECO_DIR)/frp_eco.odb
gds: $(FINAL_DIR)/frp.gds

ifneq ($(filter $(BUILD),$(LAYOUT_BUILDS)),)

# ---- Content stamps ----------------------------------------------------------

$(CTS_DIR)/inputs.sha256: $(CTS_INPUTS) FORCE
	$(call stamp,$@,$(CTS_INPUTS),$(PNR))

$(ROUTE_DIR)/inputs.sha256: $(ROUTE_INPUTS) FORCE
	$(call stamp,$@,$(ROUTE_INPUTS),$(PNR))

$(ECO_DIR)/inputs.sha256: $(ECO_INPUTS) FORCE
	$(call stamp,$@,$(ECO_INPUTS),$(PNR))

$(FINAL_DIR)/inputs.sha256: $(FINAL_INPUTS) FORCE
	$(call stamp,$@,$(FINAL_INPUTS),$(PNR) $(PYTHON_EXE))

# ---- Stages ------------------------------------------------------------------

# Each stage writes its database together with the files named beside it.
$(PLACE_DIR)/frp_placed.odb: $(PLACE_DIR)/frp_placed.def ;
$(ROUTE_DIR)/frp_routed.spef: $(ROUTE_DIR)/frp_routed.odb ;

$(CTS_DIR)/frp_cts.odb: $(CTS_DIR)/inputs.sha256
	$(PNR) flow/cts.tcl > $(CTS_DIR)/cts.log 2>&1 \
	    || { tail -20 $(CTS_DIR)/cts.log; exit 1; }
	@cat $(CTS_DIR)/clock_tree.rpt $(CTS_DIR)/timing_summary.rpt

$(ROUTE_DIR)/frp_routed.odb: $(ROUTE_DIR)/inputs.sha256
	$(PNR) flow/route.tcl > $(ROUTE_DIR)/route.log 2>&1 \
	    || { tail -20 $(ROUTE_DIR)/route.log; exit 1; }
	@cat $(ROUTE_DIR)/timing_summary.rpt

# The functional round reads the routed database; the shift round reads
# what the first one wrote. A build may add hold rounds at one corner each
# (FRP_ECO_HOLD_CORNERS), both modes, on what the shift round wrote.
$(ECO_DIR)/frp_eco.odb: $(ECO_DIR)/inputs.sha256
	$(PNR) flow/eco.tcl > $(ECO_DIR)/eco_func.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/eco_func.log; exit 1; }
	FRP_ECO_MODE=shift FRP_ECO_SDC=$(SHIFT_SDC) FRP_ECO_SOURCE=$@ FRP_ECO_SPEF=$(ECO_DIR)/frp_eco.spef \
	    $(PNR) flow/eco.tcl > $(ECO_DIR)/eco_shift.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/eco_shift.log; exit 1; }
	@for corner in $(FRP_ECO_HOLD_CORNERS); do for mode in func shift; do \
	    FRP_ECO_MODE=$$mode FRP_ECO_ROUND=$${mode}_$$corner FRP_CORNER_LIST="$$corner $$(echo $$corner | tr a-z A-Z)" \
	    FRP_ECO_SDC=$$([ $$mode = func ] && echo $(FLOW_SDC) || echo $(SHIFT_SDC)) FRP_ECO_SOURCE=$@ FRP_ECO_SPEF=$(ECO_DIR)/frp_eco.spef \
	        $(PNR) flow/eco.tcl > $(ECO_DIR)/eco_$${mode}_$$corner.log 2>&1 \
	        || { tail -20 $(ECO_DIR)/eco_$${mode}_$$corner.log; exit 1; }; \
	done; done
	@grep -h "^mode\|violations\|slack before\|slack after\|unchanged" $(ECO_DIR)/eco_func.rpt $(ECO_DIR)/eco_shift.rpt \
	    $(foreach corner,$(FRP_ECO_HOLD_CORNERS),$(ECO_DIR)/eco_func_$(corner).rpt $(ECO_DIR)/eco_shift_$(corner).rpt)

$(FINAL_DIR)/frp.gds: $(FINAL_DIR)/inputs.sha256
	$(PNR) flow/finish.tcl > $(FINAL_DIR)/finish.log 2>&1 \
	    || { tail -20 $(FINAL_DIR)/finish.log; exit 1; }
	@tail -1 $(FINAL_DIR)/finish.log

endif

# ---- Routed picture ----------------------------------------------------------

routed-picture: $(FINAL_DIR)/frp.gds
	QT_QPA_PLATFORM=offscreen FRP_PICTURE_MODE=routed FRP_PICTURE_DEF=$(FINAL_DIR)/frp.def \
	    $(OPENROAD) scripts/picture.tcl

# ---- Hand-off views ------------------------------------------------------------

# Each mode and corner is written in a session of its own. The lane offset
# report joins them, with every capture flop listed. FRP_BUILD on the make
# command line names another build with the same folders (final, eco,
# views), such as an ECO's, whose final layout is made elsewhere.
VIEWS_BUILD   := $(FRP_BUILD)
VIEWS_DIR     := $(VIEWS_BUILD)/views
VIEW_SESSIONS := func-ss func-tt func-ff shift-ss shift-tt shift-ff

.PHONY: views

views: $(VIEWS_BUILD)/final/frp.gds
	@mkdir -p $(VIEWS_DIR)
	@for session in $(VIEW_SESSIONS); do \
	    mode=$${session%-*}; corner=$${session#*-}; \
	    FRP_VIEW_MODE=$$mode FRP_VIEW_CORNER=$$corner $(PNR) flow/views.tcl > $(VIEWS_DIR)/views_$$session.log 2>&1 \
	        || { tail -20 $(VIEWS_DIR)/views_$$session.log; exit 1; }; \
	    tail -1 $(VIEWS_DIR)/views_$$session.log; \
	done
	@for corner in ss ff; do \
	    FRP_CHECK_CORNER=$$corner FRP_REPORT_DIR=$(VIEWS_DIR) FRP_LANE_FLOPS=1 \
	        FRP_CHECK_DB=$(VIEWS_BUILD)/final/frp.odb FRP_CHECK_STAGE=final \
	        FRP_CHECK_SPEF=$(VIEWS_BUILD)/eco/frp_eco.spef \
	        $(PNR) scripts/lane_offset.tcl > $(VIEWS_DIR)/lane_offset_$$corner.log 2>&1 \
	        || { tail -20 $(VIEWS_DIR)/lane_offset_$$corner.log; exit 1; }; \
	    tail -1 $(VIEWS_DIR)/lane_offset_$$corner.rpt; \
	done
	@ls $(VIEWS_DIR)

# Every port must stand in the LEF, the netlist and each Liberty view with
# its direction, and the LEF must match the layout's size and pin places.
# Every arc of each Liberty view must equal flat timing of its mode and
# corner within 1 ps or 1%, and each port with a delay in the mode's
# constraints must have the arcs that flat timing gives it. Pulse widths
# are compared with flat timing read without the clock tree's reconvergence
# credit, as the model counts them, and the report notes the credit.
.PHONY: check-views check-views-selftest

check-views: views
	FRP_VIEWS_DIR=$(VIEWS_DIR) $(PNR) scripts/check_views.tcl > $(VIEWS_DIR)/check_views.log 2>&1 \
	    || { cat $(VIEWS_DIR)/check_views.rpt; exit 1; }
	@tail -1 $(VIEWS_DIR)/check_views.rpt
	@failed=0; \
	for session in $(VIEW_SESSIONS); do \
	    mode=$${session%-*}; corner=$${session#*-}; report=$(VIEWS_DIR)/check_liberty_$${mode}_$$corner.rpt; \
	    FRP_VIEWS_DIR=$(VIEWS_DIR) FRP_CHECK_MODE=$$mode FRP_CHECK_CORNER=$$corner \
	        $(PNR) scripts/check_liberty.tcl > $(VIEWS_DIR)/check_liberty_$${mode}_$$corner.log 2>&1 || failed=1; \
	    if [ -f $$report ]; then grep "^# outside" $$report | head -20; tail -1 $$report; \
	    else echo "check_liberty $$mode $$corner: no report"; failed=1; fi; \
	done; \
	[ $$failed -eq 0 ]

# The selftest moves one pin of a LEF copy by one track. In copies of the
# func SS view it raises the first entry of one lane hold table by 10 ps,
# and every entry of one late trigger clock-to-output table by 10 ps. Each
# copy must fail on its change alone, and an unchanged copy must pass.
SELFTEST_VIEWS := $(VIEWS_DIR)/selftest
check_copy = FRP_VIEWS_DIR=$(VIEWS_DIR) FRP_VIEWS_LIB=$(SELFTEST_VIEWS)/$(1).lib \
             FRP_VIEWS_REPORT=$(SELFTEST_VIEWS)/$(1).rpt $(PNR) scripts/check_liberty.tcl \
             > $(SELFTEST_VIEWS)/$(1).log 2>&1
caught_alone = grep -qF "\# outside: $(2): view" $(SELFTEST_VIEWS)/$(1).rpt \
               && [ "$$(grep -c '^\# outside' $(SELFTEST_VIEWS)/$(1).rpt)" -eq 1 ]

check-views-selftest: views
	@mkdir -p $(SELFTEST_VIEWS)
	awk '/^  PIN trigger\[0\]/ { moving = 1 } moving && /^ *RECT / { $$2 = sprintf("%.3f", $$2 + 0.048); $$4 = sprintf("%.3f", $$4 + 0.048); moving = 0 } { print }' \
	    $(VIEWS_DIR)/frp.lef > $(SELFTEST_VIEWS)/moved_pin.lef
	@if cmp -s $(VIEWS_DIR)/frp.lef $(SELFTEST_VIEWS)/moved_pin.lef; then echo "selftest: no pin was moved"; exit 1; fi
	@if FRP_VIEWS_DIR=$(VIEWS_DIR) FRP_VIEWS_LEF=$(SELFTEST_VIEWS)/moved_pin.lef FRP_VIEWS_REPORT=$(SELFTEST_VIEWS)/check_views.rpt \
	    $(PNR) scripts/check_views.tcl > $(SELFTEST_VIEWS)/check_views.log 2>&1; then \
	    echo "selftest: the check passed a moved pin"; exit 1; fi
	@grep -E "^LEF pins off their DEF place +1 +0 +FAIL" $(SELFTEST_VIEWS)/check_views.rpt \
	    || { echo "selftest: the check failed, but not on the moved pin alone"; exit 1; }
	@echo "check-views-selftest: the moved pin was caught"
	cp $(VIEWS_DIR)/frp_func_ss.lib $(SELFTEST_VIEWS)/unchanged.lib
	@$(call check_copy,unchanged) \
	    || { echo "selftest: the check failed an unchanged copy"; cat $(SELFTEST_VIEWS)/unchanged.rpt; exit 1; }
	@tail -1 $(SELFTEST_VIEWS)/unchanged.rpt
	awk '/pin\("rx_data1\[5\]"\)/ { found = 1 } found && /values\("/ { sub(/values\("/, "values(\"10+"); found = 0 } { print }' \
	    $(VIEWS_DIR)/frp_func_ss.lib | awk '{ if (match($$0, /values\("10\+[-0-9.]+/)) { value = substr($$0, RSTART + 11, RLENGTH - 11); \
	    sub(/values\("10\+[-0-9.]+/, sprintf("values(\"%.2f", value + 10)) } print }' > $(SELFTEST_VIEWS)/changed_lane_arc.lib
	@if cmp -s $(VIEWS_DIR)/frp_func_ss.lib $(SELFTEST_VIEWS)/changed_lane_arc.lib; then echo "selftest: no lane arc was changed"; exit 1; fi
	@if $(call check_copy,changed_lane_arc); then echo "selftest: the check passed a changed lane arc"; exit 1; fi
	@$(call caught_alone,changed_lane_arc,rx_data1[5] rx_clk1 hold_rising late rise_constraint) \
	    || { echo "selftest: the check failed, but not on the changed lane arc alone"; cat $(SELFTEST_VIEWS)/changed_lane_arc.rpt; exit 1; }
	@tail -1 $(SELFTEST_VIEWS)/changed_lane_arc.rpt
	@echo "check-views-selftest: the changed lane arc was caught"
	awk 'index($$0, "pin(\"trigger[3]\")") { pin = 1 } \
	     pin && /^ *timing\(\)/ { early = 0 } \
	     pin && /sdf_cond/ { early = 1 } \
	     pin && !early && /cell_rise\(/ { table = 1; pin = 0; print; next } \
	     table && /\}/ { table = 0 } \
	     table { count = split($$0, part, "\""); size = split(part[2], value, ","); row = ""; \
	             for (i = 1; i <= size; i++) row = row (i > 1 ? "," : "") sprintf("%.2f", value[i] + 10); \
	             part[2] = row; $$0 = part[1]; for (i = 2; i <= count; i++) $$0 = $$0 "\"" part[i] } \
	     { print }' $(VIEWS_DIR)/frp_func_ss.lib > $(SELFTEST_VIEWS)/changed_core_arc.lib
	@if cmp -s $(VIEWS_DIR)/frp_func_ss.lib $(SELFTEST_VIEWS)/changed_core_arc.lib; then echo "selftest: no core-port arc was changed"; exit 1; fi
	@if $(call check_copy,changed_core_arc); then echo "selftest: the check passed a changed core-port arc"; exit 1; fi
	@$(call caught_alone,changed_core_arc,trigger[3] core_clk rising_edge late cell_rise) \
	    || { echo "selftest: the check failed, but not on the changed core-port arc alone"; cat $(SELFTEST_VIEWS)/changed_core_arc.rpt; exit 1; }
	@tail -1 $(SELFTEST_VIEWS)/changed_core_arc.rpt
	@echo "check-views-selftest: the changed core-port arc was caught"

# ---- Final floorplan and scan check ------------------------------------------

# The same check on the final layout, with the chains as the clock tree
# stage ordered them. A listing with two stages of chain 5 swapped must fail
# on the chain links.
check-final-floorplan: $(FINAL_DIR)/frp.gds
	FRP_CHECK_DEF=$(FINAL_DIR)/frp.def FRP_CHECK_CHAINS=$(CTS_DIR)/scan_chains.txt \
	    FRP_CHECK_REPORT=$(FINAL_DIR)/check_floorplan.rpt \
	    $(PNR) scripts/check_floorplan.tcl > $(FINAL_DIR)/check_floorplan.log 2>&1 \
	    || { cat $(FINAL_DIR)/check_floorplan.rpt; exit 1; }
	@tail -1 $(FINAL_DIR)/check_floorplan.rpt

check-final-floorplan-selftest: $(FINAL_DIR)/frp.gds
	@mkdir -p $(FINAL_DIR)/selftest
	awk '$$1 == 5 && $$2 == 11 { held = $$0; next } { print } $$1 == 5 && $$2 == 12 { print held }' \
	    $(CTS_DIR)/scan_chains.txt > $(FINAL_DIR)/selftest/swapped_chains.txt
	@if FRP_CHECK_DEF=$(FINAL_DIR)/frp.def FRP_CHECK_CHAINS=$(FINAL_DIR)/selftest/swapped_chains.txt \
	    FRP_CHECK_REPORT=$(FINAL_DIR)/selftest/check_floorplan.rpt \
	    $(PNR) scripts/check_floorplan.tcl > $(FINAL_DIR)/selftest/check_floorplan.log 2>&1; then \
	    echo "selftest: the check passed a listing with two stages swapped"; exit 1; fi
	@grep -E "^chain links broken +[1-9]" $(FINAL_DIR)/selftest/check_floorplan.rpt \
	    || { echo "selftest: the check failed, but not on the chain links"; exit 1; }
	@echo "check-final-floorplan-selftest: the swapped stages were caught"

.PHONY: check-final-floorplan check-final-floorplan-selftest

# ---- Placement gate ----------------------------------------------------------

# The flow stops on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply pin.
UNMATCHED := \[WARNING STA-0(349|363|366|473)\]|(pin|port|instance|clock|net|cell) '[^']*' not found

place-gate: $(PLACE_DIR)/frp_placed.def
	$(PNR) flow/gate.tcl > $(PLACE_DIR)/gate.log 2>&1 || { tail -30 $(PLACE_DIR)/gate.log; exit 1; }
	@if grep -E "$(UNMATCHED)" $(PLACE_DIR)/gate.log; then echo "place-gate: a constraint matches nothing"; exit 1; fi
	@tail -1 $(PLACE_DIR)/gate.rpt

# The gate must fail on constraints with one exception that matches nothing.
place-gate-selftest: $(PLACE_DIR)/frp_placed.def
	@mkdir -p $(SELFTEST_DIR)
	cp $(FLOW_SDC) $(SELFTEST_DIR)/unmatched.sdc
	echo 'set_false_path -to [get_pins no_such_register/D]' >> $(SELFTEST_DIR)/unmatched.sdc
	@if FRP_SDC=$(SELFTEST_DIR)/unmatched.sdc $(PNR) flow/gate.tcl > $(SELFTEST_DIR)/gate.log 2>&1 \
	    && ! grep -Eq "$(UNMATCHED)" $(SELFTEST_DIR)/gate.log; then \
	    echo "place-gate-selftest: the gate passed an unmatched constraint"; exit 1; fi
	@echo "place-gate-selftest: the unmatched constraint was caught"

.PHONY: place-gate place-gate-selftest
