# Equivalence, scan shift and proof checks



VERIFY_DIR ?= build/verify

.PHONY: equiv-place scan-shift scan-shift-bad scan-shift-verilator los-reset-proof los-reset-proof-bad \
  counter-saturation counter-saturation-bad gate-activity gate-activity-bad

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
SCAN_CHAIN_FILE = $(CTS_DIR)/chains.tsv
SCAN_SHIFT_SEED ?= 1
CELL_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS = $(foreach model,$(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v),$(if $(findstring _SEQ_,$(model)),,$(model))) \
  $(CELL_MODEL_DIR)/empty.v
SCAN_SHIFT_SOURCES = macros/$(MACRO_NAME).sv $(SCAN_SHIFT_DIR)/$(DESIGN_NAME).v tests/scan_shift_tb.sv

# Break one link of a chain by swapping the scan inputs of two of its flops
SCAN_BREAK_CHAIN ?= 5
SCAN_BREAK_POSITIONS ?= 200 700

# Let one input register sample its port in shift, through an XOR of its D pin into its scan input. The
# copy shifts correctly while the inputs are still, so only the random inputs can find it.
SCAN_PORT_BAD ?= line_data[5]
SCAN_PORT_BAD_NETLIST = $(SCAN_SHIFT_DIR)/port_into_scan.v

# Expected length and inversion of each chain
$(SCAN_SHIFT_DIR)/scan_chains.svh: $(CTS_DB) $(FINAL_DB) scripts/scan_chains.py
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
  tests/scan_shift_tb.sv macros/$(MACRO_NAME).sv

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

# Show that the bench fails on a netlist with one chain broken, and on one whose port register samples its
# port in shift while the inputs are random, though not while they are still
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
	@python3 scripts/netlist_copy.py $(SCAN_SHIFT_DIR)/$(DESIGN_NAME).v $(SCAN_PORT_BAD_NETLIST) --top $(DESIGN_TOP) \
	  --port-into-scan '$(SCAN_PORT_BAD)' > $(SCAN_SHIFT_DIR)/port_into_scan.copy.log 2>&1 \
	  || { cat $(SCAN_SHIFT_DIR)/port_into_scan.copy.log; exit 1; }
	@grep ' takes ' $(SCAN_SHIFT_DIR)/port_into_scan.copy.log
	@start=$$(date +%s); \
	for inputs in random still; do \
	  $(call SIM_GATES,scan_shift_tb,$(SCAN_SHIFT_DIR),$(SCAN_SHIFT_SEED)) -f $(SCAN_SHIFT_DIR)/cells.f \
	    $(subst $(SCAN_SHIFT_DIR)/$(DESIGN_NAME).v,$(SCAN_PORT_BAD_NETLIST),$(SCAN_SHIFT_SOURCES)) \
	    $$([ $$inputs = still ] && echo +inputs_still) > $(SCAN_SHIFT_DIR)/port_into_scan.$$inputs.log 2>&1; \
	  echo $$? > $(SCAN_SHIFT_DIR)/port_into_scan.$$inputs.exit; \
	  echo "scan-shift-bad: inputs $$inputs:"; \
	  grep 'FAIL\|shifts as\|matches the pattern\|PASS' $(SCAN_SHIFT_DIR)/port_into_scan.$$inputs.log | sed 's/^/  /'; \
	done; \
	elapsed=$$(( $$(date +%s) - start )); \
	flop=$$(sed -n 's/^netlist_copy: \(\S*\) takes .*/\1/p' $(SCAN_SHIFT_DIR)/port_into_scan.copy.log); \
	chain=$$(awk -F'\t' -v flop="$$flop" '{ name = $$3; gsub(/\\/, "", name) } name == flop { printf "%2d", $$1 }' $(SCAN_CHAIN_FILE)); \
	random=$(SCAN_SHIFT_DIR)/port_into_scan.random.log; still=$(SCAN_SHIFT_DIR)/port_into_scan.still.log; \
	if [ -z "$$chain" ]; then echo "scan-shift-bad: FAIL: $$flop is on no chain of $(SCAN_CHAIN_FILE)"; exit 1; fi; \
	if [ "$$(cat $(SCAN_SHIFT_DIR)/port_into_scan.random.exit)" -ne 0 ] && grep -q "^scan_shift_tb: chain $$chain FAIL" $$random \
	  && [ $$(grep -c '^scan_shift_tb: chain .. FAIL' $$random) -eq 1 ] && ! grep -q '^scan_shift_tb: PASS' $$random \
	  && [ "$$(cat $(SCAN_SHIFT_DIR)/port_into_scan.still.exit)" -eq 0 ] && grep -q '^scan_shift_tb: PASS' $$still; then \
	  echo "scan-shift-bad: $(SCAN_PORT_BAD) sampled in shift was found on chain $$((chain)) with random inputs alone, as it must be ($$elapsed s)"; \
	else \
	  echo "scan-shift-bad: FAIL: $(SCAN_PORT_BAD) sampled in shift was not found on chain $$((chain)) alone, or the still inputs did not pass ($$elapsed s)"; exit 1; \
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

