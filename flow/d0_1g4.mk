# ------------------------------------------------------------------------------
# d0_1g4.mk  the 1.4 GHz grade of D0, in D0's outline and pins
# ------------------------------------------------------------------------------

D0H_BUILD   := build/frp_d0_1g4
D0H_NAME    := frp-d0-1g4
D0H_FILE    := flow/frp_d0_1g4.mk
D0H_SIGNOFF := signoff/frp_d0_1g4.toml
D0H_JSON    := $(D0H_BUILD)/design.json
D0H_CHECKS  := build/checks/frp_d0_1g4
D0H_PATCHES := $(D0_PATCHES) eco/d0h_rtl.patch eco/d0h_tb.patch
D0H_IDENT   := 0x1900
D0H_PERIOD  := $(shell sed -n 's/^FRP_CORE_PERIOD *:= *//p' $(D0H_FILE))

D0H_MAKE    := $(MAKE) --no-print-directory BUILD=$(D0H_BUILD) DESIGN_JSON=$(D0H_JSON) \
               GRADE_SETTINGS=$(D0H_FILE) SIGNOFF=$(D0H_SIGNOFF) SIGNOFF_NAME=$(D0H_NAME)

# ---- Patched copy ------------------------------------------------------------

# D0's patches, then the grade's own, which set IDENT's base part to 8'h19
# in the package and in the testbench's expected value. The design file
# takes core_clk at the grade's period.
$(D0H_BUILD)/source.sha256: FORCE
	$(call stamp,$@,$(D0H_PATCHES) $(shell find $(ECO1_COPIED) -type f | sort),$(D0H_PATCHES))

$(D0H_JSON): $(D0H_BUILD)/source.sha256 eco/source_json.py flow/grade_json.py $(D0H_FILE)
	$(call patched_copy,$(D0H_BUILD),$(D0H_PATCHES))
	python3 flow/grade_json.py $(D0H_BUILD)/source.json $(D0H_PERIOD) > $@

# ---- Stages ------------------------------------------------------------------

D0H_STAGES := $(D0_STAGES)

.PHONY: $(addprefix d0-1g4-,$(D0H_STAGES)) d0-1g4-ci-signoff d0-1g4-signoff

$(addprefix d0-1g4-,$(D0H_STAGES)): d0-1g4-%: $(D0H_JSON)
	$(D0H_MAKE) $* CHECK_DIR=$(D0H_CHECKS) BENCH_DIR=$(D0H_BUILD)/bench \
	    FRP_COPY_DIR=$(D0H_CHECKS)/selftest

# ---- Sign-off ----------------------------------------------------------------

D0H_CI_CHECKS ?= lock,design,bench

d0-1g4-ci-signoff: $(D0H_JSON)
	signoff run $(D0H_SIGNOFF) --only $(D0H_CI_CHECKS) --out $(SIGNOFF_OUT)/$(D0H_NAME).ci -j $(SIGNOFF_JOBS)

d0-1g4-signoff: $(D0H_JSON) d0-1g4-gds
	signoff run $(D0H_SIGNOFF) --out $(SIGNOFF_OUT)/$(D0H_NAME) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# ---- Spare islands -----------------------------------------------------------

# D0's island table, reach and identification pairs on the grade's layout,
# with IDENT reading 16'h1900. The selftest moves D0's spare flop pins,
# pulls D0's pair and asks for 16'h1901. These targets read the grade's
# finished layout and never build it (make d0-1g4-gds does). The pulled
# cell may sit up to a row off its partner beforehand, so the distance is
# accepted from 10 to 29 um.
D0H_SPARE_REPORT := $(D0H_BUILD)/reports/spare_report.rpt
D0H_SPARE_COPY   := $(D0H_CHECKS)/selftest
D0H_MOVED_TIES   := $(D0_MOVED_TIES)
D0H_OTHER_IDENT  := 0x1901

.PHONY: d0-1g4-spare-report d0-1g4-spare-report-selftest d0-1g4-picture d0-1g4-handoff-notes

d0-1g4-spare-report: $(D0H_BUILD)/final/frp.gds
	@mkdir -p $(dir $(D0H_SPARE_REPORT))
	$(call c0_spare_report,$(D0H_BUILD)/final/frp.v,$(D0H_BUILD)/final/frp.def,$(D0H_SPARE_REPORT),$(D0H_IDENT))

