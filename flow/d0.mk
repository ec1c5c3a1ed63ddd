# ------------------------------------------------------------------------------
# d0.mk  D0, the low-power revision of C0
# ------------------------------------------------------------------------------

D0_BUILD    := build/frp_d0
D0_NAME     := frp-d0
D0_FILE     := flow/frp_d0.mk
D0_SIGNOFF  := signoff/frp_d0.toml
D0_JSON     := $(D0_BUILD)/design.json
D0_CHECKS   := build/checks/frp_d0
D0_PATCHES  := $(C0_PATCHES) eco/d0_rtl.patch eco/d0_tb.patch
D0_IDENT    := 0x1700

D0_MAKE     := $(MAKE) --no-print-directory BUILD=$(D0_BUILD) DESIGN_JSON=$(D0_JSON) \
               GRADE_SETTINGS=$(D0_FILE) SIGNOFF=$(D0_SIGNOFF) SIGNOFF_NAME=$(D0_NAME)

# ---- Patched copy ------------------------------------------------------------

# C0's patches, then D0's own, which set IDENT's base part to 8'h17 and make
# the enables of free-running registers explicit
$(D0_BUILD)/source.sha256: FORCE
	$(call stamp,$@,$(D0_PATCHES) $(shell find $(ECO1_COPIED) -type f | sort),$(D0_PATCHES))

$(D0_JSON): $(D0_BUILD)/source.sha256 eco/source_json.py flow/grade_json.py $(D0_FILE)
	$(call patched_copy,$(D0_BUILD),$(D0_PATCHES))

# ---- Stages ------------------------------------------------------------------

D0_STAGES := synth floorplan place cts route eco gds place-gate check-floorplan check-floorplan-selftest \
             early equivalence own-checks views check-views check-views-selftest bench

.PHONY: $(addprefix d0-,$(D0_STAGES)) d0-ci-signoff d0-signoff

$(addprefix d0-,$(D0_STAGES)): d0-%: $(D0_JSON)
	$(D0_MAKE) $* CHECK_DIR=$(D0_CHECKS) BENCH_DIR=$(D0_BUILD)/bench \
	    FRP_COPY_DIR=$(D0_CHECKS)/selftest

# ---- Sign-off ----------------------------------------------------------------

D0_CI_CHECKS ?= lock,design,bench

d0-ci-signoff: $(D0_JSON)
	signoff run $(D0_SIGNOFF) --only $(D0_CI_CHECKS) --out $(SIGNOFF_OUT)/$(D0_NAME).ci -j $(SIGNOFF_JOBS)

d0-signoff: $(D0_JSON) d0-gds
	signoff run $(D0_SIGNOFF) --out $(SIGNOFF_OUT)/$(D0_NAME) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# ---- Spare islands -----------------------------------------------------------

# C0's island table, reach and identification pairs on D0's layout, with
# IDENT reading 16'h1700. The selftest moves the same spare flop pins and
# pulls the same pair as C0's, and asks for 16'h1701. The targets of this
# section read D0's finished layout and never build it (make d0-gds does).
# The pulled cell may sit up to a row off its partner beforehand, so the
# distance is accepted from 10 to 29 um, not only over 20 um.
D0_SPARE_REPORT := $(D0_BUILD)/reports/spare_report.rpt
D0_SPARE_COPY   := $(D0_CHECKS)/selftest
D0_MOVED_TIES   := $(C0_MOVED_TIES)
D0_OTHER_IDENT  := 0x1701

.PHONY: d0-spare-report d0-spare-report-selftest d0-picture d0-handoff-notes

d0-spare-report: $(D0_BUILD)/final/frp.gds
	@mkdir -p $(dir $(D0_SPARE_REPORT))
	$(call c0_spare_report,$(D0_BUILD)/final/frp.v,$(D0_BUILD)/final/frp.def,$(D0_SPARE_REPORT),$(D0_IDENT))

