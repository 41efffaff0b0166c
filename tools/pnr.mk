# PHYSICAL FLOW
# Make include for the flow from the netlist to the final database and GDS. The Makefile sets BUILD,
# STAMP_DIR and SYNTH_NETLIST. Each stage opens the previous stage's database and writes its
# own; a stage runs again when the content of its script, of its own inputs or of any earlier
# stage's inputs changes.
PNR_TOOL ?= laypnr
PNR_IMAGE_TOOL ?= openroad
PNR_THREADS ?= 8
PNR_DIR := $(BUILD)/pnr
PNR_NETLIST ?= $(SYNTH_NETLIST)
PNR_SDC ?= constraints/func.sdc
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
PNR_HOOK_DIR ?= tools/hooks
export PNR_DIR PNR_NETLIST PNR_SDC PLATFORM_DIR PNR_HOOK_DIR

PNR_COMMON := flow/setup.tcl flow/scan_cells.tcl tools/pnr.mk

# stage, script, previous stage, further inputs, command before the stage, command after it
# The database depends on the stage's hash alone, and on the previous database only for its
# order, so a file written again with the same content (a netlist, a checkout's scripts)
# leaves the stage as it is.
define pnr_stage
$(STAMP_DIR)/pnr_$(1).hash: $(if $(3),$(STAMP_DIR)/pnr_$(3).hash) $(4) FORCE
	@mkdir -p $$(@D)
	@(echo "$(PNR_THREADS) $(PLATFORM_DIR)"; $(if $(3),cat $(STAMP_DIR)/pnr_$(3).hash;) \
	  sha256sum $(2) $(PNR_COMMON) $(4)) | sha256sum > $$@.new
	@cmp -s $$@.new $$@ && rm -f $$@.new || mv $$@.new $$@

$(PNR_DIR)/$(1).odb: $(STAMP_DIR)/pnr_$(1).hash | $(if $(3),$(PNR_DIR)/$(3).odb)
	@mkdir -p $(PNR_DIR)
	$(5)
	$(PNR_TOOL) -threads $(PNR_THREADS) -no_init -exit $(2) > $(PNR_DIR)/$(1).log 2>&1 \
	  || { rm -f $$@ $(PNR_DIR)/$(1).def; tail -20 $(PNR_DIR)/$(1).log; exit 1; }
	@grep -h '^[A-Z]* ' $(PNR_DIR)/$(1).log | grep -E '^(FLOORPLAN|SCAN|PINS|POWER|SLICES|PLACE|CTS|ROUTE|ECO|FINAL) ' || true
	$(if $(6),( $(6) ) || { rm -f $$@ $(PNR_DIR)/$(1).def; exit 1; })

$(PNR_DIR)/$(1).def: $(PNR_DIR)/$(1).odb ;
endef

