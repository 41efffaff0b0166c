# EQUIVALENCE
# The checker refuses inputs reached through a link or lying in its own folder, so it runs in
# the real folder behind build/eq, with every input one folder below.
EQ_TOOL ?= eqcheck
EQ_REF_TOOL ?= gatesyn
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_STAGES ?= $(SYNTH_DIR)/stages
EQ_BUDGET_S ?= 1500
EQ_DIR = $(realpath $(BUILD))/eq
EQ_PLATFORM ?= /opt/orfs/flow/platforms/asap7
EQ_LIBS = $(foreach vt,LVT SLVT RVT,$(EQ_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(EQ_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(EQ_PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(EQ_PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(EQ_PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(EQ_PLATFORM)/lib/NLDM/fakeram7_256x256.lib $(EQ_PLATFORM)/lib/NLDM/fakeram7_64x256.lib

# Scan is compared in functional mode: scan_en is held low and the scan outputs, which the
# chains rewire, leave both designs.
EQ_SCAN ?= 0
EQ_REMOVE_PORTS = $(if $(filter 1,$(EQ_SCAN)),--remove-port scan_out)
comma := ,

$(BUILD)/eq/result.txt: $(EQ_NETLIST) $(STAMP_DIR)/synth.hash
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(EQ_REF_TOOL) ref --top lupus_eft $(addprefix --lib ,$(EQ_LIBS)) $(EQ_REMOVE_PORTS) \
	  --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	if [ "$(EQ_SCAN)" = 1 ]; then python3 tools/drop_ports.py scan_out < $(EQ_NETLIST) > $(EQ_DIR)/in/net.v; \
	  else cp $(EQ_NETLIST) $(EQ_DIR)/in/net.v; fi
	if [ -d $(EQ_STAGES) ]; then cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages; fi
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'lupus_eft'"; \
	  echo "verilog_design2_top: 'lupus_eft'"; \
	  echo "liberty_files: [$(subst $() $(),$(comma) ,$(strip $(EQ_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, ring_clk]"; \
	  echo "control_rule: off"; \
	  if [ "$(EQ_SCAN)" = 1 ]; then echo "constants: {scan_en: 0}"; fi; \
	  if [ -d $(EQ_DIR)/in/stages ]; then echo "hints: ['in/stages']"; fi; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: $(EQ_BUDGET_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eq.log"; } > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQ_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -5 run.log; echo "exit $$status" > result.txt; exit $$status

eq: $(BUILD)/eq/result.txt