d0-spare-report-selftest: $(D0_BUILD)/final/frp.gds
	@mkdir -p $(D0_SPARE_COPY)
	@for move in $(D0_MOVED_TIES); do \
	    IFS=: read -r spare pin donor <<< "$$move"; copy=$(D0_SPARE_COPY)/moved_$${spare}_$$pin; \
	    sed -e "s/^\( *\.$$pin(\)$${spare}_tied\( *)\)/\1$${donor}_tied\2/" $(D0_BUILD)/final/frp.v > $$copy.v; \
	    if cmp -s $(D0_BUILD)/final/frp.v $$copy.v; then echo "d0-spare-report-selftest: $$spare/$$pin was not moved"; exit 1; fi; \
	    if $(call c0_spare_report,$$copy.v,$(D0_BUILD)/final/frp.def,$$copy.rpt,$(D0_IDENT)) > $$copy.log 2>&1; then \
	        echo "d0-spare-report-selftest: the report passed $$spare/$$pin on the tie net of $$donor"; exit 1; fi; \
	    grep -qxF "# fault: spare $$spare input $$pin is on $${donor}_tied, not on its own tie net $${spare}_tied" $$copy.rpt \
	        && grep -qxF "# fault: tie net $${donor}_tied of $$donor also has pins of $$spare/$$pin" $$copy.rpt \
	        && grep -qF "# fault: spare flop $$spare pin $$pin is on $${donor}_tied, a scan chain" $$copy.rpt \
	        && [ $$(grep -c '^# fault: ' $$copy.rpt) -eq 3 ] \
	        || { echo "d0-spare-report-selftest: the report failed, but not on $$spare/$$pin alone"; exit 1; }; \
	    echo "d0-spare-report-selftest: $$spare/$$pin on the tie net of $$donor was caught"; \
	done
	awk '/^ *- u_config\.u_ident\.gen_bit\\\[11\\\]\.u_high / && match($$0, /\( [0-9]+ [0-9]+ \)/) { \
	    split(substr($$0, RSTART + 2, RLENGTH - 4), place, " "); \
	    sub(/\( [0-9]+ [0-9]+ \)/, sprintf("( %d %d )", place[1], place[2] + 20000)) } { print }' \
	    $(D0_BUILD)/final/frp.def > $(D0_SPARE_COPY)/pulled_pair.def
	@if cmp -s $(D0_BUILD)/final/frp.def $(D0_SPARE_COPY)/pulled_pair.def; then \
	    echo "d0-spare-report-selftest: no pair was pulled"; exit 1; fi
	@if $(call c0_spare_report,$(D0_BUILD)/final/frp.v,$(D0_SPARE_COPY)/pulled_pair.def,$(D0_SPARE_COPY)/pulled_pair.rpt,$(D0_IDENT)) \
	    > $(D0_SPARE_COPY)/pulled_pair.log 2>&1; then \
	    echo "d0-spare-report-selftest: the report passed a pair 20 um apart"; exit 1; fi
	@grep -q "^# fault: identification bit 11 cells are [12][0-9]\.[0-9]* um apart" $(D0_SPARE_COPY)/pulled_pair.rpt \
	    && [ $$(grep -c '^# fault: ' $(D0_SPARE_COPY)/pulled_pair.rpt) -eq 1 ] \
	    || { echo "d0-spare-report-selftest: the report failed, but not on the pulled pair alone"; exit 1; }
	@echo "d0-spare-report-selftest: the pulled pair was caught"
	@if $(call c0_spare_report,$(D0_BUILD)/final/frp.v,$(D0_BUILD)/final/frp.def,$(D0_SPARE_COPY)/other_ident.rpt,$(D0_OTHER_IDENT)) \
	    > $(D0_SPARE_COPY)/other_ident.log 2>&1; then \
	    echo "d0-spare-report-selftest: the report read $(D0_OTHER_IDENT) from the layout"; exit 1; fi
	@grep -qxF "# fault: identification bits read $(D0_IDENT), not $(D0_OTHER_IDENT)" $(D0_SPARE_COPY)/other_ident.rpt \
	    && [ $$(grep -c '^# fault: ' $(D0_SPARE_COPY)/other_ident.rpt) -eq 1 ] \
	    || { echo "d0-spare-report-selftest: the report failed, but not on the identification bits alone"; exit 1; }
	@echo "d0-spare-report-selftest: $(D0_OTHER_IDENT) was refused"

# C0's picture with the clock gates added, inferred gates in the third
# colour and the RTL's gates in the fourth. The clock wires are left out,
# because they cover the gates.
D0_PICTURE     := runs/frp_d0_routed.png
D0_PICTURE_LOG := $(D0_CHECKS)/spare_picture.log

