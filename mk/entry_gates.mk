# Register group clock gates

# The testbench's runs are repeated with a monitor that checks, at every edge of each gate's own clock,
# that the gated clock pulses exactly when revision 1 loads the group, and that the group then holds the
# value that revision 1 loads. A client FIFO entry loads when the write pointer steps from it. Only revision
# 2's patched sources (GRADE=rev2) have these gates.
ENTRY_GATE_DIR = $(VERIFY_DIR)/entry_gates
ENTRY_GATE_RUNS = workload hunt lockloss disable gaps rate reset_line reset_cli reset_apb regs
ENTRY_GATE_FIFO = $(CHECK_SOURCE_ROOT)rtl/rfa_cli_fifo.sv
ENTRY_GATE_SOURCES = $(wildcard macros/*.sv) $(CHECK_RTL_FILES) $(CHECK_BENCH_FILES) tests/entry_gate_monitor.sv
ENTRY_GATE_COUNT = 17

# One failing copy delays the enable of one FIFO entry by a cycle
ENTRY_GATE_LATE ?= 3
ENTRY_GATE_BAD_RUNS = workload gaps
ENTRY_GATE_BAD_FIFO = $(ENTRY_GATE_DIR)/bad/rfa_cli_fifo.sv

# The other ties the test enable of one prefetch gate high, which opens it in every cycle
ENTRY_GATE_OPEN_LANE ?= 2
ENTRY_GATE_OPEN_ENTRY ?= 1
ENTRY_GATE_OPEN_NAME = deinterleaver prefetch lane $(ENTRY_GATE_OPEN_LANE) entry $(ENTRY_GATE_OPEN_ENTRY)
ENTRY_GATE_DEINTERLEAVER = $(CHECK_SOURCE_ROOT)rtl/rfa_deinterleaver.sv
ENTRY_GATE_OPEN_DEINTERLEAVER = $(ENTRY_GATE_DIR)/bad_open/rfa_deinterleaver.sv

.PHONY: entry-gates entry-gates-bad

# Refuse sources without the entry gates
define entry_gate_sources
	@test -f $(ENTRY_GATE_FIFO) || { echo "$@: FAIL: no $(ENTRY_GATE_FIFO); run make GRADE=$(GRADE) eco-sources"; exit 1; }
	@grep -q 'g_entry_gate' $(ENTRY_GATE_FIFO) \
	  || { echo "$@: FAIL: $(ENTRY_GATE_FIFO) has no entry gates; run with GRADE=rev2"; exit 1; }
endef

# Run the testbench with the monitor: $(1) sources, $(2) folder, $(3) runs
define entry_gate_runs
	@mkdir -p $(2)
	@for run in $(3); do \
	  start=$$(date +%s); \
	  $(RUN_SIM) $(1) +test=$$run +period_ns=1 > $(2)/$$run.log 2>&1; echo $$? > $(2)/$$run.exit; \
	  echo "$@: run $$run: $$(grep -h '^BENCH PASS$$\|^BENCH FAIL$$' $(2)/$$run.log | tail -1)," \
	    "exit $$(cat $(2)/$$run.exit), $$(( $$(date +%s) - start )) s"; \
	  grep -h '^entry_gate_monitor: \(PASS\|FAIL\)' $(2)/$$run.log | sed 's/^/  /'; \
	done
endef

entry-gates: $(LAYOUT_SOURCES)
	$(entry_gate_sources)
	$(call entry_gate_runs,$(ENTRY_GATE_SOURCES),$(ENTRY_GATE_DIR),$(ENTRY_GATE_RUNS))
	@failed=""; \
	for run in $(ENTRY_GATE_RUNS); do \
	  if [ "$$(cat $(ENTRY_GATE_DIR)/$$run.exit)" != 0 ] || ! grep -q '^BENCH PASS$$' $(ENTRY_GATE_DIR)/$$run.log \
	    || ! grep -q '^entry_gate_monitor: PASS' $(ENTRY_GATE_DIR)/$$run.log; then failed="$$failed $$run"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "entry-gates: FAIL in$$failed, see $(ENTRY_GATE_DIR)"; exit 1; fi
	@echo "entry-gates: pulses and loads of each gate over the $(words $(ENTRY_GATE_RUNS)) runs"
	@for run in $(ENTRY_GATE_RUNS); do \
	  sed -n 's/^entry_gate_monitor: \(.*\): \([0-9]*\) pulses, \([0-9]*\) loads,.*/\1\t\2\t\3/p' $(ENTRY_GATE_DIR)/$$run.log; \
	done | awk -F'\t' '!($$1 in loads) { order[++gates] = $$1 } { pulses[$$1] += $$2; loads[$$1] += $$3 } \
	  END { for (i = 1; i <= gates; i++) { gate = order[i]; printf "  %-40s %7d %7d\n", gate, pulses[gate], loads[gate]; idle += loads[gate] == 0 } \
	    if (gates != $(ENTRY_GATE_COUNT) || idle) { print "entry-gates: FAIL: " gates " gates reported, " idle " never loaded"; exit 1 } }'
	@echo "entry-gates: PASS: all $(ENTRY_GATE_COUNT) gates pulsed exactly at their loads in $(words $(ENTRY_GATE_RUNS)) runs"

# Check that a failing copy's runs fail on gate $(1) alone, for each run in $(2) under folder $(3)
define entry_gate_alone
	@for run in $(2); do \
	  log=$(3)/$$run.log; \
	  if ! grep -q '^entry_gate_monitor: FAIL: $(1) at ' $$log \
	    || grep '^entry_gate_monitor: FAIL: .* at ' $$log | grep -vq 'FAIL: $(1) at ' \
	    || ! grep -q '^entry_gate_monitor: FAIL: 1 gates with errors, 0 with no edge judged$$' $$log \
	    || grep -q '^entry_gate_monitor: PASS' $$log; then \
	    echo "$@: FAIL: run $$run did not find $(1) alone"; exit 1; \
	  fi; \
	done
endef

# Show that the monitor finds one FIFO entry whose enable arrives a cycle late, and one prefetch entry whose
# gate is held open through its test enable, and no other gate in either copy
entry-gates-bad: $(LAYOUT_SOURCES)
	$(entry_gate_sources)
	@mkdir -p $(dir $(ENTRY_GATE_BAD_FIFO))
	@sed -e '/: g_entry_gate$$/i\  logic wr_load_late;\n  always_ff @(posedge wr_clk) wr_load_late <= wr_load[$(ENTRY_GATE_LATE)];\n' \
	  -e 's/\(\.enable *\)(wr_load\[\(\w*\)\])/\1(\2 == $(ENTRY_GATE_LATE) ? wr_load_late : wr_load[\2])/' \
	  $(ENTRY_GATE_FIFO) > $(ENTRY_GATE_BAD_FIFO)
	@test "$$(diff $(ENTRY_GATE_FIFO) $(ENTRY_GATE_BAD_FIFO) | grep -c '^<')" = 1 \
	  && test "$$(diff $(ENTRY_GATE_FIFO) $(ENTRY_GATE_BAD_FIFO) | grep -c '^>')" = 4 \
	  || { echo "entry-gates-bad: the entry gates' enable was not found in $(ENTRY_GATE_FIFO)"; exit 1; }
	@echo "entry-gates-bad: $(ENTRY_GATE_BAD_FIFO) enables entry $(ENTRY_GATE_LATE) a cycle late"
	$(call entry_gate_runs,$(subst $(ENTRY_GATE_FIFO),$(ENTRY_GATE_BAD_FIFO),$(ENTRY_GATE_SOURCES)),$(ENTRY_GATE_DIR)/bad,$(ENTRY_GATE_BAD_RUNS))
	$(call entry_gate_alone,cli_fifo entry $(ENTRY_GATE_LATE),$(ENTRY_GATE_BAD_RUNS),$(ENTRY_GATE_DIR)/bad)
	@echo "entry-gates-bad: the late enable of entry $(ENTRY_GATE_LATE) was found, and no other gate failed, as it must be"

	@mkdir -p $(dir $(ENTRY_GATE_OPEN_DEINTERLEAVER))
	@sed "/: g_prefetch_gate$$/,/);/ s/\(\.test_en *\)(test_en)/\1(l == $(ENTRY_GATE_OPEN_LANE) \&\& entry == $(ENTRY_GATE_OPEN_ENTRY) ? 1'b1 : test_en)/" \
	  $(ENTRY_GATE_DEINTERLEAVER) > $(ENTRY_GATE_OPEN_DEINTERLEAVER)
	@test "$$(diff $(ENTRY_GATE_DEINTERLEAVER) $(ENTRY_GATE_OPEN_DEINTERLEAVER) | grep -c '^>')" = 1 \
	  || { echo "entry-gates-bad: the prefetch gates' test enable was not found in $(ENTRY_GATE_DEINTERLEAVER)"; exit 1; }
	@echo "entry-gates-bad: $(ENTRY_GATE_OPEN_DEINTERLEAVER) holds the gate of $(ENTRY_GATE_OPEN_NAME) open"
	$(call entry_gate_runs,$(subst $(ENTRY_GATE_DEINTERLEAVER),$(ENTRY_GATE_OPEN_DEINTERLEAVER),$(ENTRY_GATE_SOURCES)),$(ENTRY_GATE_DIR)/bad_open,$(ENTRY_GATE_BAD_RUNS))
	$(call entry_gate_alone,$(ENTRY_GATE_OPEN_NAME),$(ENTRY_GATE_BAD_RUNS),$(ENTRY_GATE_DIR)/bad_open)
	@echo "entry-gates-bad: the open gate of $(ENTRY_GATE_OPEN_NAME) was found, and no other gate failed, as it must be"