d0-1g4-spare-report-selftest: $(D0H_BUILD)/final/frp.gds
	@mkdir -p $(D0H_SPARE_COPY)
	@for move in $(D0H_MOVED_TIES); do \
	    IFS=: read -r spare pin donor <<< "$$move"; copy=$(D0H_SPARE_COPY)/moved_$${spare}_$$pin; \
	    sed -e "s/^\( *\.$$pin(\)$${spare}_tied\( *)\)/\1$${donor}_tied\2/" $(D0H_BUILD)/final/frp.v > $$copy.v; \
	    if cmp -s $(D0H_BUILD)/final/frp.v $$copy.v; then echo "d0-1g4-spare-report-selftest: $$spare/$$pin was not moved"; exit 1; fi; \
	    if $(call c0_spare_report,$$copy.v,$(D0H_BUILD)/final/frp.def,$$copy.rpt,$(D0H_IDENT)) > $$copy.log 2>&1; then \
	        echo "d0-1g4-spare-report-selftest: the report passed $$spare/$$pin on the tie net of $$donor"; exit 1; fi; \
	    grep -qxF "# fault: spare $$spare input $$pin is on $${donor}_tied, not on its own tie net $${spare}_tied" $$copy.rpt \
	        && grep -qxF "# fault: tie net $${donor}_tied of $$donor also has pins of $$spare/$$pin" $$copy.rpt \
	        && grep -qF "# fault: spare flop $$spare pin $$pin is on $${donor}_tied, a scan chain" $$copy.rpt \
	        && [ $$(grep -c '^# fault: ' $$copy.rpt) -eq 3 ] \
	        || { echo "d0-1g4-spare-report-selftest: the report failed, but not on $$spare/$$pin alone"; exit 1; }; \
	    echo "d0-1g4-spare-report-selftest: $$spare/$$pin on the tie net of $$donor was caught"; \
	done
	awk '/^ *- u_config\.u_ident\.gen_bit\\\[11\\\]\.u_high / && match($$0, /\( [0-9]+ [0-9]+ \)/) { \
	    split(substr($$0, RSTART + 2, RLENGTH - 4), place, " "); \
	    sub(/\( [0-9]+ [0-9]+ \)/, sprintf("( %d %d )", place[1], place[2] + 20000)) } { print }' \
	    $(D0H_BUILD)/final/frp.def > $(D0H_SPARE_COPY)/pulled_pair.def
	@if cmp -s $(D0H_BUILD)/final/frp.def $(D0H_SPARE_COPY)/pulled_pair.def; then \
	    echo "d0-1g4-spare-report-selftest: no pair was pulled"; exit 1; fi
	@if $(call c0_spare_report,$(D0H_BUILD)/final/frp.v,$(D0H_SPARE_COPY)/pulled_pair.def,$(D0H_SPARE_COPY)/pulled_pair.rpt,$(D0H_IDENT)) \
	    > $(D0H_SPARE_COPY)/pulled_pair.log 2>&1; then \
	    echo "d0-1g4-spare-report-selftest: the report passed a pair 20 um apart"; exit 1; fi
	@grep -q "^# fault: identification bit 11 cells are [12][0-9]\.[0-9]* um apart" $(D0H_SPARE_COPY)/pulled_pair.rpt \
	    && [ $$(grep -c '^# fault: ' $(D0H_SPARE_COPY)/pulled_pair.rpt) -eq 1 ] \
	    || { echo "d0-1g4-spare-report-selftest: the report failed, but not on the pulled pair alone"; exit 1; }
	@echo "d0-1g4-spare-report-selftest: the pulled pair was caught"
	@if $(call c0_spare_report,$(D0H_BUILD)/final/frp.v,$(D0H_BUILD)/final/frp.def,$(D0H_SPARE_COPY)/other_ident.rpt,$(D0H_OTHER_IDENT)) \
	    > $(D0H_SPARE_COPY)/other_ident.log 2>&1; then \
	    echo "d0-1g4-spare-report-selftest: the report read $(D0H_OTHER_IDENT) from the layout"; exit 1; fi
	@grep -qxF "# fault: identification bits read $(D0H_IDENT), not $(D0H_OTHER_IDENT)" $(D0H_SPARE_COPY)/other_ident.rpt \
	    && [ $$(grep -c '^# fault: ' $(D0H_SPARE_COPY)/other_ident.rpt) -eq 1 ] \
	    || { echo "d0-1g4-spare-report-selftest: the report failed, but not on the identification bits alone"; exit 1; }
	@echo "d0-1g4-spare-report-selftest: $(D0H_OTHER_IDENT) was refused"