d0-picture: $(D0_BUILD)/final/frp.gds
	@mkdir -p $(D0_CHECKS)
	rm -f $(D0_PICTURE)
	QT_QPA_PLATFORM=offscreen FRP_BUILD=$(D0_BUILD) FRP_PICTURE_FILE=$(D0_PICTURE) FRP_PICTURE_GATES=1 timeout 300 \
	    openroad -gui -threads 4 -no_init -no_splash scripts/spare_picture.tcl > $(D0_PICTURE_LOG) 2>&1 || true
	@tail -1 $(D0_PICTURE_LOG)
	@[ -s $(D0_PICTURE) ] && tail -1 $(D0_PICTURE_LOG) | grep -q '^picture with.* clock gates marked'

d0-handoff-notes: d0-views
	$(call c0_spare_report,$(D0_BUILD)/final/frp.v,$(D0_BUILD)/final/frp.def,$(D0_BUILD)/views/spare_islands.rpt,$(D0_IDENT))

# ---- Registers by gate -------------------------------------------------------

# D0 holds C0's registers, so the count must equal C0's, release 1.1's
# plus the lost flag.
D0_REGISTERS         := $(D0_BUILD)/synth/registers.tsv
D0_REGISTER_NETLIST  := $(D0_BUILD)/final/frp.v
D0_REGISTER_REPORT   := runs/d0-register-groups.txt
D0_REGISTER_SELFTEST := $(D0_CHECKS)/register_groups_selftest

# $(call register_record,REGISTERS,SOURCE,FIELD)
register_record = $$(awk -F'\t' -v source='$(2)' '$$1 == source { print $$$(3) }' $(1))

.PHONY: d0-register-groups d0-register-groups-report d0-register-groups-selftest

d0-register-groups:
	$(MAKE) --no-print-directory eco1-synth
	$(MAKE) --no-print-directory d0-register-groups-report d0-register-groups-selftest

d0-register-groups-report: $(D0_REGISTERS) $(D0_REGISTER_NETLIST)
	rm -f $(D0_REGISTER_REPORT)
	$(call register_groups,$(D0_REGISTERS),$(D0_REGISTER_NETLIST),$(C0_REGISTER_COUNT),$(D0_REGISTER_REPORT)) \
	    $(C0_REFERENCE)

# C0's three copies. The lost flag is looked for in every row, because D0
# may gate registers that ran free in C0. The rewired and donor counters
# must stand behind two different inferred gates in D0's record, or the
# selftest fails.
D0_REGISTER_MOVED      := $(C0_REGISTER_MOVED)
D0_REGISTER_MOVED_NAME := $(C0_REGISTER_MOVED_NAME)
D0_REGISTER_REWIRED    := u_trace_packer.trace_drops[0]
D0_REGISTER_DONOR      := u_trace_packer.response_drops[0]

