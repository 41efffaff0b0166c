# ECO AFTER RELEASE 1.3
# Make include for the change that follows release 1.3: synthesis of the patched copy, and the
# layout stages that make the change in metal alone on the final database of 1.3. The Makefile
# sets ECO_DIR, ECO_SRC and ECO_RTL_FILES, and the physical flow's include sets PNR_TOOL,
# PNR_DIR and the stamps.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/lupus_eft.v
ECO_PNR_DIR := $(ECO_DIR)/pnr
ECO_SDC := $(ECO_SRC)/constraints/func.sdc
ECO_COMMON := flow/setup.tcl flow/corners.tcl flow/eco_common.tcl tools/eco.mk eco/base_final_def.sha256

# SYNTHESIS OF THE PATCHED COPY
# With the constraints of main: the ECO's own name spare cells, which this netlist lacks.
$(STAMP_DIR)/eco_synth.hash: $(STAMP_DIR)/eco_src.hash FORCE
	@(echo "$(SYNTH_VT)"; cat $(STAMP_DIR)/eco_src.hash; sha256sum $(wildcard constraints/*.sdc) tools/synth.tcl tools/eco.mk) \
	  | sha256sum > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

$(ECO_NETLIST): $(STAMP_DIR)/eco_synth.hash | $(ECO_SRC)/design.json
	@mkdir -p $(ECO_SYNTH_DIR)
	rm -rf $(ECO_SYNTH_DIR)/stages
	$(SYNTH_TOOL) tools/synth.tcl $(ECO_SYNTH_DIR) "$(SYNTH_VT)" $(SYNTH_SDC) $(ECO_RTL_FILES) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@if grep -E '\[SDC-[0-9]+\]|^ERROR' $(ECO_SYNTH_DIR)/synth.log; then echo "synthesis: constraints not read cleanly"; rm -f $@; exit 1; fi

# BASE DATABASE
# The change is made against the masks of release 1.3, so the ECO starts only from a final
# DEF whose digest is the one recorded for 1.3.
$(STAMP_DIR)/eco_base.hash: $(STAMP_DIR)/pnr_final.hash eco/base_final_def.sha256 FORCE | $(PNR_DIR)/final.odb
	@digest=$$(sha256sum < $(PNR_DIR)/final.def | cut -d' ' -f1); \
	if [ "$$digest" != "$$(cut -d' ' -f1 eco/base_final_def.sha256)" ]; then \
	  echo "ECO base: $(PNR_DIR)/final.def has SHA-256 $$digest, not that of release 1.3 in eco/base_final_def.sha256"; \
	  exit 1; fi; \
	echo "ECO base: $(PNR_DIR)/final.def SHA-256 $$digest, release 1.3"
	@(cat $(STAMP_DIR)/pnr_final.hash; cat eco/base_final_def.sha256) | sha256sum > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

# LAYOUT STAGES OF THE ECO
# stage, script, previous stage, further inputs, command after it. The first stage starts from
# the checked final database of 1.3.
define eco_stage
$(STAMP_DIR)/eco_$(1).hash: $(if $(3),$(STAMP_DIR)/eco_$(3).hash,$(STAMP_DIR)/eco_base.hash) $(4) FORCE
	@mkdir -p $$(@D)
	@(echo "$(PNR_THREADS) $(PLATFORM_DIR)"; cat $$(firstword $$^); sha256sum $(2) $(ECO_COMMON) $(4)) | sha256sum > $$@.new
	@cmp -s $$@.new $$@ && rm -f $$@.new || mv $$@.new $$@

$(ECO_PNR_DIR)/$(1).odb: $(STAMP_DIR)/eco_$(1).hash | $(if $(3),$(ECO_PNR_DIR)/$(3).odb,$(PNR_DIR)/final.odb)
	@mkdir -p $(ECO_PNR_DIR)
	PNR_DIR=$(ECO_PNR_DIR) PNR_SDC=$(ECO_SDC) $(PNR_TOOL) -threads $(PNR_THREADS) -no_init -exit $(2) \
	  > $(ECO_PNR_DIR)/$(1).log 2>&1 || { rm -f $$@ $(ECO_PNR_DIR)/$(1).def; tail -20 $(ECO_PNR_DIR)/$(1).log; exit 1; }
	@grep -h -E '^(ECO|FINAL)' $(ECO_PNR_DIR)/$(1).log || true
	$(if $(5),( $(5) ) || { rm -f $$@ $(ECO_PNR_DIR)/$(1).def; exit 1; })

$(ECO_PNR_DIR)/$(1).def: $(ECO_PNR_DIR)/$(1).odb ;
endef

eco_extract = EXTRACT_STAGE=$(1) PNR_DIR=$(ECO_PNR_DIR) $(PNR_EXTRACT_TOOL) -threads $(PNR_THREADS) -no_init -exit \
  flow/extract.tcl > $(ECO_PNR_DIR)/$(1)_extract.log 2>&1 || { tail -20 $(ECO_PNR_DIR)/$(1)_extract.log; exit 1; }

ECO_LATE := $(ECO_SRC)/design.json $(ECO_SDC) $(wildcard $(ECO_SRC)/constraints/*.sdc)
$(eval $(call eco_stage,spawn_change,flow/eco_change.tcl,,eco/spawn_off_cells.txt $(PNR_DIR)/scan_chains.csv))
$(eval $(call eco_stage,9_eco,flow/eco_route.tcl,spawn_change,$(ECO_LATE),$(call eco_extract,9_eco)))
$(eval $(call eco_stage,final,flow/final.tcl,9_eco,$(ECO_LATE) flow/extract.tcl,\
  $(call eco_extract,final) && cp $(ECO_PNR_DIR)/final_extracted.spef $(ECO_PNR_DIR)/final.spef \
  && cp $(PNR_DIR)/slices.csv $(ECO_PNR_DIR)/slices.csv))

$(ECO_PNR_DIR)/final.v $(ECO_PNR_DIR)/final.spef $(ECO_PNR_DIR)/scan_chains.csv $(ECO_PNR_DIR)/change_cells.txt: \
  $(ECO_PNR_DIR)/final.odb ;

$(STAMP_DIR)/eco_gds.hash: $(STAMP_DIR)/eco_final.hash FORCE
	@(cat $<; sha256sum flow/gds.py) | sha256sum > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

$(ECO_PNR_DIR)/final.gds: $(STAMP_DIR)/eco_gds.hash | $(ECO_PNR_DIR)/final.odb
	$(PNR_PYTHON) flow/gds.py --def $(ECO_PNR_DIR)/final.def --platform $(PLATFORM_DIR) --top lupus_eft \
	  --out $@ > $(ECO_PNR_DIR)/gds.log 2>&1 || { rm -f $@; tail -20 $(ECO_PNR_DIR)/gds.log; exit 1; }
	@tail -1 $(ECO_PNR_DIR)/gds.log

.PHONY: eco-synth eco
eco-synth: $(ECO_NETLIST)
eco: $(ECO_NETLIST) $(ECO_PNR_DIR)/final.gds $(ECO_PNR_DIR)/final.v

$(ECO_PNR_DIR)/final.png: $(ECO_PNR_DIR)/final.odb flow/picture.tcl
	PNR_DIR=$(ECO_PNR_DIR) PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen $(PNR_IMAGE_TOOL) -no_init -exit flow/picture.tcl \
	  > $(ECO_PNR_DIR)/picture_final.log 2>&1 || { rm -f $@; tail -20 $(ECO_PNR_DIR)/picture_final.log; exit 1; }

.PHONY: eco-picture
eco-picture: $(ECO_PNR_DIR)/final.png
