# Equivalence and scan shift checks



VERIFY_DIR ?= build/verify

.PHONY: equiv-place scan-shift scan-shift-bad scan-shift-verilator

# Equivalence of the placed netlist and the RTL
EQUIV_DIR = $(VERIFY_DIR)/equiv_place
EQUIV_NETLIST = $(PLACE_DIR)/$(DESIGN_NAME).v
EQUIV_CLOCKS = $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')
EQUIV_CONSTANTS = scan_en=0 scan_mode=0
EQUIV_REMOVED_PORTS = scan_out
EQUIV_BUDGET_S ?= 300

# The checker refuses paths through a symbolic link (build/ is one) and inputs in its own folder,
# so it runs in the resolved folder with every input in in/ below it.
equiv-place: $(PLACE_DB)
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in $(EQUIV_DIR)/synth
	@date +%s > $(EQUIV_DIR)/start

	@echo "equiv-place: synthesis with its inner stages"
	@SYNTH_DIR=$(EQUIV_DIR)/synth SYNTH_STAGES=$(abspath $(EQUIV_DIR))/in/stages SYNTH_SDC=$(FUNC_SDC) \
	  RTL_FILES="$(RTL_FILES)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	  $(RUN_SYNTH_STAGES) > $(EQUIV_DIR)/synth/synth.log 2>&1 || { tail -20 $(EQUIV_DIR)/synth/synth.log; exit 1; }
	@if cmp -s $(EQUIV_DIR)/synth/$(DESIGN_NAME).v $(NETLIST); then \
	  echo "equiv-place: the stages come from a netlist identical to $(NETLIST)"; \
	else \
	  echo "equiv-place: note: this synthesis differs from $(NETLIST), so the stages may guide the check less well"; \
	fi

	@echo "equiv-place: reference of the RTL"
	@$(call EQUIV_REF,$(EQUIV_DIR)/in/ref.v,$(EQUIV_REMOVED_PORTS)) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	@if $(EQUIV_REF_X_FINDINGS) $(EQUIV_DIR)/in/ref.v.findings; then \
	  echo "equiv-place: these stay free, so the netlist must agree for every value they take"; \
	fi

	@echo "equiv-place: netlist copy without $(EQUIV_REMOVED_PORTS)"
	@python3 scripts/netlist_copy.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v --top $(DESIGN_TOP) \
	  $(addprefix --drop-output ,$(EQUIV_REMOVED_PORTS))

	@$(call EQUIV_JOB,$(EQUIV_DIR)/job.yaml,in/ref.v,in/net.v,in/stages,$(EQUIV_CLOCKS),$(EQUIV_CONSTANTS),$(EQUIV_BUDGET_S))
	@echo "equiv-place: clocks $(EQUIV_CLOCKS), held $(EQUIV_CONSTANTS), budget $(EQUIV_BUDGET_S) s"

	@work=$$(realpath $(EQUIV_DIR)); \
	( cd $$work && $(RUN_EQUIV) --config job.yaml > check.log 2>&1 ); status=$$?; \
	$(EQUIV_VERDICT) $(EQUIV_DIR)/check.log | tail -1; \
	elapsed=$$(( $$(date +%s) - $$(cat $(EQUIV_DIR)/start) )); \
	if [ $$status -eq $(EQUIV_EXIT_NO_ANSWER) ]; then \
	  echo "equiv-place: FAIL: no answer within the budget ($$elapsed s)"; exit 1; \
	elif [ $$status -ne $(EQUIV_EXIT_PASS) ]; then \
	  tail -20 $(EQUIV_DIR)/check.log; echo "equiv-place: FAIL: exit $$status ($$elapsed s)"; exit 1; \
	fi; \
	taps=$$(grep -c '^ *$(TAP_CELL_NAME) ' $(EQUIV_DIR)/in/net.v); \
	dropped=$$($(EQUIV_VERDICT) $(EQUIV_DIR)/check.log | $(EQUIV_DROPPED) | tail -1); \
	if [ "$$dropped" != "$$taps" ]; then \
	  echo "equiv-place: FAIL: $$dropped netlist instances were left out of the check, and only $$taps are taps"; exit 1; \
	fi; \
	echo "equiv-place: PASS: $(EQUIV_NETLIST) equals the RTL ($$elapsed s)"

