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

# ---- Spare islands -----------------------------------------------------------

# The island table, the reach of the spares and the identification pairs,
# which must read 16'h1600. The report takes a spare's kind from its name,
# so each SDFHx1 spare flop must hold CLK, D, SE and SI on its own tie net.
# The selftest moves the SI pin of one spare flop and the SE pin of another
# onto a neighbour's tie net, pulls one pair 20 um apart, and asks for
# 16'h1601. Each must fail on its own fault alone. The targets of this
# section read C0's finished layout and never build it (make c0-gds does).
C0_SPARE_REPORT := $(C0_BUILD)/reports/spare_report.rpt
C0_SPARE_COPY   := $(C0_CHECKS)/selftest
C0_MOVED_TIES   := spare_07_flop_1:SI:spare_07_flop_0 spare_L2_flop_1:SE:spare_L2_flop_0
c0_spare_report  = $(call spare_report,$(1),$(2),$(3)) --ident $(4)

.PHONY: c0-spare-report c0-spare-report-selftest c0-spare-picture c0-handoff-notes

c0-spare-report: $(C0_BUILD)/final/frp.gds
	@mkdir -p $(dir $(C0_SPARE_REPORT))
	$(call c0_spare_report,$(C0_BUILD)/final/frp.v,$(C0_BUILD)/final/frp.def,$(C0_SPARE_REPORT),$(C0_IDENT))

c0-spare-report-selftest: $(C0_BUILD)/final/frp.gds
	@mkdir -p $(C0_SPARE_COPY)
	@for move in $(C0_MOVED_TIES); do \
	    IFS=: read -r spare pin donor <<< "$$move"; copy=$(C0_SPARE_COPY)/moved_$${spare}_$$pin; \
	    sed -e "s/^\( *\.$$pin(\)$${spare}_tied\( *)\)/\1$${donor}_tied\2/" $(C0_BUILD)/final/frp.v > $$copy.v; \
	    if cmp -s $(C0_BUILD)/final/frp.v $$copy.v; then echo "c0-spare-report-selftest: $$spare/$$pin was not moved"; exit 1; fi; \
	    if $(call c0_spare_report,$$copy.v,$(C0_BUILD)/final/frp.def,$$copy.rpt,$(C0_IDENT)) > $$copy.log 2>&1; then \
	        echo "c0-spare-report-selftest: the report passed $$spare/$$pin on the tie net of $$donor"; exit 1; fi; \
	    grep -qxF "# fault: spare $$spare input $$pin is on $${donor}_tied, not on its own tie net $${spare}_tied" $$copy.rpt \
	        && grep -qxF "# fault: tie net $${donor}_tied of $$donor also has pins of $$spare/$$pin" $$copy.rpt \
	        && grep -qF "# fault: spare flop $$spare pin $$pin is on $${donor}_tied, a scan chain" $$copy.rpt \
	        && [ $$(grep -c '^# fault: ' $$copy.rpt) -eq 3 ] \
	        || { echo "c0-spare-report-selftest: the report failed, but not on $$spare/$$pin alone"; exit 1; }; \
	    echo "c0-spare-report-selftest: $$spare/$$pin on the tie net of $$donor was caught"; \
	done
	awk '/^ *- u_config\.u_ident\.gen_bit\\\[11\\\]\.u_high / && match($$0, /\( [0-9]+ [0-9]+ \)/) { \
	    split(substr($$0, RSTART + 2, RLENGTH - 4), place, " "); \
	    sub(/\( [0-9]+ [0-9]+ \)/, sprintf("( %d %d )", place[1], place[2] + 20000)) } { print }' \
	    $(C0_BUILD)/final/frp.def > $(C0_SPARE_COPY)/pulled_pair.def
	@if cmp -s $(C0_BUILD)/final/frp.def $(C0_SPARE_COPY)/pulled_pair.def; then \
	    echo "c0-spare-report-selftest: no pair was pulled"; exit 1; fi
	@if $(call c0_spare_report,$(C0_BUILD)/final/frp.v,$(C0_SPARE_COPY)/pulled_pair.def,$(C0_SPARE_COPY)/pulled_pair.rpt,$(C0_IDENT)) \
	    > $(C0_SPARE_COPY)/pulled_pair.log 2>&1; then \
	    echo "c0-spare-report-selftest: the report passed a pair 20 um apart"; exit 1; fi
	@grep -q "^# fault: identification bit 11 cells are 2[0-9]\.[0-9]* um apart" $(C0_SPARE_COPY)/pulled_pair.rpt \
	    && [ $$(grep -c '^# fault: ' $(C0_SPARE_COPY)/pulled_pair.rpt) -eq 1 ] \
	    || { echo "c0-spare-report-selftest: the report failed, but not on the pulled pair alone"; exit 1; }
	@echo "c0-spare-report-selftest: the pulled pair was caught"
	@if $(call c0_spare_report,$(C0_BUILD)/final/frp.v,$(C0_BUILD)/final/frp.def,$(C0_SPARE_COPY)/other_ident.rpt,0x1601) \
	    > $(C0_SPARE_COPY)/other_ident.log 2>&1; then \
	    echo "c0-spare-report-selftest: the report read 16'h1601 from the layout"; exit 1; fi
	@grep -qxF "# fault: identification bits read $(C0_IDENT), not 0x1601" $(C0_SPARE_COPY)/other_ident.rpt \
	    && [ $$(grep -c '^# fault: ' $(C0_SPARE_COPY)/other_ident.rpt) -eq 1 ] \
	    || { echo "c0-spare-report-selftest: the report failed, but not on the identification bits alone"; exit 1; }
	@echo "c0-spare-report-selftest: 16'h1601 was refused"