$(eval $(call pnr_stage,1_floorplan,flow/floorplan.tcl,,$(PNR_NETLIST)))
$(eval $(call pnr_stage,2_scan_swap,flow/scan_swap.tcl,1_floorplan,))
$(eval $(call pnr_stage,3_pins,flow/pins.tcl,2_scan_swap,flow/pins_release_12.tcl))
$(eval $(call pnr_stage,4_power,flow/power.tcl,3_pins,))
$(eval $(call pnr_stage,5_slices,flow/slices.tcl,4_power,flow/row_sites.tcl))
$(eval $(call pnr_stage,6_place,flow/place.tcl,5_slices,flow/scan_stitch.tcl flow/spare_cells.tcl flow/spare_sites.py \
  flow/row_sites.tcl $(PNR_SDC) $(wildcard constraints/*.sdc)))

PLACED_DEF := $(PNR_DIR)/6_place.def

# Stages from the clock tree on time the SS and FF corners, and source the
# router's own options from hooks.
PNR_LATE := flow/corners.tcl $(PNR_SDC) $(wildcard constraints/*.sdc)
$(eval $(call pnr_stage,7_cts,flow/cts.tcl,6_place,$(PNR_LATE) tools/hooks/cts_options.tcl tools/hooks/hold_options.tcl \
  flow/clock_buffer_tree.tcl flow/clock_sram.tcl flow/scan_reorder.tcl flow/scan_enable.tcl flow/hold_cells.tcl))
$(eval $(call pnr_stage,8_route,flow/route.tcl,7_cts,$(PNR_LATE)))
# The ECO and the checks time the routed layout on parasitics extracted in OpenROAD, as
# sign-off's are: the router's own extraction read clock nets up to 10% off.
PNR_EXTRACT_TOOL ?= openroad
pnr_extract = EXTRACT_STAGE=$(1) $(PNR_EXTRACT_TOOL) -threads $(PNR_THREADS) -no_init -exit flow/extract.tcl \
  > $(PNR_DIR)/$(1)_extract.log 2>&1 || { tail -20 $(PNR_DIR)/$(1)_extract.log; exit 1; }
$(eval $(call pnr_stage,9_eco,flow/eco.tcl,8_route,$(PNR_LATE) tools/hooks/hold_options.tcl flow/hold_cells.tcl flow/extract.tcl,\
  $(call pnr_extract,8_route)))
$(eval $(call pnr_stage,final,flow/final.tcl,9_eco,$(PNR_LATE) flow/extract.tcl,,\
  $(call pnr_extract,final) && cp $(PNR_DIR)/final_extracted.spef $(PNR_DIR)/final.spef))

FINAL_DEF := $(PNR_DIR)/final.def
$(PNR_DIR)/final.v: $(PNR_DIR)/final.odb ;

# The GDS merge runs in KLayout's Python module, from the final DEF.
PNR_PYTHON ?= python3
$(STAMP_DIR)/gds.hash: $(STAMP_DIR)/pnr_final.hash FORCE
	@(cat $<; sha256sum flow/gds.py) | sha256sum > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

$(PNR_DIR)/final.gds: $(STAMP_DIR)/gds.hash | $(PNR_DIR)/final.odb
	$(PNR_PYTHON) flow/gds.py --def $(PNR_DIR)/final.def --platform $(PLATFORM_DIR) --top lupus_eft \
	  --out $@ > $(PNR_DIR)/gds.log 2>&1 || { rm -f $@; tail -20 $(PNR_DIR)/gds.log; exit 1; }
	@tail -1 $(PNR_DIR)/gds.log

$(PNR_DIR)/final.png: $(PNR_DIR)/final.odb flow/picture.tcl
	PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen $(PNR_IMAGE_TOOL) -no_init -exit flow/picture.tcl \
	  > $(PNR_DIR)/picture_final.log 2>&1 || { rm -f $@; tail -20 $(PNR_DIR)/picture_final.log; exit 1; }

# The router draws no pictures.
$(PNR_DIR)/6_place.png: $(PNR_DIR)/6_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(PNR_IMAGE_TOOL) -no_init -exit flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 \
	  || { rm -f $@; tail -20 $(PNR_DIR)/picture.log; exit 1; }

# The global route's use of each gcell, from the guides of placement and of the route stage.
$(PNR_DIR)/%_congestion.png: $(PNR_DIR)/%.odb flow/congestion_map.py
	python3 flow/congestion_map.py --guide $(PNR_DIR)/$*.guide --def $(PNR_DIR)/$*.def \
	  --lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef --lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
	  --png $@ > $(PNR_DIR)/$*_congestion.txt || { rm -f $@; exit 1; }
	@cat $(PNR_DIR)/$*_congestion.txt

# The placement with its cells coloured by floorplan region and the slice registers apart.
$(PNR_DIR)/6_place_units.png: $(PNR_DIR)/6_place.odb flow/placement_map.py
	python3 flow/placement_map.py --def $(PNR_DIR)/6_place.def --slices $(PNR_DIR)/slices.csv \
	  --lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef --lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
	  --png $@ || { rm -f $@; exit 1; }

.PHONY: floorplan picture cts route eco final gds check-floorplan-bad
floorplan: $(PNR_DIR)/4_power.odb
picture: $(PNR_DIR)/6_place.png $(PNR_DIR)/final.png $(PNR_DIR)/6_place_units.png \
  $(PNR_DIR)/6_place_congestion.png $(PNR_DIR)/8_route_congestion.png
cts: $(PNR_DIR)/7_cts.odb
route: $(PNR_DIR)/8_route.odb
eco: $(PNR_DIR)/9_eco.odb
final: $(PNR_DIR)/final.odb $(PNR_DIR)/final.v
gds: $(PNR_DIR)/final.gds

# The check holds the placed design to the floorplan; the second command shows that it
# fails on a bank turned by 90 degrees.
FLOORPLAN_CHECK = python3 flow/check_floorplan.py --pnr-dir $(PNR_DIR) --platform $(PLATFORM_DIR) \
  && tests/check_floorplan_bad.sh
check-floorplan-bad: $(PLACED_DEF)
	tests/check_floorplan_bad.sh