# D0's picture, clock gates included
D0H_PICTURE     := runs/frp_d0_1g4_routed.png
D0H_PICTURE_LOG := $(D0H_CHECKS)/spare_picture.log

d0-1g4-picture: $(D0H_BUILD)/final/frp.gds
	@mkdir -p $(D0H_CHECKS)
	rm -f $(D0H_PICTURE)
	QT_QPA_PLATFORM=offscreen FRP_BUILD=$(D0H_BUILD) FRP_PICTURE_FILE=$(D0H_PICTURE) FRP_PICTURE_GATES=1 timeout 300 \
	    openroad -gui -threads 4 -no_init -no_splash scripts/spare_picture.tcl > $(D0H_PICTURE_LOG) 2>&1 || true
	@tail -1 $(D0H_PICTURE_LOG)
	@[ -s $(D0H_PICTURE) ] && tail -1 $(D0H_PICTURE_LOG) | grep -q '^picture with.* clock gates marked'

d0-1g4-handoff-notes: d0-1g4-views
	$(call c0_spare_report,$(D0H_BUILD)/final/frp.v,$(D0H_BUILD)/final/frp.def,$(D0H_BUILD)/views/spare_islands.rpt,$(D0H_IDENT))

# ---- Registers by gate -------------------------------------------------------

# The grade holds D0's registers, which are C0's, so the count must equal
# release 1.1's plus the lost flag. The selftest takes D0's three copies.
D0H_REGISTERS           := $(D0H_BUILD)/synth/registers.tsv
D0H_REGISTER_NETLIST    := $(D0H_BUILD)/final/frp.v
D0H_REGISTER_REPORT     := runs/d0-1g4-register-groups.txt
D0H_REGISTER_SELFTEST   := $(D0H_CHECKS)/register_groups_selftest
D0H_REGISTER_MOVED      := $(D0_REGISTER_MOVED)
D0H_REGISTER_MOVED_NAME := $(D0_REGISTER_MOVED_NAME)
D0H_REGISTER_REWIRED    := $(D0_REGISTER_REWIRED)
D0H_REGISTER_DONOR      := $(D0_REGISTER_DONOR)

.PHONY: d0-1g4-register-groups d0-1g4-register-groups-report d0-1g4-register-groups-selftest

d0-1g4-register-groups:
	$(MAKE) --no-print-directory eco1-synth
	$(MAKE) --no-print-directory d0-1g4-register-groups-report d0-1g4-register-groups-selftest

d0-1g4-register-groups-report: $(D0H_REGISTERS) $(D0H_REGISTER_NETLIST)
	rm -f $(D0H_REGISTER_REPORT)
	$(call register_groups,$(D0H_REGISTERS),$(D0H_REGISTER_NETLIST),$(C0_REGISTER_COUNT),$(D0H_REGISTER_REPORT)) \
	    $(C0_REFERENCE)