# Loss-of-signal counter without its own reset
# The gap count is also cleared whenever the framer is out of lock, and the line reset clears the lock,
# so the framer with the reset term of the gap count stuck at 0 must prove equal to the RTL. The -bad
# twin drops the lock term instead, which lets a hunt without compacted words run into the next lock.
LOS_PROOF_DIR = $(VERIFY_DIR)/los_reset_proof
LOS_PROOF_BUDGET_S ?= 300
LOS_PROOF_DEPTH = 3
LOS_PROOF_CLEAR = if (!rst_n || !locked || cmp_valid) begin
LOS_PROOF_FRAMER = $(CHECK_SOURCE_ROOT)rtl/rfa_framer.sv
LOS_PROOF_SOURCES = $(CHECK_SOURCE_ROOT)rtl/rfa_pkg.sv $(LOS_PROOF_FRAMER) tests/framer_los_miter.sv

# Prove the framer against a changed copy: $(1) folder, $(2) the gap count's clear in the copy, $(3) what changed
define los_proof
	@rm -rf $(1)
	@mkdir -p $(1)
	@sed -e 's/^module rfa_framer\b/module rfa_framer_copy/' -e 's/$(LOS_PROOF_CLEAR)/$(2)/' \
	  $(LOS_PROOF_FRAMER) > $(1)/framer_copy.sv
	@test "$$(diff $(LOS_PROOF_FRAMER) $(1)/framer_copy.sv | grep -c '^>')" = 2 \
	  || { echo "$@: the gap count's clear was not found in $(LOS_PROOF_FRAMER)"; exit 1; }
	@echo "$@: framer against a copy $(3)"
	@{ echo "[options]"; echo "mode prove"; echo "depth $(LOS_PROOF_DEPTH)"; echo; \
	  echo "[engines]"; echo "smtbmc yices"; echo; \
	  echo "[script]"; \
	  echo "read_slang --top framer_los_miter rfa_pkg.sv rfa_framer.sv framer_copy.sv framer_los_miter.sv"; \
	  echo "prep -top framer_los_miter"; echo; \
	  echo "[files]"; for file in $(LOS_PROOF_SOURCES) $(1)/framer_copy.sv; do realpath $$file; done; \
	} > $(1)/proof.sby
	@start=$$(date +%s); \
	timeout $(LOS_PROOF_BUDGET_S) $(PIN) sby -f -d $(1)/proof $(1)/proof.sby > $(1)/proof.log 2>&1; \
	echo $$? > $(1)/exit; \
	grep -E 'summary:|DONE' $(1)/proof.log | sed 's/^SBY [0-9:]* //'; \
	echo "$@: exit $$(cat $(1)/exit) after $$(( $$(date +%s) - start )) s"