# Scan shift through every chain of the stitched netlist
SCAN_SHIFT_DIR = $(VERIFY_DIR)/scan_shift
SCAN_NETLIST = $(FINAL_DIR)/$(DESIGN_NAME).v
SCAN_CHAIN_FILE = $(SCAN_DIR)/chains.tsv
SCAN_SHIFT_SEED ?= 1
CELL_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS = $(foreach model,$(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v),$(if $(findstring _SEQ_,$(model)),,$(model))) \
  $(CELL_MODEL_DIR)/empty.v
SCAN_SHIFT_SOURCES = macros/fakeram_256x128.sv $(SCAN_SHIFT_DIR)/$(DESIGN_NAME).v tests/scan_shift_tb.sv

# Break one link of a chain by swapping the scan inputs of two of its flops
SCAN_BREAK_CHAIN ?= 5
SCAN_BREAK_POSITIONS ?= 200 700

# Expected length and inversion of each chain
$(SCAN_SHIFT_DIR)/scan_chains.svh: $(SCAN_DB) $(FINAL_DB) scripts/scan_chains.py
	@mkdir -p $(@D)
	@python3 scripts/scan_chains.py expect $(SCAN_CHAIN_FILE) $@ --netlist $(SCAN_NETLIST)

# Netlist copy with every instance named apart from the nets, which Verilator requires
$(SCAN_SHIFT_DIR)/$(DESIGN_NAME).v: $(FINAL_DB) scripts/netlist_copy.py
	@mkdir -p $(@D)
	@python3 scripts/netlist_copy.py $(SCAN_NETLIST) $@ --top $(DESIGN_TOP) --rename-clashes

# Sequential cells come from Liberty, with their state written as the clock edge ends. The kit's own flop
# models change their outputs at once, so in Verilator data can race past a flop in a single edge.
$(SCAN_SHIFT_DIR)/sequential.v: $(LIB_FILES) scripts/liberty_models.py
	@mkdir -p $(@D)
	@python3 scripts/liberty_models.py $@ $(LIB_FILES) | tail -1