d0-1g4-register-groups-selftest: $(D0H_REGISTERS) $(D0H_REGISTER_NETLIST)
	@mkdir -p $(D0H_REGISTER_SELFTEST)
	@if $(call register_groups,$(D0H_REGISTERS),$(D0H_REGISTER_NETLIST),$$(( $(C0_REGISTER_COUNT) + 1 )),$(D0H_REGISTER_SELFTEST)/count.rpt) \
	    $(C0_REFERENCE) > $(D0H_REGISTER_SELFTEST)/count.log 2>&1; \
	then echo "d0-1g4-register-groups-selftest: a count one over passed"; exit 1; fi
	@grep -q 'where release 1.1 with the lost flag has' $(D0H_REGISTER_SELFTEST)/count.log \
	    || { echo "d0-1g4-register-groups-selftest: the check failed, but not on the count"; exit 1; }
	@echo "d0-1g4-register-groups-selftest: a count one over release 1.1's and the lost flag was caught"

	@sed 's/$(subst .,\.,$(D0H_REGISTER_MOVED))/$(D0H_REGISTER_MOVED_NAME)/g' $(D0H_REGISTERS) > $(D0H_REGISTER_SELFTEST)/moved.tsv
	@sed 's/$(subst .,\.,$(D0H_REGISTER_MOVED))/$(D0H_REGISTER_MOVED_NAME)/g' $(D0H_REGISTER_NETLIST) > $(D0H_REGISTER_SELFTEST)/moved.v
	@grep -qF '$(D0H_REGISTER_MOVED_NAME)$$_' $(D0H_REGISTER_SELFTEST)/moved.tsv && grep -qF '\$(D0H_REGISTER_MOVED_NAME)$$_' $(D0H_REGISTER_SELFTEST)/moved.v \
	    && ! grep -qF '$(D0H_REGISTER_MOVED)' $(D0H_REGISTER_SELFTEST)/moved.tsv \
	    || { echo "d0-1g4-register-groups-selftest: $(D0H_REGISTER_MOVED) was not renamed"; exit 1; }
	@$(call register_groups,$(D0H_REGISTER_SELFTEST)/moved.tsv,$(D0H_REGISTER_SELFTEST)/moved.v,$(C0_REGISTER_COUNT),$(D0H_REGISTER_SELFTEST)/moved.rpt) \
	    $(C0_REFERENCE) > $(D0H_REGISTER_SELFTEST)/moved.log 2>&1 \
	    || { echo "d0-1g4-register-groups-selftest: the renamed copy failed (see $(D0H_REGISTER_SELFTEST)/moved.log)"; exit 1; }
	@clock=$$(awk -F'\t' -v name='$(D0H_REGISTER_MOVED_NAME)' 'NF == 5 { count = split($$5, members, " "); \
	    for (position = 1; position <= count; position++) if (members[position] == name) print $$3 }' $(D0H_REGISTER_SELFTEST)/moved.rpt); \
	[ "$$clock" = core_clk ] \
	    || { echo "d0-1g4-register-groups-selftest: $(D0H_REGISTER_MOVED_NAME), clocked by core_clk, was put on '$$clock'"; exit 1; }; \
	echo "d0-1g4-register-groups-selftest: $(D0H_REGISTER_MOVED) renamed $(D0H_REGISTER_MOVED_NAME) stayed on core_clk"

	@rewired=$(call register_record,$(D0H_REGISTERS),$(D0H_REGISTER_REWIRED),3); \
	donor=$(call register_record,$(D0H_REGISTERS),$(D0H_REGISTER_DONOR),3); \
	own=$$(echo "$(call register_record,$(D0H_REGISTERS),$(D0H_REGISTER_REWIRED),6)" | sed -n 's/^behind the clock gate //p'); \
	gate=$$(echo "$(call register_record,$(D0H_REGISTERS),$(D0H_REGISTER_DONOR),6)" | sed -n 's/^behind the clock gate //p'); \
	case "$$own $$gate" in clockgate*" "clockgate*) ;; \
	    *) echo "d0-1g4-register-groups-selftest: $(D0H_REGISTER_REWIRED) and $(D0H_REGISTER_DONOR) are not both behind inferred gates"; exit 1;; esac; \
	[ -n "$$rewired" ] && [ -n "$$donor" ] && [ "$$own" != "$$gate" ] \
	    || { echo "d0-1g4-register-groups-selftest: no record of $(D0H_REGISTER_REWIRED) and of $(D0H_REGISTER_DONOR) behind gates of their own"; exit 1; }; \
	REWIRED="\\$$rewired " DONOR="\\$$donor " awk ' \
	    NR == FNR { if (index($$0, ENVIRON["DONOR"]) && match($$0, /\.CLK\([^)]*\)/)) clock = substr($$0, RSTART, RLENGTH); next } \
	    index($$0, ENVIRON["REWIRED"]) && clock != "" { sub(/\.CLK\([^)]*\)/, clock); rewired++ } { print } \
	    END { exit rewired != 1 }' $(D0H_REGISTER_NETLIST) $(D0H_REGISTER_NETLIST) > $(D0H_REGISTER_SELFTEST)/rewired.v \
	    || { echo "d0-1g4-register-groups-selftest: the clock pin of $(D0H_REGISTER_REWIRED) was not moved"; exit 1; }; \
	if $(call register_groups,$(D0H_REGISTERS),$(D0H_REGISTER_SELFTEST)/rewired.v,$(C0_REGISTER_COUNT),$(D0H_REGISTER_SELFTEST)/rewired.rpt) \
	    $(C0_REFERENCE) > $(D0H_REGISTER_SELFTEST)/rewired.log 2>&1; \
	then echo "d0-1g4-register-groups-selftest: a register under another counter's gate passed"; exit 1; fi; \
	grep -qF "register $(D0H_REGISTER_REWIRED) traces to $$gate," $(D0H_REGISTER_SELFTEST)/rewired.log \
	    || { echo "d0-1g4-register-groups-selftest: the check failed, but not on the gate of $(D0H_REGISTER_REWIRED)"; exit 1; }; \
	echo "d0-1g4-register-groups-selftest: $(D0H_REGISTER_REWIRED) under $$gate was caught"

