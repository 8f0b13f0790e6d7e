# Metal-only change

ECO_START_DB = $(BASE_FINAL_DIR)/$(DESIGN_NAME).odb
ECO_SCRIPT = eco/$(ECO)/layout.tcl
ECO_VARIABLES = LIB_FILES FAST_LIB_FILES DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER \
  CTS_WIRE_LAYER RCX_RULES
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/$(DESIGN_NAME).v

.PHONY: eco-synth

# Map the change onto the spares of the base's final database and route the touched nets again
$(FINAL_DIR)/inputs.sha256: FORCE
	@test -f $(ECO_START_DB) || { echo "eco: no base database $(ECO_START_DB); build the base first"; exit 1; }
	$(call digest,$(ECO_START_DB) $(FUNC_SDC) $(SHIFT_SDC) flow/setup.tcl flow/eco.tcl $(ECO_SCRIPT),$(ECO_VARIABLES))

$(FINAL_DB): $(FINAL_DIR)/inputs.sha256
	@echo "eco: $(ECO_SCRIPT) on $(ECO_START_DB)"
	@for stage in floorplan place scan cts route; do ln -sfn ../$$stage $(ECO_DIR)/$$stage; done
	@FLOW_FAST_CORNER=1 ECO_NAME=$(ECO) ECO_SCRIPT=$(ECO_SCRIPT) FLOW_INPUT_DB=$(ECO_START_DB) FLOW_SDC=$(FUNC_SDC) \
	  FLOW_SHIFT_SDC=$(SHIFT_SDC) FLOW_OUT_DIR=$(FINAL_DIR) \
	  $(RUN_PNR) flow/eco.tcl > $(FINAL_DIR)/eco.log 2>&1 || { tail -30 $(FINAL_DIR)/eco.log; exit 1; }
	@sed -n '/^Change/,/^Nets touched/p;/^Cells unchanged/p' $(FINAL_DIR)/eco.log | grep -v '^\['

# Synthesis of the patched RTL, which the equivalence check takes as the reference netlist
eco-synth: $(ECO_NETLIST)

$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_SRC)/design.json FORCE
	$(call digest,$(ECO_RTL_FILES) $(FUNC_SDC) tools/synth.tcl,$(SYNTH_VARIABLES))

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	@echo "eco-synth: $(words $(ECO_RTL_FILES)) patched files"
	@SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_SDC=$(FUNC_SDC) RTL_FILES="$(ECO_RTL_FILES)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	  $(RUN_SYNTH) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area)' $(ECO_SYNTH_DIR)/results.rpt

# Signal wiring that the change moved, by layer
.PHONY: eco-layers

eco-layers: $(FINAL_DB)
	@python3 scripts/eco_layers.py $(BASE_FINAL_DIR)/$(DESIGN_NAME).def $(FINAL_DEF) > $(FINAL_DIR)/layers.rpt \
	  || { cat $(FINAL_DIR)/layers.rpt; exit 1; }
	@sed -n '/^Signal wiring/,$$p' $(FINAL_DIR)/layers.rpt