# Spares and their ties in the first colour, the identification pairs in the
# second, the macros as placed. The GUI session exits 0 even on a fault, so
# the picture and the script's last line are checked.
C0_PICTURE     := runs/frp_c0_routed.png
C0_PICTURE_LOG := $(C0_CHECKS)/spare_picture.log

c0-spare-picture: $(C0_BUILD)/final/frp.gds
	@mkdir -p $(C0_CHECKS)
	rm -f $(C0_PICTURE)
	QT_QPA_PLATFORM=offscreen FRP_BUILD=$(C0_BUILD) FRP_PICTURE_FILE=$(C0_PICTURE) timeout 300 \
	    openroad -gui -threads 4 -no_init -no_splash scripts/spare_picture.tcl > $(C0_PICTURE_LOG) 2>&1 || true
	@tail -1 $(C0_PICTURE_LOG)
	@[ -s $(C0_PICTURE) ] && tail -1 $(C0_PICTURE_LOG) | grep -q '^picture with'

# The views carry the island table and the pairs' places as hand-off notes.
c0-handoff-notes: c0-views
	$(call c0_spare_report,$(C0_BUILD)/final/frp.v,$(C0_BUILD)/final/frp.def,$(C0_BUILD)/views/spare_islands.rpt,$(C0_IDENT))

# ---- Registers by gate ---------------------------------------------------------

# Every register behind its gate, inferred or of the RTL, or on its
# free-running clock, traced to its clock port in the layout netlist. C0
# holds release 1.1's registers and the lost flag (u_config.lost), so the
# count must be release 1.1's plus one. The spare flops are no registers.
C0_REGISTERS         := $(C0_BUILD)/synth/registers.tsv
C0_REGISTER_NETLIST  := $(C0_BUILD)/final/frp.v
C0_REGISTER_REPORT   := runs/c0-register-groups.txt
C0_REGISTER_SELFTEST := $(C0_CHECKS)/register_groups_selftest
C0_REGISTER_COUNT     = $$(( $(REFERENCE_REGISTERS) + 1 ))
C0_REFERENCE         := --reference "release 1.1 with the lost flag"

.PHONY: c0-register-groups c0-register-groups-report c0-register-groups-selftest

c0-register-groups:
	$(MAKE) --no-print-directory eco1-synth
	$(MAKE) --no-print-directory c0-register-groups-report c0-register-groups-selftest

c0-register-groups-report: $(C0_REGISTERS) $(C0_REGISTER_NETLIST)
	rm -f $(C0_REGISTER_REPORT)
	$(call register_groups,$(C0_REGISTERS),$(C0_REGISTER_NETLIST),$(C0_REGISTER_COUNT),$(C0_REGISTER_REPORT)) \
	    $(C0_REFERENCE)