endef

los-reset-proof: $(LAYOUT_SOURCES)
	$(call los_proof,$(LOS_PROOF_DIR)/stuck,if (1'\''b0 || !locked || cmp_valid) begin,whose gap count ignores the line reset)
	@if [ "$$(cat $(LOS_PROOF_DIR)/stuck/exit)" = 0 ] && [ "$$(cut -d' ' -f1 $(LOS_PROOF_DIR)/stuck/proof/status)" = PASS ] \
	  && grep -q 'successful proof by k-induction' $(LOS_PROOF_DIR)/stuck/proof.log; then \
	  echo "los-reset-proof: PASS: the framer's outputs never differ without the gap count's reset"; \
	else \
	  echo "los-reset-proof: FAIL: no k-induction proof, see $(LOS_PROOF_DIR)/stuck/proof.log"; exit 1; \
	fi

los-reset-proof-bad: $(LAYOUT_SOURCES)
	$(call los_proof,$(LOS_PROOF_DIR)/bad,if (!rst_n || cmp_valid) begin,whose gap count keeps running out of lock)
	@if [ "$$(cut -d' ' -f1 $(LOS_PROOF_DIR)/bad/proof/status)" = FAIL ] \
	  && grep -q 'returned FAIL for basecase' $(LOS_PROOF_DIR)/bad/proof.log; then \
	  echo "los-reset-proof-bad: the proof failed from reset on the copy that keeps counting out of lock, as it must"; \
	else \
	  echo "los-reset-proof-bad: FAIL: the proof did not fail from reset, see $(LOS_PROOF_DIR)/bad/proof.log"; exit 1; \
	fi

# Counter saturation, with each line counter loaded just below the top by the testbench
# Revision 2 gates the read-back word, so the counters need the clock gate and its cell model, and the
# testbench ties the new test enable low where the layout's counters have one.
SATURATION_DIR = $(VERIFY_DIR)/counter_saturation
SATURATION_COUNTERS = $(CHECK_SOURCE_ROOT)rtl/rfa_counters.sv
SATURATION_SOURCES = macros/ICGx1_ASAP7_75t_L.sv \
  $(addprefix $(CHECK_SOURCE_ROOT),rtl/rfa_pkg.sv rtl/rfa_sync.sv rtl/rfa_clock_gate.sv) $(SATURATION_COUNTERS) tests/counters_tb.sv
SATURATION_DEFINES = $(if $(shell grep -lw 'test_en' $(SATURATION_COUNTERS) 2>/dev/null),+define+COUNTER_TEST_ENABLE)
SATURATION_BAD_RTL = $(SATURATION_DIR)/bad/rfa_counters.sv

# Run the testbench in the four-state simulator: $(1) sources, $(2) folder
define saturation_sim
	@mkdir -p $(2)
	@$(RUN_SIM) --top counters_tb $(SATURATION_DEFINES) $(1) > $(2)/sim.log 2>&1; echo $$? > $(2)/exit
	@grep '^counters_tb:' $(2)/sim.log
endef