# ---- Pin table and abstract --------------------------------------------------

# The grade takes D0's place, so its pins must equal C0's committed table,
# which D0's equal, and its LEF must equal D0's byte for byte. Each check
# must tell apart a copy with trigger[0] moved by a track.
D0H_PIN_CHECK := $(D0H_CHECKS)/pin_table
D0_LEF        := $(D0_BUILD)/views/frp.lef

.PHONY: d0-1g4-pin-check d0-1g4-lef-check

d0-1g4-pin-check: $(D0H_JSON)
	$(D0H_MAKE) gds
	@mkdir -p $(D0H_PIN_CHECK)
	FRP_PIN_SOURCE=$(D0H_BUILD)/final/frp.odb FRP_PIN_TABLE=$(D0H_PIN_CHECK)/layout_pins.txt \
	    FRP_PIN_ORIGIN="C0 (make c0-pin-table)" $(PNR) scripts/pin_table.tcl > $(D0H_PIN_CHECK)/pin_table.log 2>&1
	cmp $(D0H_PIN_CHECK)/layout_pins.txt $(C0_PINS) \
	    || { diff $(C0_PINS) $(D0H_PIN_CHECK)/layout_pins.txt | head; echo "d0-1g4-pin-check: the grade's pins differ from $(C0_PINS)"; exit 1; }
	awk '$$1 == "trigger[0]" { $$4 = sprintf("%.4f", $$4 + 0.048); $$6 = sprintf("%.4f", $$6 + 0.048) } { print }' \
	    $(C0_PINS) > $(D0H_PIN_CHECK)/moved_pin.txt
	@if cmp -s $(D0H_PIN_CHECK)/layout_pins.txt $(D0H_PIN_CHECK)/moved_pin.txt; then \
	    echo "d0-1g4-pin-check: a table with trigger[0] moved by a track compared equal"; exit 1; fi
	@echo "d0-1g4-pin-check: the grade's pins equal $(C0_PINS), and a moved pin is told apart"

# D0's views come from the rule of the 1.25 GHz grade's include.

d0-1g4-lef-check: $(D0H_JSON) $(D0_LEF)
	$(D0H_MAKE) views check-views-selftest CHECK_DIR=$(D0H_CHECKS) FRP_COPY_DIR=$(D0H_CHECKS)/selftest
	cmp $(D0H_BUILD)/views/frp.lef $(D0_LEF)
	@if cmp $(D0H_BUILD)/views/selftest/moved_pin.lef $(D0_LEF); then \
	    echo "d0-1g4-lef-check: a LEF with a moved pin compared equal"; exit 1; fi
	@echo "d0-1g4-lef-check: the grade's LEF equals D0's, and a moved pin is told apart"

# ---- Hold buffers ------------------------------------------------------------

# D0's table, from the grade's eco database at FF in the functional mode
D0H_HOLD_REPORT := $(D0H_BUILD)/reports/hold_buffers.rpt