# Three copies of the inputs. A count one over must fail on the count. The
# lost flag, a core_clk register, renamed into lane 2 must stay on core_clk,
# where a rule by name would put it on rx_clk2. A trace packer counter
# clocked from the tree of another counter's inferred gate must fail on its
# gate.
C0_REGISTER_MOVED      := u_config.lost
C0_REGISTER_MOVED_NAME := gen_lane[2].u_lane_rx.lost
C0_REGISTER_REWIRED    := u_trace_packer.trace_drops[0]
C0_REGISTER_DONOR      := u_trace_packer.response_drops[0]
register_field          = $$(awk -F'\t' -v source='$(1)' '$$1 == source { print $$$(2) }' $(C0_REGISTERS))

c0-register-groups-selftest: $(C0_REGISTERS) $(C0_REGISTER_NETLIST)
	@mkdir -p $(C0_REGISTER_SELFTEST)
	@if $(call register_groups,$(C0_REGISTERS),$(C0_REGISTER_NETLIST),$$(( $(C0_REGISTER_COUNT) + 1 )),$(C0_REGISTER_SELFTEST)/count.rpt) \
	    $(C0_REFERENCE) > $(C0_REGISTER_SELFTEST)/count.log 2>&1; \
	then echo "c0-register-groups-selftest: a count one over passed"; exit 1; fi
	@grep -q 'where release 1.1 with the lost flag has' $(C0_REGISTER_SELFTEST)/count.log \
	    || { echo "c0-register-groups-selftest: the check failed, but not on the count"; exit 1; }
	@echo "c0-register-groups-selftest: a count one over release 1.1's and the lost flag was caught"

	@sed 's/$(subst .,\.,$(C0_REGISTER_MOVED))/$(C0_REGISTER_MOVED_NAME)/g' $(C0_REGISTERS) > $(C0_REGISTER_SELFTEST)/moved.tsv
	@sed 's/$(subst .,\.,$(C0_REGISTER_MOVED))/$(C0_REGISTER_MOVED_NAME)/g' $(C0_REGISTER_NETLIST) > $(C0_REGISTER_SELFTEST)/moved.v
	@grep -qF '$(C0_REGISTER_MOVED_NAME)$$_' $(C0_REGISTER_SELFTEST)/moved.tsv && grep -qF '\$(C0_REGISTER_MOVED_NAME)$$_' $(C0_REGISTER_SELFTEST)/moved.v \
	    && ! grep -qF '$(C0_REGISTER_MOVED)' $(C0_REGISTER_SELFTEST)/moved.tsv \
	    || { echo "c0-register-groups-selftest: $(C0_REGISTER_MOVED) was not renamed"; exit 1; }
	@$(call register_groups,$(C0_REGISTER_SELFTEST)/moved.tsv,$(C0_REGISTER_SELFTEST)/moved.v,$(C0_REGISTER_COUNT),$(C0_REGISTER_SELFTEST)/moved.rpt) \
	    $(C0_REFERENCE) > $(C0_REGISTER_SELFTEST)/moved.log 2>&1 \
	    || { echo "c0-register-groups-selftest: the renamed copy failed (see $(C0_REGISTER_SELFTEST)/moved.log)"; exit 1; }
	@clock=$$(awk -F'\t' -v name='$(C0_REGISTER_MOVED_NAME)' '$$1 == "free-running" { count = split($$5, members, " "); \
	    for (position = 1; position <= count; position++) if (members[position] == name) print $$3 }' $(C0_REGISTER_SELFTEST)/moved.rpt); \
	[ "$$clock" = core_clk ] \
	    || { echo "c0-register-groups-selftest: $(C0_REGISTER_MOVED_NAME), clocked by core_clk, was put on '$$clock'"; exit 1; }; \
	echo "c0-register-groups-selftest: $(C0_REGISTER_MOVED) renamed $(C0_REGISTER_MOVED_NAME) stayed on core_clk"

	@rewired=$(call register_field,$(C0_REGISTER_REWIRED),3); donor=$(call register_field,$(C0_REGISTER_DONOR),3); \
	gate=$$(echo "$(call register_field,$(C0_REGISTER_DONOR),6)" | sed -n 's/^behind the clock gate //p'); \
	[ -n "$$rewired" ] && [ -n "$$donor" ] && [ -n "$$gate" ] \
	    || { echo "c0-register-groups-selftest: no record of $(C0_REGISTER_REWIRED) and of $(C0_REGISTER_DONOR) behind a gate"; exit 1; }; \
	REWIRED="\\$$rewired " DONOR="\\$$donor " awk ' \
	    NR == FNR { if (index($$0, ENVIRON["DONOR"]) && match($$0, /\.CLK\([^)]*\)/)) clock = substr($$0, RSTART, RLENGTH); next } \
	    index($$0, ENVIRON["REWIRED"]) && clock != "" { sub(/\.CLK\([^)]*\)/, clock); rewired++ } { print } \
	    END { exit rewired != 1 }' $(C0_REGISTER_NETLIST) $(C0_REGISTER_NETLIST) > $(C0_REGISTER_SELFTEST)/rewired.v \
	    || { echo "c0-register-groups-selftest: the clock pin of $(C0_REGISTER_REWIRED) was not moved"; exit 1; }; \
	if $(call register_groups,$(C0_REGISTERS),$(C0_REGISTER_SELFTEST)/rewired.v,$(C0_REGISTER_COUNT),$(C0_REGISTER_SELFTEST)/rewired.rpt) \
	    $(C0_REFERENCE) > $(C0_REGISTER_SELFTEST)/rewired.log 2>&1; \
	then echo "c0-register-groups-selftest: a register under another counter's gate passed"; exit 1; fi; \
	grep -qF "register $(C0_REGISTER_REWIRED) traces to $$gate," $(C0_REGISTER_SELFTEST)/rewired.log \
	    || { echo "c0-register-groups-selftest: the check failed, but not on the gate of $(C0_REGISTER_REWIRED)"; exit 1; }; \
	echo "c0-register-groups-selftest: $(C0_REGISTER_REWIRED) under $$gate was caught"

