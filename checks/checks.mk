# OWN CHECKS
# Targets that sign-off does not measure. Each script prints one PASS or FAIL line with its figure
# and exits non-zero when the check fails or cannot run. The Makefile sets BUILD, RTL_FILES,
# SYNTH_NETLIST, PLACED_DEF and FINAL_DEF, and the simulator's make include sets SIM_COMMAND.
# The checks read them through the CHECK_ names, which a make of another database can set to
# its own files while the flow's rules stay as they are. CHECK_DEF is
# the layout that the layout checks read (the placed one may stand in), CHECK_FINAL_DEF the
# routed layout that the clock checks take once it exists.
CHECK_DIR := $(BUILD)/checks
CHECK_RTL ?= $(RTL_FILES)
CHECK_NETLIST ?= $(SYNTH_NETLIST)
CHECK_PLATFORM ?= /opt/orfs/flow/platforms/asap7
CHECK_FINAL_DEF ?= $(FINAL_DEF)
CHECK_DEF ?= $(CHECK_FINAL_DEF)
CHECK_FLOORPLAN_DEF ?= $(BUILD)/pnr/2_scan_swap.def
CHECK_CHAINS ?= $(BUILD)/pnr/scan_chains.csv
CHECK_SLICES ?= $(BUILD)/pnr/slices.csv
# The functional SDC of the configuration whose database the hand-off views describe.
CHECK_SDC ?= $(firstword $(VIEW_SDC_func))

# The clock checks read the routed layout with its parasitics once it exists, the tree's before.
CHECK_CTS_DEF ?= $(BUILD)/pnr/7_cts.def
CHECK_CLOCK_DEF ?= $(if $(wildcard $(CHECK_FINAL_DEF)),$(CHECK_FINAL_DEF),$(CHECK_CTS_DEF))
CHECK_SPEF ?= $(if $(wildcard $(CHECK_FINAL_DEF)),$(wildcard $(CHECK_FINAL_DEF:.def=.spef)))
CLOCK_WORK = $(CHECK_DIR)/clock/$(basename $(notdir $(1)))

CELL_MODELS := $(CHECK_DIR)/models/cells.v

CHECK_TARGETS := check-scan-shift check-xprop check-slvt-share check-utilization check-slices \
  check-sram-clock check-clock-tree check-scan-enable check-views check-spares
.PHONY: checks checks-bad $(CHECK_TARGETS)

# Every check runs even when an earlier one failed, and the last line counts them.
checks:
	@passed=0; failed=0; \
	for check in $(CHECK_TARGETS); do \
	  echo "=== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$check FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

$(CELL_MODELS): checks/cell_models.py checks/liberty.py
	@mkdir -p $(@D)
	python3 checks/cell_models.py --platform $(CHECK_PLATFORM) --cache $(@D)/cells.json -o $@

# SCAN SHIFT
check-scan-shift:
	python3 checks/scan_shift.py --def $(CHECK_DEF) --chains $(CHECK_CHAINS) --platform $(CHECK_PLATFORM) \
	  --work $(CHECK_DIR)/scan_shift --simulator '$(SIM_COMMAND)'

# X PROPAGATION
check-xprop: $(CELL_MODELS)
	python3 checks/xprop.py $(CHECK_RTL) --cells $(CELL_MODELS) --label RTL \
	  --work $(CHECK_DIR)/xprop/rtl --simulator '$(SIM_COMMAND)'
	python3 checks/xprop.py $(CHECK_NETLIST) --cells $(CELL_MODELS) --label "synthesized netlist" \
	  --work $(CHECK_DIR)/xprop/synth --simulator '$(SIM_COMMAND)'

# THRESHOLD VOLTAGE
check-slvt-share:
	python3 checks/slvt_share.py $(CHECK_NETLIST)
	python3 checks/slvt_share.py $(CHECK_DEF)

# FLOORPLAN
check-utilization:
	python3 checks/utilization.py $(CHECK_FLOORPLAN_DEF) --platform $(CHECK_PLATFORM)

check-slices:
	python3 checks/slices.py $(CHECK_DEF) --sites $(CHECK_SLICES)

# CLOCKS
# The window of each SRAM's clock against its own registers, from the plan's derivation.
SRAM_WINDOW := --window FF:16:179 --window SS:-22:176

check-sram-clock:
	python3 checks/clock_checks.py sram_clock $(CHECK_CLOCK_DEF) $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) \
	  --sdc $(CHECK_SDC) --platform $(CHECK_PLATFORM) --work $(call CLOCK_WORK,$(CHECK_CLOCK_DEF)) $(SRAM_WINDOW)

check-clock-tree:
	python3 checks/clock_checks.py clock_tree $(CHECK_CLOCK_DEF) $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) \
	  --sdc $(CHECK_SDC) --platform $(CHECK_PLATFORM) --work $(call CLOCK_WORK,$(CHECK_CLOCK_DEF))

