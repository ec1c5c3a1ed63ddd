# ------------------------------------------------------------------------------
# lp.mk  the low-power revision, laid out anew in release 1.1's outline
# ------------------------------------------------------------------------------

LP_BUILD    := build/frp_lp
LP_NAME     := frp-lp
LP_FILE     := flow/frp_lp.mk
LP_SIGNOFF  := signoff/frp_lp.toml
LP_JSON     := $(LP_BUILD)/design.json
LP_PERIOD   := $(shell sed -n 's/^FRP_CORE_PERIOD *:= *//p' $(LP_FILE))
LP_CHECKS   := build/checks/frp_lp

# The revision's build runs in a make of its own, like the grade's, with its
# own settings file exported to synthesis and every layout stage.
LP_MAKE     := $(MAKE) --no-print-directory BUILD=$(LP_BUILD) DESIGN_JSON=$(LP_JSON) \
               GRADE_SETTINGS=$(LP_FILE) SIGNOFF=$(LP_SIGNOFF) SIGNOFF_NAME=$(LP_NAME)

# ---- Design file -------------------------------------------------------------

# Release 1.1's patched sources and testbench at release 1.1's period
$(LP_JSON): $(ECO1_JSON) flow/grade_json.py $(LP_FILE)
	@mkdir -p $(dir $@)
	python3 flow/grade_json.py $(ECO1_JSON) $(LP_PERIOD) > $@

# ---- Stages ------------------------------------------------------------------

LP_STAGES := synth floorplan place cts route eco gds place-gate check-floorplan \
             early equivalence own-checks views check-views bench

.PHONY: $(addprefix lp-,$(LP_STAGES)) lp-ci-signoff lp-picture

$(addprefix lp-,$(LP_STAGES)): lp-%: $(LP_JSON)
	$(LP_MAKE) $* CHECK_DIR=$(LP_CHECKS) BENCH_DIR=$(LP_BUILD)/bench \
	    FRP_COPY_DIR=$(LP_CHECKS)/selftest

# ---- Picture -----------------------------------------------------------------

lp-picture: $(LP_JSON)
	$(LP_MAKE) routed-picture FRP_PICTURE_NAME=frp_lp_routed.png

# ---- Continuous integration --------------------------------------------------

LP_CI_CHECKS ?= lock,design,bench

lp-ci-signoff: $(LP_JSON)
	signoff run $(LP_SIGNOFF) --only $(LP_CI_CHECKS) --out $(SIGNOFF_OUT)/$(LP_NAME).ci -j $(SIGNOFF_JOBS)

ifeq ($(BUILD),$(RELEASE_BUILD))
views: lp-views
endif

# ---- Clock gates in the routed layout -------------------------------------------

# Highlighting needs the GUI's selection, so the picture is drawn by a GUI
# session on the offscreen platform, which the script's last line closes.
.PHONY: lp-gate-picture

lp-gate-picture: $(LP_JSON)
	$(LP_MAKE) gds
	QT_QPA_PLATFORM=offscreen FRP_BUILD=$(LP_BUILD) openroad -gui -threads 4 -no_init -no_splash \
	    scripts/gate_picture.tcl > $(LP_BUILD)/final/gate_picture.log 2>&1
	@tail -1 $(LP_BUILD)/final/gate_picture.log

# ---- Abstract against release 1.1's -----------------------------------------------

# The revision replaces release 1.1 in its outline and pins, so its LEF must
# equal release 1.1's byte for byte. The selftest's copy with one pin moved
# by a track must differ.
.PHONY: lp-lef-check

lp-lef-check: $(LP_JSON)
	$(MAKE) --no-print-directory eco1-views
	$(LP_MAKE) views check-views-selftest CHECK_DIR=$(LP_CHECKS) FRP_COPY_DIR=$(LP_CHECKS)/selftest
	cmp $(LP_BUILD)/views/frp.lef $(ECO1_BUILD)/views/frp.lef
	@if cmp -s $(LP_BUILD)/views/selftest/moved_pin.lef $(ECO1_BUILD)/views/frp.lef; then \
	    echo "lp-lef-check: a LEF with a moved pin compared equal"; exit 1; fi
	@echo "lp-lef-check: the revision's LEF equals release 1.1's, and a moved pin is told apart"

# ---- Registers by gate ------------------------------------------------------------

# Every register of the revision behind its gate or on its free-running
# clock, with the clock port that its clock pin traces to in the layout
# netlist. The count must equal release 1.1's. The report and its selftest
# also run alone on the built files.
.PHONY: lp-register-groups lp-register-groups-report lp-register-groups-selftest

REGISTER_GROUPS     ?= scripts/register_groups.py
REGISTER_GROUPS_DIR ?= $(LP_BUILD)/reports
REGISTER_SELFTEST   := $(REGISTER_GROUPS_DIR)/register_groups_selftest
LP_REGISTERS        := $(LP_BUILD)/synth/registers.tsv
LP_NETLIST          := $(LP_BUILD)/final/frp.v
KIT_LEF_DIR         := $(FLOW_HOME)/platforms/asap7/lef
REGISTER_LEFS       := $(wildcard $(KIT_LEF_DIR)/asap7sc7p5t_28_*_1x_220121a.lef) $(KIT_LEF_DIR)/fakeregfile_128x64.lef
REFERENCE_REGISTERS  = $$(grep -vc '^\#' $(ECO1_BUILD)/synth/registers.tsv)

# $(call register_groups,REGISTERS,NETLIST,COUNT,REPORT)
register_groups = python3 $(REGISTER_GROUPS) --registers $(1) --netlist $(2) --lef $(REGISTER_LEFS) \
                  --expect $(3) --report $(4)