# ---- Pin table ---------------------------------------------------------------

# C0's pins are placed by interface on its own outline. Their table is
# written once from the final layout (make c0-pin-table) and committed, and
# every later layout must place the same pin shapes. The check must fail on
# a copy of the table with one pin moved by a track.
C0_PINS      := flow/c0_pins.txt
C0_PIN_CHECK := $(C0_CHECKS)/pin_table

.PHONY: c0-pin-table c0-pin-check

c0-pin-table: $(C0_JSON)
	$(C0_MAKE) gds
	FRP_PIN_SOURCE=$(C0_BUILD)/final/frp.odb FRP_PIN_TABLE=$(C0_PINS) \
	    FRP_PIN_ORIGIN="C0 (make c0-pin-table)" $(PNR) scripts/pin_table.tcl

c0-pin-check: $(C0_JSON)
	$(C0_MAKE) gds
	@mkdir -p $(C0_PIN_CHECK)
	FRP_PIN_SOURCE=$(C0_BUILD)/final/frp.odb FRP_PIN_TABLE=$(C0_PIN_CHECK)/layout_pins.txt \
	    FRP_PIN_ORIGIN="C0 (make c0-pin-table)" $(PNR) scripts/pin_table.tcl > $(C0_PIN_CHECK)/pin_table.log 2>&1
	cmp $(C0_PIN_CHECK)/layout_pins.txt $(C0_PINS) \
	    || { diff $(C0_PINS) $(C0_PIN_CHECK)/layout_pins.txt | head; echo "c0-pin-check: C0's pins differ from $(C0_PINS)"; exit 1; }
	awk '$$1 == "trigger[0]" { $$4 = sprintf("%.4f", $$4 + 0.048); $$6 = sprintf("%.4f", $$6 + 0.048) } { print }' \
	    $(C0_PINS) > $(C0_PIN_CHECK)/moved_pin.txt
	@if cmp -s $(C0_PIN_CHECK)/layout_pins.txt $(C0_PIN_CHECK)/moved_pin.txt; then \
	    echo "c0-pin-check: a table with trigger[0] moved by a track compared equal"; exit 1; fi
	@echo "c0-pin-check: C0's pins equal $(C0_PINS), and a moved pin is told apart"
