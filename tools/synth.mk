# ==============================================================================
# synth.mk
# Synthesis and equivalence rules for gatesyn and eqcheck
# ==============================================================================

FILTER_COUNT ?= 6

SYNTH_DIR    := $(BUILD)/synth
SYNTH_SDC    := constraints/frp_func.sdc
SYNTH_TOOLS   = $(shell gatesyn --version 2>/dev/null)

EQ_DIR       := $(BUILD)/eqcheck
EQ_NETLIST   ?= $(BUILD)/place/frp_placed.v
EQ_TOOLS      = $(shell eqcheck --version 2>/dev/null) $(SYNTH_TOOLS)

# A netlist with inferred clock gates is proved with the hints of its own
# synthesis run, which name the enable of each gate.
EQ_HINTS       = $(if $(FRP_CLOCK_GATE_MIN_BITS),hints,stages)
EQ_CLOCK_GATES = $(if $(FRP_CLOCK_GATE_MIN_BITS),as_enables,as_cells)

# Slow-corner libraries, LVT first, with the macro last
LIB_DIR      := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBERTY      := $(foreach vt,LVT RVT SLVT, \
                    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                $(LIB_DIR)/fakeregfile_128x64.lib

empty        :=
space        := $(empty) $(empty)
comma        := ,
LIBERTY_LIST  = $(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(LIBERTY))))

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(SYNTH_DIR)/frp.v

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$@,tools/synth.tcl $(SYNTH_SDC) $(RTL_FILES) $(GRADE_SETTINGS),FILTER_COUNT=$(FILTER_COUNT) $(SYNTH_TOOLS) $(FLOW_HOME))