# SCAN ENABLE
# The tester drives scan_en as the scan ports in shift: from the clock's mean register arrival
# up to 4 ns after it, in the 10 ns shift cycle (constraints/scan_shift.sdc). The tree must
# take a change anywhere in that range, and leave time for one in every cycle of the
# functional clock. It is measured on the routed layout with the sign-off extraction alone.
SCAN_ENABLE_SHIFT_PERIOD := 10000
SCAN_ENABLE_OUTSIDE := 4000
check-scan-enable:
	python3 checks/scan_enable.py $(CHECK_DEF) --spef $(CHECK_DEF:.def=.spef) --sdc $(CHECK_SDC) \
	  --platform $(CHECK_PLATFORM) --shift-period $(SCAN_ENABLE_SHIFT_PERIOD) --outside $(SCAN_ENABLE_OUTSIDE) \
	  --work $(CHECK_DIR)/scan_enable/$(basename $(notdir $(CHECK_DEF)))

# HAND-OFF VIEWS
# The Liberty view in a wrapper against the routed block, each at SS and FF, on the SPEF of the
# views, which is the final layout's extraction. make views writes the views again only when
# the layout, its SPEF or the view scripts changed.
CHECK_VIEWS ?= $(BUILD)/views
CHECK_VIEW_CORNERS ?= SS FF
check-views: views
	python3 checks/views_timing.py --views $(CHECK_VIEWS) --corners $(CHECK_VIEW_CORNERS) --sdc $(CHECK_SDC) \
	  --platform $(CHECK_PLATFORM) --work $(CHECK_DIR)/views

# SPARE CELLS
# An unused spare of each master within reach of every register, centre to centre. Spares in
# use count in the share of the placed cells, and tie cells count there alone.
SPARE_MASTERS := $(addsuffix _ASAP7_75t_L,INVx1 NAND2x1 NAND3x1 NOR2x1 NOR3x1 AO21x1 OA21x2 BUFx2 BUFx4 SDFHx1)
SPARE_LIMITS := --masters $(SPARE_MASTERS) --radius 40 --max-share 1.0
check-spares:
	python3 checks/spares.py $(CHECK_DEF) --platform $(CHECK_PLATFORM) $(SPARE_LIMITS)

# BAD INPUTS
# Each check must fail on a broken copy of its input, and for the reason that was broken in.
# Most copies start from the placed and tree databases, which exist before the routed one. The
# chains' order is the tree stage's, so the scan copies start from its database. The copy with
# one more spare in use starts from CHECK_DEF, so that it holds the spares that a change on
# that layout already uses.
BAD_DIR := $(CHECK_DIR)/bad
CHECK_BAD_DEF ?= $(PLACED_DEF)
BAD_SRAMS := $(foreach bank,0 1 2 3 4 5 6 7,u_bank_$(bank).u_sram.macro/clk) u_update.spawn.template_sram.macro/clk
BAD_PORT_REGISTER := u_sequencer.ev_ready$$_SDFF_PP0_/CLK

# name, expected text, command
expect_fail = { $(3); } > $(BAD_DIR)/$(1).log 2>&1; status=$$?; \
  if [ $$status -ne 0 ] && grep -q -- '$(2)' $(BAD_DIR)/$(1).log; then \
    echo "checks-bad $(1): failed as it must: $$(grep -m1 ': FAIL ' $(BAD_DIR)/$(1).log)"; \
  else tail -20 $(BAD_DIR)/$(1).log; echo "checks-bad $(1): did not fail as it must"; exit 1; fi