counter-saturation: $(LAYOUT_SOURCES)
	@test -f $(SATURATION_COUNTERS) || { echo "counter-saturation: FAIL: no $(SATURATION_COUNTERS)"; exit 1; }
	@echo "counter-saturation: $(SATURATION_COUNTERS), $(if $(SATURATION_DEFINES),with its test enable tied low,which has no test enable)"
	$(call saturation_sim,$(SATURATION_SOURCES),$(SATURATION_DIR)/sim)
	@test "$$(cat $(SATURATION_DIR)/sim/exit)" = 0 && grep -q '^counters_tb: PASS' $(SATURATION_DIR)/sim/sim.log \
	  || { echo "counter-saturation: FAIL in the four-state simulator, see $(SATURATION_DIR)/sim/sim.log"; exit 1; }
	@echo "counter-saturation: building the same testbench with Verilator"
	@$(RUN_VERILATE) --timescale 1ns/1ps --top-module counters_tb --Mdir $(SATURATION_DIR)/verilator -o counters_tb \
	  -j $(THREADS) $(SATURATION_DEFINES) $(SATURATION_SOURCES) > $(SATURATION_DIR)/verilate.log 2>&1 \
	  || { tail -20 $(SATURATION_DIR)/verilate.log; echo "counter-saturation: FAIL: Verilator build"; exit 1; }
	@$(PIN) $(SATURATION_DIR)/verilator/counters_tb > $(SATURATION_DIR)/verilated.log 2>&1; status=$$?; \
	grep '^counters_tb:' $(SATURATION_DIR)/verilated.log; \
	if [ $$status -ne 0 ] || ! grep -q '^counters_tb: PASS' $(SATURATION_DIR)/verilated.log; then \
	  echo "counter-saturation: FAIL in Verilator, exit $$status"; exit 1; \
	fi
	@echo "counter-saturation: PASS in both simulators"

# Show that the testbench fails when the saturating select is stuck at 0
counter-saturation-bad: $(LAYOUT_SOURCES)
	@mkdir -p $(dir $(SATURATION_BAD_RTL))
	@sed "s/return low\[2\] ? /return 1'b0 ? /" $(SATURATION_COUNTERS) > $(SATURATION_BAD_RTL)
	@test "$$(diff $(SATURATION_COUNTERS) $(SATURATION_BAD_RTL) | grep -c '^>')" = 1 \
	  || { echo "counter-saturation-bad: the saturating select was not found in $(SATURATION_COUNTERS)"; exit 1; }
	@echo "counter-saturation-bad: $(SATURATION_BAD_RTL) wraps the low bits instead of saturating"
	$(call saturation_sim,$(subst $(SATURATION_COUNTERS),$(SATURATION_BAD_RTL),$(SATURATION_SOURCES)),$(SATURATION_DIR)/bad)
	@if grep -q '^counters_tb: FAIL: counter 0 reads fffffffc after +1, expected ffffffff' $(SATURATION_DIR)/bad/sim.log \
	  && ! grep -q '^counters_tb: PASS' $(SATURATION_DIR)/bad/sim.log; then \
	  echo "counter-saturation-bad: the wrapped count was found, as it must be"; \
	else \
	  echo "counter-saturation-bad: FAIL: the wrapped count was not found"; exit 1; \
	fi

