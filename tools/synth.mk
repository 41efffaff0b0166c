# SYNTHESIS
# Make include for the gate-level netlist. The Makefile sets RTL_FILES, SYNTH_DIR and STAMP_DIR.
SYNTH_TOOL ?= gatesyn
SYNTH_VT ?= LVT SLVT
SYNTH_SDC ?= constraints/func.sdc
SYNTH_NETLIST := $(SYNTH_DIR)/lupus_eft.v
SYNTH_INPUTS := $(RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl tools/synth.mk design.json

$(STAMP_DIR)/synth.hash: FORCE
	@mkdir -p $(@D)
	@(echo "$(SYNTH_VT)"; sha256sum $(SYNTH_INPUTS)) | sha256sum > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

# A constraint that the tool can't run is only a warning there, so any SDC message fails the step.
$(SYNTH_NETLIST): $(STAMP_DIR)/synth.hash
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH_TOOL) tools/synth.tcl $(SYNTH_DIR) "$(SYNTH_VT)" $(SYNTH_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@if grep -E '\[SDC-[0-9]+\]|^ERROR' $(SYNTH_DIR)/synth.log; then echo "synthesis: constraints not read cleanly"; rm -f $@; exit 1; fi
	@grep -E 'FLOW-040|FLOW-046|FLOW-042' $(SYNTH_DIR)/synth.log || true
	@awk '/^ *[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+ /{ total++; if ($$1 ~ /_SL$$/) slvt++ } \
	  END { printf "cells %d slvt %d share %.1f%%\n", total, slvt, total ? 100 * slvt / total : 0 }' $@ | tee $(SYNTH_DIR)/vt.rpt

synth: $(SYNTH_NETLIST)
