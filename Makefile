SHELL := /bin/bash
BUILD := build
# A stage runs again when the content of its inputs changes, not their dates.
STAMP_DIR := $(BUILD)/stamps
SYNTH_DIR := $(BUILD)/synth
SIGNOFF := signoff
CONFIG := signoff/lupus_eft.toml
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The physical flow's include builds these, and gives the command of its floorplan check.
PLACED_DEF ?= $(BUILD)/pnr/6_place.def
PLACED_NETLIST ?= $(BUILD)/pnr/6_place.v
FINAL_DEF ?= $(BUILD)/pnr/final.def
FLOORPLAN_CHECK ?=

.PHONY: all synth place eq early check-floorplan bench model signoff test checks checks-bad FORCE
all: synth

include tools/synth.mk
-include tools/pnr.mk

# The equivalence check in CI takes the last netlist of the flow, with its scan chains.
EQ_NETLIST := $(PLACED_NETLIST)
EQ_SCAN := 1
include tools/eq.mk
# tools/eco.mk, with eco/ and the flow's eco_* scripts, made release 1.4 in metal on the layout of
# release 1.3. The layout of 1.5 has the change in its RTL, so they stay out of the build here
# and run at commit 27f6ab3.
include $(filter-out tools/synth.mk tools/pnr.mk tools/eq.mk tools/eco.mk,$(wildcard tools/*.mk))
include checks/checks.mk

# PLACEMENT
place: $(PLACED_DEF)

# Tap cells have no function and no timing view, so the netlist for the equivalence check leaves them out.
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
$(PLACED_NETLIST): $(PLACED_DEF)
	@mkdir -p $(BUILD)/scratch_netlist
	{ echo 'read_lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef'; \
	  for lef in asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a \
	    fakeram7_256x256 fakeram7_64x256; do echo "read_lef $(PLATFORM_DIR)/lef/$$lef.lef"; done; \
	  echo 'read_def $(PLACED_DEF)'; \
	  echo 'write_verilog -remove_cells {TAPCELL*} $@'; } > $(BUILD)/scratch_netlist/write_netlist.tcl
	openroad -no_init -exit $(BUILD)/scratch_netlist/write_netlist.tcl > $(BUILD)/scratch_netlist/write_netlist.log 2>&1 \
	  || { tail -20 $(BUILD)/scratch_netlist/write_netlist.log; exit 1; }

# CONSTRAINTS ON THE PLACED DESIGN
early: $(PLACED_DEF)
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff-early

check-floorplan: $(PLACED_DEF)
	@if [ -z "$(FLOORPLAN_CHECK)" ]; then echo "check-floorplan: the physical flow gives no FLOORPLAN_CHECK"; exit 1; fi
	$(FLOORPLAN_CHECK)

# HAND-OFF VIEWS
# The views describe the database of one sign-off configuration and take its SDC files, mode by
# mode, so that the hand-off constraints are those that signed the database off. They are
# written again only when the content of the database, its SDC or the scripts changes. The kit
# has one RC set, so every corner's SPEF is a copy of the final layout's OpenROAD extraction,
# which sign-off reads too. Each corner has a session of the router for its Liberty, from an SDC
# copy without the set_driving_cell lines, which would count the port driver into every arc of
# the model, and a session of the sign-off timer for each mode's standalone SDC.
VIEW_TIMER ?= sta
VIEW_CONFIG ?= $(CONFIG)
view_config = $(shell python3 flow/views_config.py $(VIEW_CONFIG) $(1))
VIEW_PNR_DIR := $(call view_config,layout)
VIEW_MODES := $(call view_config,modes)
$(foreach mode,$(VIEW_MODES),$(eval VIEW_SDC_$(mode) := $(call view_config,sdc $(mode))))
VIEW_SDC := $(foreach mode,$(VIEW_MODES),$(VIEW_SDC_$(mode)))
# A mode's SDC sources the files beside it, so the copy without set_driving_cell keeps folders.
VIEW_SDC_FOLDERS := $(sort $(foreach sdc,$(VIEW_SDC),$(wildcard $(dir $(sdc))*.sdc)))
VIEW_DIR ?= $(BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_SOURCES := $(VIEW_PNR_DIR)/final.odb $(VIEW_PNR_DIR)/final.def $(VIEW_PNR_DIR)/final.v $(VIEW_PNR_DIR)/final.spef \
  $(VIEW_PNR_DIR)/final.gds $(VIEW_PNR_DIR)/scan_chains.csv $(VIEW_PNR_DIR)/slices.csv
VIEW_SCRIPTS := flow/views.tcl flow/views_sdc.tcl flow/views_post.py flow/views_config.py flow/setup.tcl \
  flow/corners.tcl flow/slices.tcl $(VIEW_CONFIG) $(VIEW_SDC_FOLDERS)
VIEW_FILES := $(VIEW_DIR)/lupus_eft.lef $(VIEW_DIR)/lupus_eft.gds $(VIEW_DIR)/lupus_eft.v \
  $(VIEW_DIR)/scan_chains.csv $(VIEW_DIR)/slices/slices.tcl $(VIEW_DIR)/slices/setup.tcl \
  $(VIEW_DIR)/slices/slices.csv \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/lupus_eft_$(corner).lib $(VIEW_DIR)/lupus_eft_$(corner).spef \
    $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/lupus_eft_$(mode)_$(corner).sdc))

.PHONY: views
views: $(VIEW_DIR)/views.done

$(PNR_DIR)/final.spef: $(PNR_DIR)/final.odb ;

# A missing final database or GDS is built by the flow; one that is there is taken as it is.
$(STAMP_DIR)/$(notdir $(VIEW_DIR)).hash: FORCE | $(filter-out $(wildcard $(VIEW_SOURCES)),$(VIEW_SOURCES))
	@if [ -z "$(VIEW_PNR_DIR)" ] || [ -z "$(VIEW_MODES)" ] || [ -z "$(VIEW_SDC_func)" ] \
	  $(foreach mode,$(VIEW_MODES),|| [ -z "$(VIEW_SDC_$(mode))" ]); then \
	  echo "views: no layout folder, modes or SDC of every mode from $(VIEW_CONFIG)"; exit 1; fi
	@mkdir -p $(@D)
	@sha256sum $(VIEW_SOURCES) $(VIEW_SCRIPTS) | sha256sum > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

$(VIEW_DIR)/views.done: $(STAMP_DIR)/$(notdir $(VIEW_DIR)).hash
	@rm -rf $(VIEW_DIR) && mkdir -p $(VIEW_DIR)/sdc $(VIEW_DIR)/slices
	@for sdc in $(VIEW_SDC_FOLDERS); do mkdir -p $(VIEW_DIR)/sdc/$$(dirname $$sdc); \
	  grep -v '^set_driving_cell' $$sdc > $(VIEW_DIR)/sdc/$$sdc; done
	@echo "views: layout $(VIEW_PNR_DIR) and SDC $(VIEW_SDC) of $(VIEW_CONFIG)"
	@for corner in $(VIEW_CORNERS); do \
	  cp $(VIEW_PNR_DIR)/final.spef $(VIEW_DIR)/lupus_eft_$$corner.spef || exit 1; \
	  echo "views: model at $$corner"; \
	  PNR_DIR=$(VIEW_PNR_DIR) VIEW_CORNER=$$corner VIEW_DIR=$(VIEW_DIR) VIEW_SDC="$(addprefix $(VIEW_DIR)/sdc/,$(VIEW_SDC_func))" \
	    $(PNR_TOOL) -threads $(PNR_THREADS) -no_init -exit flow/views.tcl \
	    > $(VIEW_DIR)/views_model_$$corner.log 2>&1 || { tail -20 $(VIEW_DIR)/views_model_$$corner.log; exit 1; }; \
	  $(foreach mode,$(VIEW_MODES),echo "views: $(mode) SDC at $$corner"; \
	    PNR_DIR=$(VIEW_PNR_DIR) VIEW_CORNER=$$corner VIEW_MODE=$(mode) VIEW_DIR=$(VIEW_DIR) VIEW_SDC="$(VIEW_SDC_$(mode))" \
	      $(VIEW_TIMER) -no_init -exit flow/views_sdc.tcl \
	      > $(VIEW_DIR)/views_$(mode)_$$corner.log 2>&1 || { tail -20 $(VIEW_DIR)/views_$(mode)_$$corner.log; exit 1; };) \
	done
	python3 flow/views_post.py --view-dir $(VIEW_DIR) --def $(VIEW_PNR_DIR)/final.def --corners $(VIEW_CORNERS) \
	  --modes $(VIEW_MODES)
	cp $(VIEW_PNR_DIR)/final.gds $(VIEW_DIR)/lupus_eft.gds
	cp $(VIEW_PNR_DIR)/final.v $(VIEW_DIR)/lupus_eft.v
	cp $(VIEW_PNR_DIR)/scan_chains.csv $(VIEW_DIR)/scan_chains.csv
	cp flow/slices.tcl flow/setup.tcl $(VIEW_PNR_DIR)/slices.csv $(VIEW_DIR)/slices/
	@for file in $(VIEW_FILES); do [ -s $$file ] || { echo "views: $$file missing"; exit 1; }; done
	@touch $@

# The integration notes name the layout by the commit whose flow built it; give
# VIEW_LAYOUT_COMMIT when that is not the checkout's own. Their check figures come from the
# last make check-views, which must be newer than the views.
VIEW_LAYOUT_COMMIT ?= $(shell git log -1 --format=%h)
.PHONY: views-tables
views-tables: views
	python3 flow/views_tables.py --views $(VIEW_DIR) --doc doc/integration.rst --checks $(CHECK_DIR)/views \
	  --layout "the routed layout of commit $(VIEW_LAYOUT_COMMIT)"

# TESTBENCH
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff-bench

# PROTOCOL MODELS
model:
	@command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	$(MAKE) -C model

# SIGN-OFF
# Every stage of the build, then the whole sign-off run of lupus_eft, with the own checks of the
# database and the hand-off views beside it, and the run's power split by group at the end.
# A second make signoff in the same build folder is refused while the first holds its lock:
# two runs in one folder spoil each other's checks. Every run starts in a session of its
# own, so that a stop reaches every tool under them: an interrupt, a kill of make (which
# passes TERM on to this shell) or a time-out ends every group before the recipe exits, and
# none is left writing into the build folder.
SIGNOFF_FLAGS ?=
SIGNOFF_CORES ?= 8
SIGNOFF_LOCK := $(BUILD)/signoff.lock
.PHONY: signoff-locked
signoff:
	@mkdir -p $(BUILD)
	@exec 9> $(SIGNOFF_LOCK); \
	if ! flock -n 9; then echo "signoff: another make signoff holds $(BUILD), so this one does not start"; exit 1; fi; \
	$(MAKE) --no-print-directory signoff-locked

signoff-locked: $(FINAL_DEF) $(BUILD)/pnr/final.gds
	status=0; start=$$(date +%s); groups=; \
	minutes() { echo $$(( ($$(date +%s) - start) / 60 )); }; \
	stop() { for group in $$groups; do kill -TERM -- -$$group 2>/dev/null; done; wait; }; \
	trap stop EXIT; trap 'exit 130' INT; trap 'exit 143' TERM; trap 'exit 129' HUP; \
	setsid $(MAKE) --no-print-directory checks < /dev/null > $(BUILD)/checks.log 2>&1 & checks=$$!; \
	groups=$$checks; \
	setsid $(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff-full < /dev/null & \
	whole=$$!; groups="$$groups $$whole"; \
	wait $$whole || status=1; echo "signoff: lupus_eft ended after $$(minutes) minutes"; \
	$(MAKE) --no-print-directory power-groups || status=1; \
	wait $$checks || status=1; groups=; \
	cat $(BUILD)/checks.log; \
	echo "signoff: whole run and own checks took $$(minutes) minutes"; \
	exit $$status

# CI
# Each step runs even when an earlier one failed, and the last line counts them.
TEST_STEPS ?= ci-bench place eq early check-floorplan

ci-bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants,faults --out $(BUILD)/signoff-ci

test:
	@passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "=== $$step passed"; \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

FORCE:
