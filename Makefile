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

# The change after release 1.3 (CONTROL.SPAWN_OFF) is built from a patched copy of the RTL,
# the testbench and the constraints, and made in metal alone on the final database of 1.3.
# Its make include is in tools/ with the rest of the flow.
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_CONFIG := signoff/lupus_eft-eco.toml
ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/constraints.patch
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: all synth place eq early check-floorplan bench model signoff test checks checks-bad FORCE
all: synth

include tools/synth.mk
-include tools/pnr.mk

# The equivalence check in CI takes the last netlist of the flow, with its scan chains.
EQ_NETLIST := $(PLACED_NETLIST)
EQ_SCAN := 1
include tools/eq.mk
include $(filter-out tools/synth.mk tools/pnr.mk tools/eq.mk,$(wildcard tools/*.mk))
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
# The views follow whatever final database, netlist, SPEF and GDS stand in the layout folder, and
# are written again only when the content of those or of their scripts changes. The kit has one
# RC set, so every corner's SPEF is a copy of the final layout's OpenROAD extraction, which
# sign-off reads too. Each corner has a session of the router for its Liberty, from an SDC copy
# without the set_driving_cell lines, which would count the port driver into every arc of the
# model, and a session of the sign-off timer for each mode's standalone SDC.
VIEW_TIMER ?= sta
# They are the hand-off of the ECO'd database unless VIEW_PNR_DIR names another layout folder.
VIEW_PNR_DIR ?= $(ECO_PNR_DIR)
VIEW_DIR ?= $(BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_SOURCES := $(VIEW_PNR_DIR)/final.odb $(VIEW_PNR_DIR)/final.def $(VIEW_PNR_DIR)/final.v $(VIEW_PNR_DIR)/final.spef \
  $(VIEW_PNR_DIR)/final.gds $(VIEW_PNR_DIR)/scan_chains.csv $(VIEW_PNR_DIR)/slices.csv
VIEW_SCRIPTS := flow/views.tcl flow/views_sdc.tcl flow/views_post.py flow/setup.tcl flow/corners.tcl flow/slices.tcl \
  $(wildcard constraints/*.sdc)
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
	@mkdir -p $(@D)
	@sha256sum $(VIEW_SOURCES) $(VIEW_SCRIPTS) | sha256sum > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

$(VIEW_DIR)/views.done: $(STAMP_DIR)/$(notdir $(VIEW_DIR)).hash
	@rm -rf $(VIEW_DIR) && mkdir -p $(VIEW_DIR)/sdc $(VIEW_DIR)/slices
	@for sdc in constraints/*.sdc; do grep -v '^set_driving_cell' $$sdc > $(VIEW_DIR)/sdc/$$(basename $$sdc); done
	@for corner in $(VIEW_CORNERS); do \
	  cp $(VIEW_PNR_DIR)/final.spef $(VIEW_DIR)/lupus_eft_$$corner.spef || exit 1; \
	  echo "views: model at $$corner"; \
	  PNR_DIR=$(VIEW_PNR_DIR) VIEW_CORNER=$$corner VIEW_DIR=$(VIEW_DIR) $(PNR_TOOL) -threads $(PNR_THREADS) -no_init -exit flow/views.tcl \
	    > $(VIEW_DIR)/views_model_$$corner.log 2>&1 || { tail -20 $(VIEW_DIR)/views_model_$$corner.log; exit 1; }; \
	  for mode in $(VIEW_MODES); do \
	    echo "views: $$mode SDC at $$corner"; \
	    PNR_DIR=$(VIEW_PNR_DIR) VIEW_CORNER=$$corner VIEW_MODE=$$mode VIEW_DIR=$(VIEW_DIR) $(VIEW_TIMER) -no_init -exit flow/views_sdc.tcl \
	      > $(VIEW_DIR)/views_$${mode}_$$corner.log 2>&1 || { tail -20 $(VIEW_DIR)/views_$${mode}_$$corner.log; exit 1; }; \
	  done; \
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

# ECO SOURCES
# The change after release 1.3 is a patch on the RTL, one on the testbench and reference model,
# and one on the constraints. Make applies them to a copy, so the files at the root, the locked
# testbench among them, stay those of 1.3 and still rebuild its database.
.PHONY: eco-src eco-bench
eco-src: $(ECO_SRC)/design.json

$(STAMP_DIR)/eco_src.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum design.json $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv constraints/*.sdc) $(ECO_PATCHES) \
	  eco/design_json.py | sha256sum > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

$(ECO_SRC)/design.json: $(STAMP_DIR)/eco_src.hash
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb constraints $(ECO_SRC)/
	for patch_file in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch_file || { rm -rf $(ECO_SRC); exit 1; }; done
	python3 eco/design_json.py --source $(ECO_SRC) --out $@

eco-bench: $(ECO_SRC)/design.json
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,faults --out $(BUILD)/signoff-eco-bench

# MASKS OF THE ECO
# The wires and vias that the change moved, by layer, and the DRC windows that they touch. The
# drc check samples a fifth of the windows by its seed, so further draws (signoff run --only drc
# --seed N --out build/drc-seed-N) are read with the whole run's own to find which of the
# change's windows some draw checked.
ECO_DRC_RUNS ?= $(wildcard $(BUILD)/signoff-eco/drc $(BUILD)/drc-seed-*/drc)
.PHONY: eco-masks eco-drc-windows
eco-masks: $(FINAL_DEF) $(ECO_PNR_DIR)/final.def
	python3 flow/mask_changes.py $(FINAL_DEF) $(ECO_PNR_DIR)/final.def --windows-out $(ECO_PNR_DIR)/changed_windows.txt \
	  --nets-out $(ECO_PNR_DIR)/changed_nets.txt --png $(ECO_PNR_DIR)/mask_changes.png \
	  --lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef --lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
	  --mark $(ECO_PNR_DIR)/change_cells.txt | tee $(ECO_PNR_DIR)/mask_changes.txt

eco-drc-windows: eco-masks
	@if [ -z "$(ECO_DRC_RUNS)" ]; then echo "eco-drc-windows: no drc folder of lupus_eft-eco"; exit 1; fi
	$(PNR_PYTHON) flow/drc_windows.py $(ECO_DRC_RUNS) --die $$(awk '/^DIEAREA/{print $$7 / 1000, $$8 / 1000; exit}' \
	  $(ECO_PNR_DIR)/final.def) --touched $(ECO_PNR_DIR)/changed_windows.txt | tee $(ECO_PNR_DIR)/drc_windows.txt

# PROTOCOL MODELS
model:
	@command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	$(MAKE) -C model

# SIGN-OFF
# Both levels of the build: lupus_eft on the final database of release 1.3, and lupus_eft-eco
# on the database that the ECO stages make from it in metal alone. The own checks run on each
# database in turn beside the whole runs, with the hand-off views that one of them reads, and
# print their logs at the end; their failures are the next work as well. The two whole runs go
# one after the other: side by side they once needed more memory than the machine has, and
# under SIGNOFF_FLAGS=--record they must not write runs/signoff.csv at the same time. Each
# run's power is then split by group.
# A second make signoff in the same build folder is refused while the first holds its lock:
# two runs in one folder spoil each other's checks. Every run starts in a session of its
# own, so that a stop reaches every tool under them: an interrupt, a kill of make (which
# passes TERM on to this shell) or a time-out ends every group before the recipe exits, and
# none is left writing into the build folder.
SIGNOFF_FLAGS ?=
SIGNOFF_CORES ?= 8
SIGNOFF_LOCK := $(BUILD)/signoff.lock
.PHONY: signoff-locked checks-both checks-eco
signoff:
	@mkdir -p $(BUILD)
	@exec 9> $(SIGNOFF_LOCK); \
	if ! flock -n 9; then echo "signoff: another make signoff holds $(BUILD), so this one does not start"; exit 1; fi; \
	$(MAKE) --no-print-directory signoff-locked

signoff-locked: $(FINAL_DEF) $(BUILD)/pnr/final.gds $(ECO_NETLIST) $(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/final.gds
	status=0; start=$$(date +%s); groups=; \
	minutes() { echo $$(( ($$(date +%s) - start) / 60 )); }; \
	stop() { for group in $$groups; do kill -TERM -- -$$group 2>/dev/null; done; wait; }; \
	trap stop EXIT; trap 'exit 130' INT; trap 'exit 143' TERM; trap 'exit 129' HUP; \
	setsid $(MAKE) --no-print-directory checks-both < /dev/null > $(BUILD)/checks.log 2>&1 & checks=$$!; \
	groups=$$checks; \
	setsid $(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff-full < /dev/null & \
	whole=$$!; groups="$$groups $$whole"; \
	wait $$whole || status=1; echo "signoff: lupus_eft ended after $$(minutes) minutes"; \
	setsid $(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff-eco < /dev/null & \
	eco=$$!; groups="$$groups $$eco"; \
	wait $$eco || status=1; echo "signoff: lupus_eft-eco ended after $$(minutes) minutes"; \
	$(MAKE) --no-print-directory power-groups || status=1; \
	$(MAKE) --no-print-directory power-groups POWER_INSTANCES=$(BUILD)/signoff-eco/power/instances.tsv \
	  POWER_DEF=$(ECO_PNR_DIR)/final.def POWER_CHANGE=$(ECO_PNR_DIR)/change_cells.txt || status=1; \
	wait $$checks || status=1; groups=; \
	cat $(BUILD)/checks.log; \
	echo "signoff: whole runs and own checks took $$(minutes) minutes"; \
	exit $$status

# The own checks of release 1.3's database, with its views in a folder of their own, and then
# those of the ECO'd database, with the hand-off views.
checks-both:
	@status=0; \
	echo "##### own checks of lupus_eft (release 1.3 database)"; \
	$(MAKE) --no-print-directory checks VIEW_PNR_DIR=$(PNR_DIR) VIEW_DIR=$(BUILD)/views-13 \
	  CHECK_VIEWS=$(BUILD)/views-13 CHECK_DIR=$(BUILD)/checks-13 || status=1; \
	echo "##### own checks of lupus_eft-eco (ECO database)"; \
	$(MAKE) --no-print-directory checks-eco || status=1; \
	exit $$status

checks-eco: $(ECO_NETLIST) $(ECO_PNR_DIR)/final.def
	$(MAKE) --no-print-directory checks CHECK_FINAL_DEF=$(ECO_PNR_DIR)/final.def CHECK_CHAINS=$(ECO_PNR_DIR)/scan_chains.csv \
	  CHECK_NETLIST=$(ECO_NETLIST) CHECK_RTL="$(ECO_RTL_FILES)" CHECK_SDC=$(ECO_SDC) CHECK_DIR=$(BUILD)/checks-eco

# CI
# Each step runs even when an earlier one failed, and the last line counts them.
TEST_STEPS ?= ci-bench eco-bench place eq early check-floorplan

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