lp-register-groups: $(LP_JSON)
	$(LP_MAKE) synth gds
	$(MAKE) --no-print-directory eco1-synth
	$(MAKE) --no-print-directory lp-register-groups-report lp-register-groups-selftest

lp-register-groups-report:
	@mkdir -p $(REGISTER_GROUPS_DIR)
	$(call register_groups,$(LP_REGISTERS),$(LP_NETLIST),$(REFERENCE_REGISTERS),$(REGISTER_GROUPS_DIR)/register_groups.rpt)

# Three copies of the inputs. A count one over release 1.1's must fail on
# the count. A core_clk register renamed into lane 2 must stay on core_clk,
# where a rule by name would put it on rx_clk2. A register of filter 0
# clocked from the tree under filter 1's control gate must fail on its gate.
REGISTER_MOVED      := u_core_reset_sync.stage1_q
REGISTER_MOVED_NAME := gen_lane[2].u_lane_rx.stage1_q
REGISTER_REWIRED    := gen_filter[0].u_filter.control_enable
REGISTER_DONOR      := gen_filter[1].u_filter.control_enable

lp-register-groups-selftest:
	@mkdir -p $(REGISTER_SELFTEST)
	@if $(call register_groups,$(LP_REGISTERS),$(LP_NETLIST),$$(( $(REFERENCE_REGISTERS) + 1 )),$(REGISTER_SELFTEST)/count.rpt) \
	    > $(REGISTER_SELFTEST)/count.log 2>&1; \
	then echo "lp-register-groups-selftest: a count one over release 1.1's passed"; exit 1; fi
	@grep -q 'where the reference build has' $(REGISTER_SELFTEST)/count.log \
	    || { echo "lp-register-groups-selftest: the check failed, but not on the count"; exit 1; }
	@echo "lp-register-groups-selftest: a count one over release 1.1's was caught"

	@sed 's/$(subst .,\.,$(REGISTER_MOVED))/$(REGISTER_MOVED_NAME)/g' $(LP_REGISTERS) > $(REGISTER_SELFTEST)/moved.tsv
	@sed 's/$(subst .,\.,$(REGISTER_MOVED))/$(REGISTER_MOVED_NAME)/g' $(LP_NETLIST) > $(REGISTER_SELFTEST)/moved.v
	@grep -qF '$(REGISTER_MOVED_NAME)$$_DFF_P_' $(REGISTER_SELFTEST)/moved.tsv && grep -qF '\$(REGISTER_MOVED_NAME)$$_DFF_P_ ' $(REGISTER_SELFTEST)/moved.v \
	    || { echo "lp-register-groups-selftest: $(REGISTER_MOVED) was not renamed"; exit 1; }
	@$(call register_groups,$(REGISTER_SELFTEST)/moved.tsv,$(REGISTER_SELFTEST)/moved.v,$(REFERENCE_REGISTERS),$(REGISTER_SELFTEST)/moved.rpt) \
	    > $(REGISTER_SELFTEST)/moved.log 2>&1 \
	    || { echo "lp-register-groups-selftest: the renamed copy failed (see $(REGISTER_SELFTEST)/moved.log)"; exit 1; }
	@clock=$$(awk -F'\t' -v name='$(REGISTER_MOVED_NAME)' '$$1 == "free-running" { count = split($$5, members, " "); \
	    for (position = 1; position <= count; position++) if (members[position] == name) print $$3 }' $(REGISTER_SELFTEST)/moved.rpt); \
	[ "$$clock" = core_clk ] \
	    || { echo "lp-register-groups-selftest: $(REGISTER_MOVED_NAME), clocked by core_clk, was put on '$$clock'"; exit 1; }; \
	echo "lp-register-groups-selftest: $(REGISTER_MOVED) renamed $(REGISTER_MOVED_NAME) stayed on core_clk"

	@REWIRED='\$(REGISTER_REWIRED)$$_SDFF_PP0_ ' DONOR='\$(REGISTER_DONOR)$$_SDFF_PP0_ ' awk ' \
	    NR == FNR { if (index($$0, ENVIRON["DONOR"]) && match($$0, /\.CLK\([^)]*\)/)) clock = substr($$0, RSTART, RLENGTH); next } \
	    index($$0, ENVIRON["REWIRED"]) && clock != "" { sub(/\.CLK\([^)]*\)/, clock); rewired++ } { print } \
	    END { exit rewired != 1 }' $(LP_NETLIST) $(LP_NETLIST) > $(REGISTER_SELFTEST)/rewired.v \
	    || { echo "lp-register-groups-selftest: the clock pin of $(REGISTER_REWIRED) was not moved"; exit 1; }
	@if $(call register_groups,$(LP_REGISTERS),$(REGISTER_SELFTEST)/rewired.v,$(REFERENCE_REGISTERS),$(REGISTER_SELFTEST)/rewired.rpt) \
	    > $(REGISTER_SELFTEST)/rewired.log 2>&1; \
	then echo "lp-register-groups-selftest: a register under another filter's gate passed"; exit 1; fi
	@grep -qF 'register $(REGISTER_REWIRED) traces to $(subst control_enable,u_control_gate.u_cell,$(REGISTER_DONOR)),' \
	    $(REGISTER_SELFTEST)/rewired.log \
	    || { echo "lp-register-groups-selftest: the check failed, but not on the gate of $(REGISTER_REWIRED)"; exit 1; }
	@echo "lp-register-groups-selftest: $(REGISTER_REWIRED) under filter 1's gate was caught"

# ---- Gates at their registers -----------------------------------------------------

.PHONY: lp-gate-placement

lp-gate-placement: $(LP_JSON)
	$(LP_MAKE) gds
	python3 scripts/gate_placement.py --netlist $(LP_BUILD)/final/frp.v --def $(LP_BUILD)/final/frp.def