d0-register-groups-selftest: $(D0_REGISTERS) $(D0_REGISTER_NETLIST)
	@mkdir -p $(D0_REGISTER_SELFTEST)
	@if $(call register_groups,$(D0_REGISTERS),$(D0_REGISTER_NETLIST),$$(( $(C0_REGISTER_COUNT) + 1 )),$(D0_REGISTER_SELFTEST)/count.rpt) \
	    $(C0_REFERENCE) > $(D0_REGISTER_SELFTEST)/count.log 2>&1; \
	then echo "d0-register-groups-selftest: a count one over passed"; exit 1; fi
	@grep -q 'where release 1.1 with the lost flag has' $(D0_REGISTER_SELFTEST)/count.log \
	    || { echo "d0-register-groups-selftest: the check failed, but not on the count"; exit 1; }
	@echo "d0-register-groups-selftest: a count one over release 1.1's and the lost flag was caught"

	@sed 's/$(subst .,\.,$(D0_REGISTER_MOVED))/$(D0_REGISTER_MOVED_NAME)/g' $(D0_REGISTERS) > $(D0_REGISTER_SELFTEST)/moved.tsv
	@sed 's/$(subst .,\.,$(D0_REGISTER_MOVED))/$(D0_REGISTER_MOVED_NAME)/g' $(D0_REGISTER_NETLIST) > $(D0_REGISTER_SELFTEST)/moved.v
	@grep -qF '$(D0_REGISTER_MOVED_NAME)$$_' $(D0_REGISTER_SELFTEST)/moved.tsv && grep -qF '\$(D0_REGISTER_MOVED_NAME)$$_' $(D0_REGISTER_SELFTEST)/moved.v \
	    && ! grep -qF '$(D0_REGISTER_MOVED)' $(D0_REGISTER_SELFTEST)/moved.tsv \
	    || { echo "d0-register-groups-selftest: $(D0_REGISTER_MOVED) was not renamed"; exit 1; }
	@$(call register_groups,$(D0_REGISTER_SELFTEST)/moved.tsv,$(D0_REGISTER_SELFTEST)/moved.v,$(C0_REGISTER_COUNT),$(D0_REGISTER_SELFTEST)/moved.rpt) \
	    $(C0_REFERENCE) > $(D0_REGISTER_SELFTEST)/moved.log 2>&1 \
	    || { echo "d0-register-groups-selftest: the renamed copy failed (see $(D0_REGISTER_SELFTEST)/moved.log)"; exit 1; }
	@clock=$$(awk -F'\t' -v name='$(D0_REGISTER_MOVED_NAME)' 'NF == 5 { count = split($$5, members, " "); \
	    for (position = 1; position <= count; position++) if (members[position] == name) print $$3 }' $(D0_REGISTER_SELFTEST)/moved.rpt); \
	[ "$$clock" = core_clk ] \
	    || { echo "d0-register-groups-selftest: $(D0_REGISTER_MOVED_NAME), clocked by core_clk, was put on '$$clock'"; exit 1; }; \
	echo "d0-register-groups-selftest: $(D0_REGISTER_MOVED) renamed $(D0_REGISTER_MOVED_NAME) stayed on core_clk"

	@rewired=$(call register_record,$(D0_REGISTERS),$(D0_REGISTER_REWIRED),3); \
	donor=$(call register_record,$(D0_REGISTERS),$(D0_REGISTER_DONOR),3); \
	own=$$(echo "$(call register_record,$(D0_REGISTERS),$(D0_REGISTER_REWIRED),6)" | sed -n 's/^behind the clock gate //p'); \
	gate=$$(echo "$(call register_record,$(D0_REGISTERS),$(D0_REGISTER_DONOR),6)" | sed -n 's/^behind the clock gate //p'); \
	case "$$own $$gate" in clockgate*" "clockgate*) ;; \
	    *) echo "d0-register-groups-selftest: $(D0_REGISTER_REWIRED) and $(D0_REGISTER_DONOR) are not both behind inferred gates"; exit 1;; esac; \
	[ -n "$$rewired" ] && [ -n "$$donor" ] && [ "$$own" != "$$gate" ] \
	    || { echo "d0-register-groups-selftest: no record of $(D0_REGISTER_REWIRED) and of $(D0_REGISTER_DONOR) behind gates of their own"; exit 1; }; \
	REWIRED="\\$$rewired " DONOR="\\$$donor " awk ' \
	    NR == FNR { if (index($$0, ENVIRON["DONOR"]) && match($$0, /\.CLK\([^)]*\)/)) clock = substr($$0, RSTART, RLENGTH); next } \
	    index($$0, ENVIRON["REWIRED"]) && clock != "" { sub(/\.CLK\([^)]*\)/, clock); rewired++ } { print } \
	    END { exit rewired != 1 }' $(D0_REGISTER_NETLIST) $(D0_REGISTER_NETLIST) > $(D0_REGISTER_SELFTEST)/rewired.v \
	    || { echo "d0-register-groups-selftest: the clock pin of $(D0_REGISTER_REWIRED) was not moved"; exit 1; }; \
	if $(call register_groups,$(D0_REGISTERS),$(D0_REGISTER_SELFTEST)/rewired.v,$(C0_REGISTER_COUNT),$(D0_REGISTER_SELFTEST)/rewired.rpt) \
	    $(C0_REFERENCE) > $(D0_REGISTER_SELFTEST)/rewired.log 2>&1; \
	then echo "d0-register-groups-selftest: a register under another counter's gate passed"; exit 1; fi; \
	grep -qF "register $(D0_REGISTER_REWIRED) traces to $$gate," $(D0_REGISTER_SELFTEST)/rewired.log \
	    || { echo "d0-register-groups-selftest: the check failed, but not on the gate of $(D0_REGISTER_REWIRED)"; exit 1; }; \
	echo "d0-register-groups-selftest: $(D0_REGISTER_REWIRED) under $$gate was caught"

