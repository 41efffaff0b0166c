# ECO AFTER RELEASE 1.1
# Make include for the change that follows release 1.1: synthesis of the patched copy, and the
# layout stages that start from the final database of 1.1. The Makefile sets ECO_DIR, ECO_SRC
# and ECO_RTL_FILES, and the physical flow's include sets PNR_TOOL, PNR_DIR and the stamps.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/lupus_eft.v
ECO_PNR_DIR := $(ECO_DIR)/pnr
ECO_COMMON := flow/setup.tcl flow/corners.tcl flow/eco_common.tcl tools/eco.mk

# SYNTHESIS OF THE PATCHED COPY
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

# LAYOUT STAGES OF THE ECO
# stage, script, previous stage, further inputs, command after it. The first stage starts from
# the final database of 1.1 and counts every stage of the release flow among its inputs.
define eco_stage
$(STAMP_DIR)/eco_$(1).hash: $(if $(3),$(STAMP_DIR)/eco_$(3).hash,$(STAMP_DIR)/pnr_final.hash) $(4) FORCE
	@mkdir -p $$(@D)
	@(echo "$(PNR_THREADS) $(PLATFORM_DIR)"; cat $$(firstword $$^); sha256sum $(2) $(ECO_COMMON) $(4)) | sha256sum > $$@.new
	@cmp -s $$@.new $$@ && rm -f $$@.new || mv $$@.new $$@

$(ECO_PNR_DIR)/$(1).odb: $(STAMP_DIR)/eco_$(1).hash | $(if $(3),$(ECO_PNR_DIR)/$(3).odb,$(PNR_DIR)/final.odb)
	@mkdir -p $(ECO_PNR_DIR)
	PNR_DIR=$(ECO_PNR_DIR) $(PNR_TOOL) -threads $(PNR_THREADS) -no_init -exit $(2) > $(ECO_PNR_DIR)/$(1).log 2>&1 \
	  || { rm -f $$@ $(ECO_PNR_DIR)/$(1).def; tail -20 $(ECO_PNR_DIR)/$(1).log; exit 1; }
	@grep -h -E '^(ECO|FINAL)' $(ECO_PNR_DIR)/$(1).log || true
	$(if $(5),( $(5) ) || { rm -f $$@ $(ECO_PNR_DIR)/$(1).def; exit 1; })

$(ECO_PNR_DIR)/$(1).def: $(ECO_PNR_DIR)/$(1).odb ;
endef

eco_extract = EXTRACT_STAGE=$(1) PNR_DIR=$(ECO_PNR_DIR) $(PNR_EXTRACT_TOOL) -threads $(PNR_THREADS) -no_init -exit \
  flow/extract.tcl > $(ECO_PNR_DIR)/$(1)_extract.log 2>&1 || { tail -20 $(ECO_PNR_DIR)/$(1)_extract.log; exit 1; }

$(eval $(call eco_stage,held_change,flow/eco_change.tcl,,$(PNR_LATE) eco/held_cells.txt))
$(eval $(call eco_stage,held_route,flow/eco_route.tcl,held_change,$(PNR_LATE),$(call eco_extract,held_route)))
$(eval $(call eco_stage,9_eco,flow/eco_repair.tcl,held_route,$(PNR_LATE) tools/hooks/eco_repair_options.tcl flow/extract.tcl))
$(eval $(call eco_stage,final,flow/final.tcl,9_eco,$(PNR_LATE) flow/extract.tcl,\
  $(call eco_extract,final) && cp $(ECO_PNR_DIR)/final_extracted.spef $(ECO_PNR_DIR)/final.spef \
  && cp $(PNR_DIR)/slices.csv $(ECO_PNR_DIR)/slices.csv))

$(ECO_PNR_DIR)/final.v $(ECO_PNR_DIR)/final.spef $(ECO_PNR_DIR)/scan_chains.csv: $(ECO_PNR_DIR)/final.odb ;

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

# The ECO route's use of each gcell, with the nets that the change touched drawn over it.
$(ECO_PNR_DIR)/held_route_congestion.png: $(ECO_PNR_DIR)/held_route.odb flow/congestion_map.py
	python3 flow/congestion_map.py --guide $(ECO_PNR_DIR)/held_route.guide --def $(ECO_PNR_DIR)/held_route.def \
	  --lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef --lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
	  --nets $(ECO_PNR_DIR)/reports/held_change_nets.txt --png $@ > $(ECO_PNR_DIR)/held_route_congestion.txt \
	  || { rm -f $@; exit 1; }
	@grep -v ' net ' $(ECO_PNR_DIR)/held_route_congestion.txt

$(ECO_PNR_DIR)/final.png: $(ECO_PNR_DIR)/final.odb flow/picture.tcl
	PNR_DIR=$(ECO_PNR_DIR) PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen $(PNR_IMAGE_TOOL) -no_init -exit flow/picture.tcl \
	  > $(ECO_PNR_DIR)/picture_final.log 2>&1 || { rm -f $@; tail -20 $(ECO_PNR_DIR)/picture_final.log; exit 1; }

.PHONY: eco-picture
eco-picture: $(ECO_PNR_DIR)/final.png $(ECO_PNR_DIR)/held_route_congestion.png