# Combinational cells come from the kit, which has RVT models only, so the LVT and SLVT names are copies
# with the suffix changed. All go in one file list, where the kit's guards define each shared primitive once.
$(SCAN_SHIFT_DIR)/cells.f: $(CELL_MODELS) $(SCAN_SHIFT_DIR)/sequential.v
	@mkdir -p $(@D)/models
	@for vt in L SL; do \
	  for model in $(CELL_MODELS); do \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$vt'/g' $$model > $(@D)/models/$$(basename $$model .v)_$$vt.v; \
	  done; \
	done
	@{ echo "$(SCAN_SHIFT_DIR)/sequential.v"; for model in $(CELL_MODELS) $(@D)/models/*.v; do echo "-v $$model"; done; } > $@

SCAN_SHIFT_INPUTS = $(SCAN_SHIFT_DIR)/scan_chains.svh $(SCAN_SHIFT_DIR)/$(DESIGN_NAME).v $(SCAN_SHIFT_DIR)/cells.f \
  tests/scan_shift_tb.sv macros/fakeram_256x128.sv

scan-shift: $(SCAN_SHIFT_INPUTS)
	@echo "scan-shift: $(SCAN_NETLIST), chains from $(SCAN_CHAIN_FILE)"
	@start=$$(date +%s); \
	$(call SIM_GATES,scan_shift_tb,$(SCAN_SHIFT_DIR),$(SCAN_SHIFT_SEED)) -f $(SCAN_SHIFT_DIR)/cells.f $(SCAN_SHIFT_SOURCES) \
	  > $(SCAN_SHIFT_DIR)/scan_shift.log 2>&1; status=$$?; \
	grep '^scan_shift_tb:' $(SCAN_SHIFT_DIR)/scan_shift.log; \
	elapsed=$$(( $$(date +%s) - start )); \
	if [ $$status -ne 0 ] || ! grep -q '^scan_shift_tb: PASS' $(SCAN_SHIFT_DIR)/scan_shift.log; then \
	  tail -5 $(SCAN_SHIFT_DIR)/scan_shift.log; echo "scan-shift: FAIL: exit $$status ($$elapsed s)"; exit 1; \
	fi; \
	echo "scan-shift: PASS ($$elapsed s)"

# Show that the bench fails on a netlist with one chain broken
scan-shift-bad: $(SCAN_SHIFT_INPUTS)
	@python3 scripts/scan_chains.py swap $(SCAN_CHAIN_FILE) $(SCAN_SHIFT_DIR)/$(DESIGN_NAME).v \
	  $(SCAN_SHIFT_DIR)/broken.v --chain $(SCAN_BREAK_CHAIN) --positions $(SCAN_BREAK_POSITIONS)
	@start=$$(date +%s); \
	$(call SIM_GATES,scan_shift_tb,$(SCAN_SHIFT_DIR),$(SCAN_SHIFT_SEED)) -f $(SCAN_SHIFT_DIR)/cells.f \
	  $(subst $(SCAN_SHIFT_DIR)/$(DESIGN_NAME).v,$(SCAN_SHIFT_DIR)/broken.v,$(SCAN_SHIFT_SOURCES)) \
	  > $(SCAN_SHIFT_DIR)/broken.log 2>&1; status=$$?; \
	grep 'FAIL\|shifts as\|matches the pattern' $(SCAN_SHIFT_DIR)/broken.log; \
	elapsed=$$(( $$(date +%s) - start )); \
	chain=$$(printf '%2d' $(SCAN_BREAK_CHAIN)); \
	if [ $$status -ne 0 ] && grep -q "^scan_shift_tb: chain $$chain FAIL" $(SCAN_SHIFT_DIR)/broken.log \
	  && [ $$(grep -c '^scan_shift_tb: chain .. FAIL' $(SCAN_SHIFT_DIR)/broken.log) -eq 1 ] \
	  && ! grep -q '^scan_shift_tb: PASS' $(SCAN_SHIFT_DIR)/broken.log; then \
	  echo "scan-shift-bad: the broken chain $(SCAN_BREAK_CHAIN) was found, as it must be ($$elapsed s)"; \
	else \
	  tail -5 $(SCAN_SHIFT_DIR)/broken.log; echo "scan-shift-bad: FAIL: the broken chain was not found alone ($$elapsed s)"; exit 1; \
	fi

# The same shift in Verilator, whose build takes minutes, so it stays out of CI
scan-shift-verilator: $(SCAN_SHIFT_INPUTS)
	@echo "scan-shift-verilator: building in $(SCAN_SHIFT_DIR)/verilator"
	@start=$$(date +%s); \
	$(call VERILATE_GATES,scan_shift_tb,$(SCAN_SHIFT_DIR),$(SCAN_SHIFT_DIR)/verilator) -f $(SCAN_SHIFT_DIR)/cells.f \
	  $(SCAN_SHIFT_SOURCES) > $(SCAN_SHIFT_DIR)/verilate.log 2>&1 || { tail -20 $(SCAN_SHIFT_DIR)/verilate.log; exit 1; }; \
	built=$$(( $$(date +%s) - start )); \
	$(PIN) $(SCAN_SHIFT_DIR)/verilator/scan_shift_tb $(VERILATED_PLUSARGS)$(SCAN_SHIFT_SEED) > $(SCAN_SHIFT_DIR)/verilated.log 2>&1; status=$$?; \
	grep '^scan_shift_tb:' $(SCAN_SHIFT_DIR)/verilated.log; \
	elapsed=$$(( $$(date +%s) - start )); \
	if [ $$status -ne 0 ] || ! grep -q '^scan_shift_tb: PASS' $(SCAN_SHIFT_DIR)/verilated.log; then \
	  tail -5 $(SCAN_SHIFT_DIR)/verilated.log; echo "scan-shift-verilator: FAIL: exit $$status (build $$built s, all $$elapsed s)"; exit 1; \
	fi; \
	echo "scan-shift-verilator: PASS (build $$built s, all $$elapsed s)"