# ---- Pin table and abstract --------------------------------------------------

# D0 takes C0's place, so its pins must equal C0's committed table and its
# LEF must equal C0's byte for byte. Each check must tell apart a copy with
# trigger[0] moved by a track.
D0_PIN_CHECK := $(D0_CHECKS)/pin_table
C0_LEF       := $(C0_BUILD)/views/frp.lef

.PHONY: d0-pin-check d0-lef-check

d0-pin-check: $(D0_JSON)
	$(D0_MAKE) gds
	@mkdir -p $(D0_PIN_CHECK)
	FRP_PIN_SOURCE=$(D0_BUILD)/final/frp.odb FRP_PIN_TABLE=$(D0_PIN_CHECK)/layout_pins.txt \
	    FRP_PIN_ORIGIN="C0 (make c0-pin-table)" $(PNR) scripts/pin_table.tcl > $(D0_PIN_CHECK)/pin_table.log 2>&1
	cmp $(D0_PIN_CHECK)/layout_pins.txt $(C0_PINS) \
	    || { diff $(C0_PINS) $(D0_PIN_CHECK)/layout_pins.txt | head; echo "d0-pin-check: D0's pins differ from $(C0_PINS)"; exit 1; }
	awk '$$1 == "trigger[0]" { $$4 = sprintf("%.4f", $$4 + 0.048); $$6 = sprintf("%.4f", $$6 + 0.048) } { print }' \
	    $(C0_PINS) > $(D0_PIN_CHECK)/moved_pin.txt
	@if cmp -s $(D0_PIN_CHECK)/layout_pins.txt $(D0_PIN_CHECK)/moved_pin.txt; then \
	    echo "d0-pin-check: a table with trigger[0] moved by a track compared equal"; exit 1; fi
	@echo "d0-pin-check: D0's pins equal $(C0_PINS), and a moved pin is told apart"

# C0's views are made again only when they are missing or older than C0's
# layout, so that this check leaves C0's released views as they are.
$(C0_LEF): $(C0_BUILD)/final/frp.gds
	$(MAKE) --no-print-directory c0-views

d0-lef-check: $(D0_JSON) $(C0_LEF)
	$(D0_MAKE) views check-views-selftest CHECK_DIR=$(D0_CHECKS) FRP_COPY_DIR=$(D0_CHECKS)/selftest
	cmp $(D0_BUILD)/views/frp.lef $(C0_LEF)
	@if cmp $(D0_BUILD)/views/selftest/moved_pin.lef $(C0_LEF); then \
	    echo "d0-lef-check: a LEF with a moved pin compared equal"; exit 1; fi
	@echo "d0-lef-check: D0's LEF equals C0's, and a moved pin is told apart"

# ---- Hold buffers ------------------------------------------------------------

# The own check's table, from the eco database at FF in the functional mode,
# as C0's. The classes are given in buffers, not chains.
D0_HOLD_REPORT := $(D0_BUILD)/reports/hold_buffers.rpt

.PHONY: d0-hold-buffers

d0-hold-buffers: $(D0_JSON)
	$(D0_MAKE) hold-buffers CHECK_DIR=$(D0_CHECKS)
	@grep -qxF '# database $(D0_BUILD)/eco/frp_eco.odb (eco)' $(D0_HOLD_REPORT) \
	    || { echo "d0-hold-buffers: the table is not of D0's eco database"; exit 1; }
	@awk -F '  +' -v labels='functional, macro pins|functional, register to register|shift only' ' \
	    BEGIN { count = split(labels, wanted, "|"); for (position = 1; position <= count; position++) order[wanted[position]] = position } \
	    $$1 in order && $$3 ~ /^[0-9]+$$/ { buffers[$$1] = $$3 } \
	    END { for (position = 1; position <= count; position++) { label = wanted[position]; \
	              if (!(label in buffers)) { print "d0-hold-buffers: no row " label; exit 1 } \
	              printf "d0-hold-buffers: %-34s %5d buffers\n", label, buffers[label] } }' $(D0_HOLD_REPORT)

# ---- Release checks ----------------------------------------------------------