$(SYNTH_DIR)/frp.v: $(SYNTH_DIR)/inputs.sha256
	gatesyn tools/synth.tcl $(FILTER_COUNT) $(SYNTH_DIR) $(SYNTH_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log || true

# ------------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ------------------------------------------------------------------------------

# The checker refuses paths through the build link and inputs in its own
# folder, so it runs in the real folder with its inputs one level below. The
# scan outputs are taken off both designs, and scan_en is held at 0.
equivalence: $(EQ_DIR)/equivalent

# The placement stage writes its netlist beside its DEF.
$(BUILD)/place/frp_placed.v: $(BUILD)/place/frp_placed.def ;

$(EQ_DIR)/inputs.sha256: $(EQ_NETLIST) $(SYNTH_DIR)/frp.v FORCE
	$(call stamp,$@,$(EQ_NETLIST) tools/eqcheck.yaml $(RTL_FILES),FILTER_COUNT=$(FILTER_COUNT) $(EQ_CLOCK_GATES) $(EQ_TOOLS) $(FLOW_HOME))

$(EQ_DIR)/equivalent: $(EQ_DIR)/inputs.sha256
	rm -rf $(EQ_DIR)/run $@
	mkdir -p $(EQ_DIR)/run/in
	gatesyn ref --top frp -G FILTER_COUNT=$(FILTER_COUNT) $(addprefix --lib ,$(LIBERTY)) \
	    --remove-port scan_out --findings $(EQ_DIR)/run/in/ref.findings \
	    -o $(EQ_DIR)/run/in/ref.v $(RTL_FILES) > $(EQ_DIR)/run/reference.log 2>&1
	perl -0pe 's{(module\s+frp\s*\()(.*?)(\);)}{my ($$h, $$p, $$t) = ($$1, $$2, $$3); $$p =~ s/,\s*scan_out\b//; "$$h$$p$$t"}se;' \
	     -e 's/^(\s*)output(\s+\[19:0\]\s+scan_out\s*;)/$$1wire$$2/m' \
	    $(EQ_NETLIST) > $(EQ_DIR)/run/in/netlist.v
	! grep -Eq '^\s*output\b.*\bscan_out\b' $(EQ_DIR)/run/in/netlist.v
	cp -r $(SYNTH_DIR)/$(EQ_HINTS) $(EQ_DIR)/run/in/hints
	sed -e "s|@LIBERTY@|$(LIBERTY_LIST)|" -e "s|@CLOCK_GATES@|$(EQ_CLOCK_GATES)|" tools/eqcheck.yaml > $(EQ_DIR)/run/job.yaml
	cd "$$(realpath $(EQ_DIR)/run)" && eqcheck --config job.yaml 2>&1 | tee eqcheck.out | tail -3
	touch $@

# ------------------------------------------------------------------------------
# Equivalence of the synthesized netlist with another design's RTL
# ------------------------------------------------------------------------------

# The synthesized netlist, with its own hints, against the RTL of the design
# that it replaces (EQ_REFERENCE_JSON), for a revision that changes only how
# registers load. EQ_REFERENCE_SWAP names files that the reference takes from
# this design, such as frp_pkg.sv with the identification. EQ_RENAME names a
# sed script that gives registers which the revision renamed their old names
# in the netlist and the hints, since the search pairs registers by name
# first; a name carries no function. The selftest gives
# one register's gate the enable of another's, and the checker must end with
# 1, or with 2 and that gate as its suspect, since such a difference shows
# only after a register read that the search may not reach.
EQ_REFERENCE_JSON  ?=
EQ_REFERENCE_SWAP  ?=
EQ_RENAME          ?=
EQ_REFERENCE_FILES  = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(EQ_REFERENCE_JSON)"))["files"]))')
EQ_REFERENCE_RTL    = $(foreach file,$(EQ_REFERENCE_FILES),$(if $(filter $(notdir $(file)),$(EQ_REFERENCE_SWAP)),$(filter %/$(notdir $(file)),$(RTL_FILES)),$(file)))
RTL_EQ_DIR         := $(BUILD)/rtl_equivalence
RTL_EQ_MOVED       ?= u_vc_tracker.drop_count[0]
RTL_EQ_DONOR       ?= u_vc_tracker.drop_count[16]
rtl_eq_gate         = $$(awk -F'\t' -v name='$(1)' '$$1 == name && sub(/^behind the clock gate /, "", $$6) { print $$6 }' $(SYNTH_DIR)/registers.tsv)

# $(call rtl_equivalence_job,FOLDER,NETLIST) writes the reference, the
# netlist without scan_out, the hints and the job into FOLDER/run.
define rtl_equivalence_job
rm -rf $(1)/run
mkdir -p $(1)/run/in
gatesyn ref --top frp -G FILTER_COUNT=$(FILTER_COUNT) $(addprefix --lib ,$(LIBERTY)) \
    --remove-port scan_out --findings $(1)/run/in/ref.findings \
    -o $(1)/run/in/ref.v $(EQ_REFERENCE_RTL) > $(1)/run/reference.log 2>&1
perl -0pe 's{(module\s+frp\s*\()(.*?)(\);)}{my ($$h, $$p, $$t) = ($$1, $$2, $$3); $$p =~ s/,\s*scan_out\b//; "$$h$$p$$t"}se;' \
     -e 's/^(\s*)output(\s+\[19:0\]\s+scan_out\s*;)/$$1wire$$2/m' \
    $(2) > $(1)/run/in/netlist.v
! grep -Eq '^\s*output\b.*\bscan_out\b' $(1)/run/in/netlist.v
cp -r $(SYNTH_DIR)/$(EQ_HINTS) $(1)/run/in/hints
$(if $(EQ_RENAME),sed -i -f $(EQ_RENAME) $(1)/run/in/netlist.v $(1)/run/in/hints/*.v)
sed -e "s|@LIBERTY@|$(LIBERTY_LIST)|" -e "s|@CLOCK_GATES@|$(EQ_CLOCK_GATES)|" tools/eqcheck.yaml > $(1)/run/job.yaml
endef

.PHONY: rtl-equivalence rtl-equivalence-selftest

rtl-equivalence: $(RTL_EQ_DIR)/equivalent

$(RTL_EQ_DIR)/inputs.sha256: $(SYNTH_DIR)/frp.v FORCE
	$(if $(EQ_REFERENCE_JSON),,$(error rtl-equivalence: EQ_REFERENCE_JSON names no design file))
	$(call stamp,$@,$(SYNTH_DIR)/frp.v tools/eqcheck.yaml $(EQ_REFERENCE_JSON) $(EQ_REFERENCE_RTL) $(EQ_RENAME),FILTER_COUNT=$(FILTER_COUNT) $(EQ_REFERENCE_SWAP) $(EQ_CLOCK_GATES) $(EQ_TOOLS) $(FLOW_HOME))

$(RTL_EQ_DIR)/equivalent: $(RTL_EQ_DIR)/inputs.sha256
	rm -f $@
	$(call rtl_equivalence_job,$(RTL_EQ_DIR)/proof,$(SYNTH_DIR)/frp.v)
	cd "$$(realpath $(RTL_EQ_DIR)/proof/run)" && eqcheck --config job.yaml 2>&1 | tee eqcheck.out | tail -3
	touch $@

rtl-equivalence-selftest: $(SYNTH_DIR)/frp.v
	$(if $(EQ_REFERENCE_JSON),,$(error rtl-equivalence-selftest: EQ_REFERENCE_JSON names no design file))
	@mkdir -p $(RTL_EQ_DIR)/selftest
	@moved=$(call rtl_eq_gate,$(RTL_EQ_MOVED)); donor=$(call rtl_eq_gate,$(RTL_EQ_DONOR)); \
	[ -n "$$moved" ] && [ -n "$$donor" ] && [ "$$moved" != "$$donor" ] \
	    || { echo "rtl-equivalence-selftest: $(RTL_EQ_MOVED) and $(RTL_EQ_DONOR) are not behind two inferred gates"; exit 1; }; \
	awk -v moved="$$moved" -v donor="$$donor" ' \
	    NR == FNR { if ($$2 == donor) reading = 1; \
	                if (reading && match($$0, /\.ENA\([^)]*\)/)) { enable = substr($$0, RSTART, RLENGTH); reading = 0 } next } \
	    $$2 == moved { writing = 1 } \
	    writing && match($$0, /\.ENA\([^)]*\)/) { old = substr($$0, RSTART, RLENGTH); sub(/\.ENA\([^)]*\)/, enable); moves++; writing = 0 } \
	    { print } \
	    END { exit !(moves == 1 && enable != "" && enable != old) }' \
	    $(SYNTH_DIR)/frp.v $(SYNTH_DIR)/frp.v > $(RTL_EQ_DIR)/selftest/moved_enable.v \
	    || { echo "rtl-equivalence-selftest: the enable of $$moved was not replaced by the other one of $$donor"; exit 1; }; \
	echo "rtl-equivalence-selftest: $$moved ($(RTL_EQ_MOVED)) takes the enable of $$donor ($(RTL_EQ_DONOR))"
	$(call rtl_equivalence_job,$(RTL_EQ_DIR)/selftest,$(RTL_EQ_DIR)/selftest/moved_enable.v)
	@moved=$(call rtl_eq_gate,$(RTL_EQ_MOVED)); \
	cd "$$(realpath $(RTL_EQ_DIR)/selftest/run)" && { eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; }; \
	tail -3 eqcheck.out; \
	if [ "$$status" = 1 ]; then \
	    echo "rtl-equivalence-selftest: the moved enable was found not equivalent (exit 1)"; \
	elif [ "$$status" = 2 ] && grep -qF "suspect: $$moved " eqcheck.out; then \
	    echo "rtl-equivalence-selftest: the moved enable was left unproved (exit 2), with $$moved as the suspect"; \
	else \
	    echo "rtl-equivalence-selftest: the check ended with $$status on the moved enable, without $$moved as the suspect"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Tools that the flow and the sign-off need
# ------------------------------------------------------------------------------

tools-check:
	@for tool in signoff gatesyn laypnr eqcheck poppy verilator openroad yosys; do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools-check: every tool is installed"