# Regional clocks, which may run only while their enables are high
# The testbench's runs in which the line hunts, loses lock or is reset are repeated with a monitor that
# counts every edge of a gated clock whose enable was low. The ports cannot show such an edge, because
# each region has cleared its outputs and come to rest before its gate closes.
GATE_DIR = $(VERIFY_DIR)/gate_activity
GATE_RUNS = hunt lockloss disable gaps reset_line reset_cli
GATE_SOURCES = $(wildcard macros/*.sv) $(CHECK_RTL_FILES) $(CHECK_BENCH_FILES) tests/gate_monitor.sv
GATE_TOP = $(CHECK_SOURCE_ROOT)rtl/snowbell_rfa.sv
GATE_BAD_RTL = $(GATE_DIR)/bad/snowbell_rfa.sv

# Run the testbench with the monitor: $(1) sources, $(2) folder, for each run in $(runs)
define gate_runs
	@mkdir -p $(2)
	@for run in $(runs); do \
	  $(RUN_SIM) $(1) +test=$$run +period_ns=1 > $(2)/$$run.log 2>&1; echo $$? > $(2)/$$run.exit; \
	  echo "$@: run $$run: $$(grep -h '^BENCH PASS\|^BENCH FAIL$$' $(2)/$$run.log | tail -1), exit $$(cat $(2)/$$run.exit)"; \
	  grep -h '^gate_monitor:' $(2)/$$run.log | grep -v ' rose at ' | sed 's/^/  /'; \
	done
endef

gate-activity: runs = $(GATE_RUNS)
gate-activity: $(LAYOUT_SOURCES)
	$(call gate_runs,$(GATE_SOURCES),$(GATE_DIR))
	@failed=0; \
	for run in $(GATE_RUNS); do \
	  if [ "$$(cat $(GATE_DIR)/$$run.exit)" != 0 ] || ! grep -q '^BENCH PASS' $(GATE_DIR)/$$run.log \
	    || ! grep -q '^gate_monitor: PASS' $(GATE_DIR)/$$run.log; then failed=$$((failed + 1)); fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "gate-activity: FAIL in $$failed runs, see $(GATE_DIR)"; exit 1; fi; \
	echo "gate-activity: PASS: no gated clock ran with its enable low in $(words $(GATE_RUNS)) runs"

# Show that the monitor finds the decport gate held open through its test enable
gate-activity-bad: runs = hunt
gate-activity-bad: $(LAYOUT_SOURCES)
	@mkdir -p $(dir $(GATE_BAD_RTL))
	@sed "/rfa_clock_gate u_gate_decport (/,/);/ s/(scan_en)/(1'b1)/" $(GATE_TOP) > $(GATE_BAD_RTL)
	@test "$$(diff $(GATE_TOP) $(GATE_BAD_RTL) | grep -c '^>')" = 1 \
	  || { echo "gate-activity-bad: the decport gate's test enable was not found in $(GATE_TOP)"; exit 1; }
	@echo "gate-activity-bad: $(GATE_BAD_RTL) holds the decport gate open"
	$(call gate_runs,$(patsubst $(GATE_TOP),$(GATE_BAD_RTL),$(GATE_SOURCES)),$(GATE_DIR)/bad)
	@if grep -q '^gate_monitor: FAIL: clk_decport rose' $(GATE_DIR)/bad/hunt.log \
	  && ! grep -q '^gate_monitor: FAIL: clk_\(ingress\|banks\|deframer\) rose' $(GATE_DIR)/bad/hunt.log \
	  && ! grep -q '^gate_monitor: PASS' $(GATE_DIR)/bad/hunt.log; then \
	  echo "gate-activity-bad: the open decport gate was found, as it must be"; \
	else \
	  echo "gate-activity-bad: FAIL: the open decport gate was not found alone"; exit 1; \
	fi

# Scan chains traced through the final netlist and compared with the chain table
SCAN_TRACE_DIR = $(VERIFY_DIR)/scan_trace
SCAN_TRACE_BAD_CHAIN ?= 5
SCAN_TRACE_BAD_POSITION ?= 200

.PHONY: scan-trace scan-trace-bad

# Trace the chains of a table against the netlist: $(1) table, $(2) log
define scan_trace
	@$(PIN) python3 -u scripts/scan_chains.py trace $(1) $(SCAN_NETLIST) > $(2) 2>&1; echo $$? > $(2).exit
	@cat $(2)
endef

scan-trace:
	@mkdir -p $(SCAN_TRACE_DIR)
	@echo "scan-trace: $(SCAN_NETLIST), chains from $(SCAN_CHAIN_FILE)"
	$(call scan_trace,$(SCAN_CHAIN_FILE),$(SCAN_TRACE_DIR)/trace.log)
	@if [ "$$(cat $(SCAN_TRACE_DIR)/trace.log.exit)" != 0 ] || ! grep -q '^scan_chains: trace PASS' $(SCAN_TRACE_DIR)/trace.log; then \
	  echo "scan-trace: FAIL: exit $$(cat $(SCAN_TRACE_DIR)/trace.log.exit), see $(SCAN_TRACE_DIR)/trace.log"; exit 1; \
	fi
	@echo "scan-trace: PASS"

# Show that the trace finds two adjacent flops swapped in the table, and a flop moved to the next chain.
# Each copy of the table comes with the one message that the trace must stop at.
scan-trace-bad: chain = $(SCAN_TRACE_BAD_CHAIN)
scan-trace-bad: position = $(SCAN_TRACE_BAD_POSITION)
scan-trace-bad:
	@mkdir -p $(SCAN_TRACE_DIR)
	@first=$$(awk -F'\t' '$$1 == $(chain) && $$2 == $(position) { print $$3 }' $(SCAN_CHAIN_FILE)); \
	second=$$(awk -F'\t' '$$1 == $(chain) && $$2 == $(position) + 1 { print $$3 }' $(SCAN_CHAIN_FILE)); \
	if [ -z "$$first" ] || [ -z "$$second" ]; then \
	  echo "scan-trace-bad: chain $(chain) of $(SCAN_CHAIN_FILE) has no positions $(position) and $$(( $(position) + 1 ))"; exit 1; \
	fi; \
	awk -F'\t' -v OFS='\t' 'NR > 1 && $$1 == $(chain) && $$2 == $(position) { $$2 = $(position) + 1; print; next } \
	  NR > 1 && $$1 == $(chain) && $$2 == $(position) + 1 { $$2 = $(position); print; next } { print }' \
	  $(SCAN_CHAIN_FILE) > $(SCAN_TRACE_DIR)/swapped.tsv; \
	echo "scan_chains: chain $(chain) position $(position) is $$first in the netlist and $$second in the table (the table has $$first on chain $(chain) position $$(( $(position) + 1 )))" \
	  > $(SCAN_TRACE_DIR)/swapped.expected; \
	next=$$(( $(chain) + 1 )); \
	length=$$(awk -F'\t' -v to=$$next '$$1 == to' $(SCAN_CHAIN_FILE) | wc -l); \
	if [ $$length -eq 0 ]; then echo "scan-trace-bad: $(SCAN_CHAIN_FILE) has no chain $$next to move a flop to"; exit 1; fi; \
	awk -F'\t' -v OFS='\t' -v to=$$next 'NR == 1 { print; next } $$1 == $(chain) && $$2 == $(position) { moved = $$3; next } \
	  $$1 == $(chain) && $$2 > $(position) { $$2 = $$2 - 1 } $$1 == to { count++; domain = $$4; inverting = $$5 } { print } \
	  END { print to, count, moved, domain, inverting }' $(SCAN_CHAIN_FILE) > $(SCAN_TRACE_DIR)/moved.tsv; \
	echo "scan_chains: chain $(chain) position $(position) is $$first in the netlist and $$second in the table (the table has $$first on chain $$next position $$length)" \
	  > $(SCAN_TRACE_DIR)/moved.expected; \
	echo "scan-trace-bad: chain $(chain), $$first swapped with the next flop, then moved to the end of chain $$next"
	$(call scan_trace,$(SCAN_TRACE_DIR)/swapped.tsv,$(SCAN_TRACE_DIR)/swapped.log)
	$(call scan_trace,$(SCAN_TRACE_DIR)/moved.tsv,$(SCAN_TRACE_DIR)/moved.log)
	@for copy in swapped moved; do \
	  if [ "$$(cat $(SCAN_TRACE_DIR)/$$copy.log.exit)" = 0 ] || grep -q '^scan_chains: trace PASS' $(SCAN_TRACE_DIR)/$$copy.log \
	    || ! grep -qxFf $(SCAN_TRACE_DIR)/$$copy.expected $(SCAN_TRACE_DIR)/$$copy.log; then \
	    echo "scan-trace-bad: FAIL: the $$copy table did not stop the trace with"; cat $(SCAN_TRACE_DIR)/$$copy.expected; exit 1; \
	  fi; \
	done
	@echo "scan-trace-bad: the swapped and the moved flop were both found, as they must be"