.PHONY: d0-1g4-hold-buffers

d0-1g4-hold-buffers: $(D0H_JSON)
	$(D0H_MAKE) hold-buffers CHECK_DIR=$(D0H_CHECKS)
	@grep -qxF '# database $(D0H_BUILD)/eco/frp_eco.odb (eco)' $(D0H_HOLD_REPORT) \
	    || { echo "d0-1g4-hold-buffers: the table is not of the grade's eco database"; exit 1; }
	@awk -F '  +' -v labels='functional, macro pins|functional, register to register|shift only' ' \
	    BEGIN { count = split(labels, wanted, "|"); for (position = 1; position <= count; position++) order[wanted[position]] = position } \
	    $$1 in order && $$3 ~ /^[0-9]+$$/ { buffers[$$1] = $$3 } \
	    END { for (position = 1; position <= count; position++) { label = wanted[position]; \
	              if (!(label in buffers)) { print "d0-1g4-hold-buffers: no row " label; exit 1 } \
	              printf "d0-1g4-hold-buffers: %-34s %5d buffers\n", label, buffers[label] } }' $(D0H_HOLD_REPORT)

# ---- Equivalence with D0's RTL -----------------------------------------------

# The grade's synthesized netlist against D0's RTL, with the grade's package
# in place of D0's, since it alone carries the new identification. The two
# share every register name, so no renaming is needed.
.PHONY: d0-1g4-rtl-equivalence d0-1g4-rtl-equivalence-selftest

d0-1g4-rtl-equivalence d0-1g4-rtl-equivalence-selftest: d0-1g4-%: $(D0H_JSON) $(D0_JSON)
	$(D0H_MAKE) $* EQ_REFERENCE_JSON=$(D0_JSON) EQ_REFERENCE_SWAP=frp_pkg.sv

# The proof takes the grade's package for D0's, so the packages must differ
# in the identification's base part alone. A copy with MARK_WORD changed
# must fail.
D0H_PACKAGE_COPY  := $(D0H_CHECKS)/selftest/frp_pkg.sv
d0h_package_diff   = diff $(D0_BUILD)/source/rtl/frp_pkg.sv $(1) | grep '^[<>]' | sed 's/  */ /g'
D0H_PACKAGE_LINES := "< localparam logic [7:0] IDENT_BASE = 8'h17;" "> localparam logic [7:0] IDENT_BASE = 8'h19;"

.PHONY: d0-1g4-package-check

d0-1g4-package-check: $(D0H_JSON) $(D0_JSON)
	@[ "$$($(call d0h_package_diff,$(D0H_BUILD)/source/rtl/frp_pkg.sv))" = "$$(printf '%s\n' $(D0H_PACKAGE_LINES))" ] \
	    || { $(call d0h_package_diff,$(D0H_BUILD)/source/rtl/frp_pkg.sv); echo "d0-1g4-package-check: the grade's package differs from D0's in more than IDENT_BASE"; exit 1; }
	@mkdir -p $(dir $(D0H_PACKAGE_COPY))
	sed 's/\(MARK_WORD *= *\)32.h3CC3_C33C/\132'"'"'h3CC3_C33D/' $(D0H_BUILD)/source/rtl/frp_pkg.sv > $(D0H_PACKAGE_COPY)
	@if [ "$$($(call d0h_package_diff,$(D0H_PACKAGE_COPY)))" = "$$(printf '%s\n' $(D0H_PACKAGE_LINES))" ]; then \
	    echo "d0-1g4-package-check: a package with MARK_WORD changed passed"; exit 1; fi
	@echo "d0-1g4-package-check: the grade's package differs from D0's in IDENT_BASE alone, and a changed MARK_WORD is told apart"

# ---- Release checks ----------------------------------------------------------

# What make signoff runs for the grade after its sign-off run, the own
# checks with CLOCK_SIGNOFF naming that run
D0H_RELEASE_CHECKS := d0-1g4-own-checks d0-1g4-pin-check d0-1g4-lef-check d0-1g4-spare-report \
                      d0-1g4-spare-report-selftest d0-1g4-rtl-equivalence d0-1g4-package-check \
                      d0-1g4-register-groups