# What make signoff runs for D0 after D0's sign-off run, the own checks with
# CLOCK_SIGNOFF naming that run
D0_RELEASE_CHECKS := d0-own-checks d0-pin-check d0-lef-check d0-spare-report d0-spare-report-selftest \
                     d0-rtl-equivalence d0-package-check \
                     d0-register-groups

# ---- Lane FIFO gates, a trial to the clock trees ------------------------------

# D0's RTL with a gate in front of each lane FIFO word as well, built through
# clock tree synthesis alone, to judge the rx trees against their insertion,
# spread and lane offset limits before the gates go into a layout.
D0L_BUILD   := build/frp_d0_lane
D0L_JSON    := $(D0L_BUILD)/design.json
D0L_PATCHES := $(C0_PATCHES) eco/d0_lane_trial_rtl.patch eco/d0_tb.patch
D0L_MAKE    := $(MAKE) --no-print-directory BUILD=$(D0L_BUILD) DESIGN_JSON=$(D0L_JSON) \
               GRADE_SETTINGS=$(D0_FILE) SIGNOFF=$(D0_SIGNOFF) SIGNOFF_NAME=$(D0_NAME)-lane \
               LAYOUT_BUILDS=$(D0L_BUILD)

$(D0L_BUILD)/source.sha256: FORCE
	$(call stamp,$@,$(D0L_PATCHES) $(shell find $(ECO1_COPIED) -type f | sort),$(D0L_PATCHES))

$(D0L_JSON): $(D0L_BUILD)/source.sha256 eco/source_json.py flow/grade_json.py $(D0_FILE)
	$(call patched_copy,$(D0L_BUILD),$(D0L_PATCHES))

.PHONY: d0-lane-trial

d0-lane-trial: $(D0L_JSON)
	$(D0L_MAKE) cts
	@grep -E '^rx_clk[0-3] ' $(D0L_BUILD)/cts/clock_tree.rpt

# ---- Equivalence with C0's RTL -------------------------------------------------

# D0's synthesized netlist against C0's RTL, with D0's package in place of
# C0's, since it alone carries the new identification. Each deskew queue
# entry is a register of its own in D0 and an element of an array in C0, so
# the proof takes C0's names for those registers (eco/d0_register_names.sed).
.PHONY: d0-rtl-equivalence d0-rtl-equivalence-selftest

d0-rtl-equivalence d0-rtl-equivalence-selftest: d0-%: $(D0_JSON) $(C0_JSON)
	$(D0_MAKE) $* EQ_REFERENCE_JSON=$(C0_JSON) EQ_REFERENCE_SWAP=frp_pkg.sv EQ_RENAME=eco/d0_register_names.sed

# The proof takes D0's package for C0's, so the packages must differ in the
# identification's base part alone. A copy with MARK_WORD changed must fail.
D0_PACKAGE_COPY := $(D0_CHECKS)/selftest/frp_pkg.sv
d0_package_diff  = diff $(C0_BUILD)/source/rtl/frp_pkg.sv $(1) | grep '^[<>]' | sed 's/  */ /g'
D0_PACKAGE_LINES := "< localparam logic [7:0] IDENT_BASE = 8'h16;" "> localparam logic [7:0] IDENT_BASE = 8'h17;"

.PHONY: d0-package-check

d0-package-check: $(D0_JSON) $(C0_JSON)
	@[ "$$($(call d0_package_diff,$(D0_BUILD)/source/rtl/frp_pkg.sv))" = "$$(printf '%s\n' $(D0_PACKAGE_LINES))" ] \
	    || { $(call d0_package_diff,$(D0_BUILD)/source/rtl/frp_pkg.sv); echo "d0-package-check: D0's package differs from C0's in more than IDENT_BASE"; exit 1; }
	@mkdir -p $(dir $(D0_PACKAGE_COPY))
	sed 's/\(MARK_WORD *= *\)32.h3CC3_C33C/\132'"'"'h3CC3_C33D/' $(D0_BUILD)/source/rtl/frp_pkg.sv > $(D0_PACKAGE_COPY)
	@if [ "$$($(call d0_package_diff,$(D0_PACKAGE_COPY)))" = "$$(printf '%s\n' $(D0_PACKAGE_LINES))" ]; then \
	    echo "d0-package-check: a package with MARK_WORD changed passed"; exit 1; fi
	@echo "d0-package-check: D0's package differs from C0's in IDENT_BASE alone, and a changed MARK_WORD is told apart"
