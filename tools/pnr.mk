# PHYSICAL FLOW
# Make include for the flow from the netlist to detailed placement. The Makefile sets BUILD,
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
export PNR_DIR PNR_NETLIST PNR_SDC PLATFORM_DIR

PNR_COMMON := flow/setup.tcl flow/scan_cells.tcl tools/pnr.mk

# stage, script, previous stage, further inputs
define pnr_stage
$(STAMP_DIR)/pnr_$(1).hash: $(if $(3),$(STAMP_DIR)/pnr_$(3).hash) FORCE
	@mkdir -p $$(@D)
	@(echo "$(PNR_THREADS) $(PLATFORM_DIR)"; $(if $(3),cat $(STAMP_DIR)/pnr_$(3).hash;) \
	  sha256sum $(2) $(PNR_COMMON) $(4)) | sha256sum > $$@.new
	@cmp -s $$@.new $$@ && rm -f $$@.new || mv $$@.new $$@

$(PNR_DIR)/$(1).odb: $(STAMP_DIR)/pnr_$(1).hash $(if $(3),$(PNR_DIR)/$(3).odb) $(4)
	@mkdir -p $(PNR_DIR)
	$(PNR_TOOL) -threads $(PNR_THREADS) -no_init -exit $(2) > $(PNR_DIR)/$(1).log 2>&1 \
	  || { rm -f $$@ $(PNR_DIR)/$(1).def; tail -20 $(PNR_DIR)/$(1).log; exit 1; }
	@grep -h '^[A-Z]* ' $(PNR_DIR)/$(1).log | grep -E '^(FLOORPLAN|SCAN|PINS|POWER|SLICES|PLACE) ' || true

$(PNR_DIR)/$(1).def: $(PNR_DIR)/$(1).odb ;
endef

$(eval $(call pnr_stage,1_floorplan,flow/floorplan.tcl,,$(PNR_NETLIST)))
$(eval $(call pnr_stage,2_scan_swap,flow/scan_swap.tcl,1_floorplan,))
$(eval $(call pnr_stage,3_pins,flow/pins.tcl,2_scan_swap,))
$(eval $(call pnr_stage,4_power,flow/power.tcl,3_pins,))
$(eval $(call pnr_stage,5_slices,flow/slices.tcl,4_power,))
$(eval $(call pnr_stage,6_place,flow/place.tcl,5_slices,flow/scan_stitch.tcl $(PNR_SDC) $(wildcard constraints/*.sdc)))

PLACED_DEF := $(PNR_DIR)/6_place.def

# The router draws no pictures.
$(PNR_DIR)/6_place.png: $(PNR_DIR)/6_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(PNR_IMAGE_TOOL) -no_init -exit flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 \
	  || { rm -f $@; tail -20 $(PNR_DIR)/picture.log; exit 1; }

.PHONY: floorplan picture check-floorplan-bad
floorplan: $(PNR_DIR)/4_power.odb
picture: $(PNR_DIR)/6_place.png

# The check holds the placed design to the floorplan; the second command shows that it
# fails on a bank turned by 90 degrees.
FLOORPLAN_CHECK = python3 flow/check_floorplan.py --pnr-dir $(PNR_DIR) --platform $(PLATFORM_DIR) \
  && tests/check_floorplan_bad.sh
check-floorplan-bad: $(PLACED_DEF)
	tests/check_floorplan_bad.sh