checks-bad: $(CELL_MODELS)
	@mkdir -p $(BAD_DIR)
	@python3 checks/bad_inputs.py swap-chain-list $(CHECK_CHAINS) $(BAD_DIR)/swapped_chains.csv
	@$(call expect_fail,scan_shift_swapped,chain 3 position 100: netlist has,\
	  python3 checks/scan_shift.py --def $(CHECK_CTS_DEF) --chains $(BAD_DIR)/swapped_chains.csv \
	  --platform $(CHECK_PLATFORM) --work $(BAD_DIR)/scan_shift_swapped --simulator '$(SIM_COMMAND)')
	@python3 checks/bad_inputs.py break-link $(BAD_DIR)/scan_shift_swapped/netlist.v $(CHECK_CHAINS) \
	  $(BAD_DIR)/broken_link.v
	@$(call expect_fail,scan_shift_broken,chain 5: shift gives length,\
	  python3 checks/scan_shift.py --netlist $(BAD_DIR)/broken_link.v --chains $(CHECK_CHAINS) \
	  --platform $(CHECK_PLATFORM) --work $(BAD_DIR)/scan_shift_broken --simulator '$(SIM_COMMAND)')
	@$(call expect_fail,xprop,ev_ready unknown in,\
	  python3 checks/xprop.py $$(python3 checks/bad_inputs.py drop-reset $(CHECK_RTL) $(BAD_DIR)/rtl) \
	  --cells $(CELL_MODELS) --label "RTL without the slot phase reset" --work $(BAD_DIR)/xprop \
	  --simulator '$(SIM_COMMAND)')
	@python3 checks/bad_inputs.py raise-slvt $(CHECK_NETLIST) $(BAD_DIR)/slvt.v
	@$(call expect_fail,slvt_share,FAIL SLVT,python3 checks/slvt_share.py $(BAD_DIR)/slvt.v)
	@python3 checks/bad_inputs.py shrink-core $(CHECK_FLOORPLAN_DEF) $(BAD_DIR)/small_core.def
	@$(call expect_fail,utilization,FAIL utilization,\
	  python3 checks/utilization.py $(BAD_DIR)/small_core.def --platform $(CHECK_PLATFORM))
	@python3 checks/bad_inputs.py move-slice $(CHECK_BAD_DEF) $(CHECK_SLICES) $(BAD_DIR)/moved_slice.def
	@$(call expect_fail,slices,1 beyond it,\
	  python3 checks/slices.py $(BAD_DIR)/moved_slice.def --sites $(CHECK_SLICES))
	@python3 checks/bad_inputs.py reclock $(CHECK_CTS_DEF) $(BAD_DIR)/srams_on_root.def root $(BAD_SRAMS)
	@$(call expect_fail,sram_clock,outside the window,\
	  python3 checks/clock_checks.py sram_clock $(BAD_DIR)/srams_on_root.def --sdc $(CHECK_SDC) \
	  --platform $(CHECK_PLATFORM) --work $(BAD_DIR)/srams_on_root $(SRAM_WINDOW))
	@python3 checks/bad_inputs.py reclock $(CHECK_CTS_DEF) $(BAD_DIR)/early_port_register.def root \
	  '$(BAD_PORT_REGISTER)'
	@$(call expect_fail,clock_tree,port registers of clk beyond,\
	  python3 checks/clock_checks.py clock_tree $(BAD_DIR)/early_port_register.def --sdc $(CHECK_SDC) \
	  --platform $(CHECK_PLATFORM) --work $(BAD_DIR)/early_port_register)
	@python3 checks/bad_inputs.py merge-scan-enable-leaves $(CHECK_CTS_DEF) $(BAD_DIR)/scan_enable_merged.def
	@$(call expect_fail,scan_enable,no time left in the,\
	  python3 checks/scan_enable.py $(BAD_DIR)/scan_enable_merged.def --sdc $(CHECK_SDC) --corners SS \
	  --platform $(CHECK_PLATFORM) --shift-period $(SCAN_ENABLE_SHIFT_PERIOD) --outside $(SCAN_ENABLE_OUTSIDE) \
	  --work $(BAD_DIR)/scan_enable_merged)
	@$(call expect_fail,views,[0-9][0-9] figures at SS beyond 2 ps,\
	  python3 checks/views_timing.py --views $(CHECK_VIEWS) --corners SS --sdc $(CHECK_SDC) \
	  --platform $(CHECK_PLATFORM) --work $(BAD_DIR)/views --delay-clock-arcs 20)
	@$(call expect_fail,views_reset,SS rst_n setup: block,\
	  python3 checks/views_timing.py --views $(CHECK_VIEWS) --corners SS --sdc $(CHECK_SDC) \
	  --platform $(CHECK_PLATFORM) --work $(BAD_DIR)/views_reset --liberty-dir $(CHECK_VIEWS)/raw)
	@python3 checks/bad_inputs.py drop-spares $(CHECK_BAD_DEF) $(BAD_DIR)/no_hub_spares.def hub
	@$(call expect_fail,spares,[1-9][0-9]* registers beyond,\
	  python3 checks/spares.py $(BAD_DIR)/no_hub_spares.def --platform $(CHECK_PLATFORM) $(SPARE_LIMITS))
	@python3 checks/bad_inputs.py use-spare $(CHECK_DEF) $(BAD_DIR)/north_buffer_used.def spare_north_00_bufx4_0
	@$(call expect_fail,spares_used,[1-9][0-9]* registers beyond,\
	  python3 checks/spares.py $(BAD_DIR)/north_buffer_used.def --platform $(CHECK_PLATFORM) $(SPARE_LIMITS))
	@echo "checks-bad: every check failed on its bad input"

# POWER BY GROUP
# Sign-off's power at the workload split by group, from the whole run's table of instances. The
# spares that the layout uses form the change's group. POWER_CHANGE may name the change's list of
# cells (change_cells.txt of an ECO'd database), which must then name exactly those spares.
POWER_INSTANCES ?= $(BUILD)/signoff-full/power/instances.tsv
POWER_DEF ?= $(FINAL_DEF)
POWER_CHANGE ?=
.PHONY: power-groups
power-groups:
	python3 checks/power_groups.py --instances $(POWER_INSTANCES) --def $(POWER_DEF) --platform $(CHECK_PLATFORM) \
	  --limits signoff/lupus_eft.limits.toml $(if $(POWER_CHANGE),--change $(POWER_CHANGE)) \
	  --total-mw $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
	    $(dir $(POWER_INSTANCES))../report.json)
