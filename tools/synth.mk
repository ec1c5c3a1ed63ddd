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
# Tools that the flow and the sign-off need
# ------------------------------------------------------------------------------

tools-check:
	@for tool in signoff gatesyn laypnr eqcheck poppy verilator openroad yosys; do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools-check: every tool is installed"
