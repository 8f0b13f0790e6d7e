# Client FIFO restart after a reset

FIFO_RESET_SOURCE_ROOT = $(CHECK_SOURCE_ROOT)
FIFO_RESET_SOURCES = $(LAYOUT_SOURCES)

FIFO_RESET_DIR = $(BUILD)/$(if $(ECO),$(ECO)/)fifo_reset
FIFO_RESET_TB = tests/fifo_reset_tb.sv
FIFO_RESET_UNITS = rtl/rfa_pkg.sv rtl/rfa_sync.sv rtl/rfa_clock_gate.sv
FIFO_RESET_BUDGET_S = 120
FIFO_RESET_PATCHED = $(FIFO_RESET_SOURCE_ROOT)rtl/rfa_cli_fifo.sv
FIFO_RESET_FROZEN = rtl/rfa_cli_fifo.sv
FIFO_RESET_PERIODS = clk_line $(LINE_PERIOD_PS) ps and clk_cli $(CLIENT_PERIOD_PS) ps

# Lines that the run on the frozen FIFO must print: a pair sent again after a line reset, a failing
# flag delay with a repeated pair among its kinds, and a read pointer that the reader never held reaching the
# open writer after a client reset. The reported case (flags 400 ps behind the pointer bits, FIFO empty and
# unlocked) is a flag delay of the 1000 ps line period only.
FIFO_RESET_REPORTED_CASE = \
  '^fifo_reset: line reset, empty and unlocked, flags 400 ps, pointer bits 0 to 50 ps: fails at line edges .*repeated pair'
FIFO_RESET_FLAG_CASE = '^fifo_reset: [a-z ,]*, flags [0-9]* ps, pointer bits 0 to 50 ps: fails at [a-z]* edges .*repeated pair'
FIFO_RESET_BAD_CASE = $(if $(filter 1000,$(LINE_PERIOD_PS)),$(FIFO_RESET_REPORTED_CASE),$(FIFO_RESET_FLAG_CASE))
FIFO_RESET_BAD_EXPECTED = \
  '^fifo_reset: FAIL: line reset, empty and unlocked, .*: repeated pair tag [0-9]* (pair [0-9]* of trial [0-9]*) with cli_valid high' \
  $(FIFO_RESET_BAD_CASE) \
  '^fifo_reset: FAIL: client reset in traffic, .*: writer open with read pointer [01]*, a state the reader did not hold'

# Copies of the patched FIFO for the fill and overflow checks, which the patched FIFO passes: one counts a
# pair more in fifo_view whenever no pair is written, one counts an overflow at five entries. Each is one
# substitution, which must change the file.
FIFO_RESET_SED_view_high = s/wr_fill + {2'd0, wr_accept}/wr_fill + 3'd1/
FIFO_RESET_SED_overflow_early = s/wr_open \&\& wr_full;/wr_open \&\& (wr_full || wr_fill == 3'd5);/
FIFO_RESET_EXPECTED_view_high = fifo_view [0-9] with at most [0-9] pairs in flight
FIFO_RESET_EXPECTED_overflow_early = overflow counted with at most [0-5] pairs in flight

# Lines of a run shown as it goes, all of them or only the group totals and the verdict
FIFO_RESET_SHOWN = ^fifo_reset: |^FIFO RESET (PASS|FAIL)
FIFO_RESET_TOTALS = ^fifo_reset: [a-z ,]*: [0-9]* resets|^FIFO RESET (PASS|FAIL)

.PHONY: fifo-reset fifo-reset-bad

# Run the testbench at the layout's periods: $(1) source root, empty for the frozen sources, $(2) folder,
# $(3) FIFO if not the root's, $(4) lines shown if not all, $(5) name of the FIFO in messages.
# Revision 2's FIFO has a test enable, which the testbench ties low when told. The run fails unless the
# testbench reports the periods that it was given.
define fifo_reset_run
	@if [ -z "$(LINE_PERIOD_PS)" ] || [ -z "$(CLIENT_PERIOD_PS)" ]; then \
	  echo "$@: FAIL: LINE_PERIOD_PS and CLIENT_PERIOD_PS must both be set"; exit 1; fi
	@mkdir -p $(2)
	@rm -f $(2)/exit
	@fifo=$(or $(3),$(1)rtl/rfa_cli_fifo.sv); \
	if grep -qw 'test_en' $$fifo; then defines=+define+FIFO_TEST_ENABLE; enable="with its test enable tied low"; \
	else defines=; enable="which has no test enable"; fi; \
	echo "$@: running $(FIFO_RESET_TB) on $$fifo$(if $(5),$(comma) $(5))$(comma) $$enable$(comma) at $(FIFO_RESET_PERIODS)"; \
	start=$$(date +%s); \
	{ timeout $(FIFO_RESET_BUDGET_S) $(RUN_SIM) --top fifo_reset_tb --timescale 1ns/1ps $$defines \
	    +define+LINE_PS_VALUE=$(LINE_PERIOD_PS) +define+CLIENT_PS_VALUE=$(CLIENT_PERIOD_PS) macros/ICGx1_ASAP7_75t_L.sv \
	    $(addprefix $(1),$(FIFO_RESET_UNITS)) $$fifo $(FIFO_RESET_TB) 2>&1; \
	  echo $$? > $(2)/exit; } | tee $(2)/sim.log | grep --line-buffered -E '$(or $(4),$(FIFO_RESET_SHOWN))' | sed 's/^/  /'; \
	echo "$@: simulator exit $$(cat $(2)/exit) after $$(( $$(date +%s) - start )) s, log $(2)/sim.log"; \
	if ! grep -q '^fifo_reset: seed [0-9]*, [0-9]* wirings, $(FIFO_RESET_PERIODS),' $(2)/sim.log; then \
	  echo "$@: FAIL: the testbench did not report $(FIFO_RESET_PERIODS), see $(2)/sim.log"; exit 1; fi
endef

fifo-reset: $(FIFO_RESET_SOURCES)
	$(call fifo_reset_run,$(FIFO_RESET_SOURCE_ROOT),$(FIFO_RESET_DIR)/patched)
	@log=$(FIFO_RESET_DIR)/patched/sim.log; \
	if [ "$$(cat $(FIFO_RESET_DIR)/patched/exit)" != 0 ] || [ "$$(grep -c '^FIFO RESET PASS$$' $$log)" != 1 ] \
	  || grep -q '^FIFO RESET FAIL' $$log || [ "$$(grep -c '^fifo_reset: [a-z ,]*: [0-9]* resets, 0 failing' $$log)" != 3 ]; then \
	  echo "fifo-reset: FAIL: no clean FIFO RESET PASS on $(FIFO_RESET_PATCHED) at $(FIFO_RESET_PERIODS), see $$log"; exit 1; fi; \
	groups=$$(sed -n 's/^fifo_reset: \([a-z ,]*\): \([0-9]*\) resets, .*/\2 \1/p' $$log | paste -sd ';' | sed 's/;/; /g'); \
	echo "fifo-reset: PASS: $$(sed -n 's/^fifo_reset: \([0-9]*\) resets in three groups.*/\1/p' $$log) resets" \
	  "($$groups) on $(FIFO_RESET_PATCHED) at $(FIFO_RESET_PERIODS)"

# Build one copy of the patched FIFO and run it: $(1) copy
define fifo_reset_mutant
	@mkdir -p $(FIFO_RESET_DIR)/$(1)
	@sed "$(FIFO_RESET_SED_$(1))" $(FIFO_RESET_PATCHED) > $(FIFO_RESET_DIR)/$(1)/rfa_cli_fifo.sv
	@if cmp -s $(FIFO_RESET_PATCHED) $(FIFO_RESET_DIR)/$(1)/rfa_cli_fifo.sv; then \
	  echo "fifo-reset-bad: FAIL: copy $(1) left rfa_cli_fifo.sv unchanged"; exit 1; fi
	$(call fifo_reset_run,$(FIFO_RESET_SOURCE_ROOT),$(FIFO_RESET_DIR)/$(1),$(FIFO_RESET_DIR)/$(1)/rfa_cli_fifo.sv,$(FIFO_RESET_TOTALS))
	@log=$(FIFO_RESET_DIR)/$(1)/sim.log; \
	if [ "$$(cat $(FIFO_RESET_DIR)/$(1)/exit)" = 0 ] || ! grep -q '^FIFO RESET FAIL: [0-9]* failures$$' $$log \
	  || ! grep -q "^fifo_reset: FAIL: .*: $(FIFO_RESET_EXPECTED_$(1))" $$log; then \
	  echo "fifo-reset-bad: FAIL: copy $(1) did not fail with: $(FIFO_RESET_EXPECTED_$(1)), see $$log"; exit 1; fi; \
	echo "fifo-reset-bad: copy $(1) failed with: $$(grep -m 1 -o ": $(FIFO_RESET_EXPECTED_$(1)).*" $$log | sed 's/^: //')"
endef

# Show that the frozen FIFO fails with each expected line, and that each copy of the patched FIFO fails
# its own check, all at the layout's periods
fifo-reset-bad: $(FIFO_RESET_SOURCES)
	$(call fifo_reset_run,,$(FIFO_RESET_DIR)/bad,$(FIFO_RESET_FROZEN),,the frozen FIFO)
	@log=$(FIFO_RESET_DIR)/bad/sim.log; \
	if [ "$$(cat $(FIFO_RESET_DIR)/bad/exit)" = 0 ] || ! grep -q '^FIFO RESET FAIL: [0-9]* failures$$' $$log \
	  || grep -q '^FIFO RESET PASS' $$log; then \
	  echo "fifo-reset-bad: FAIL: the run on the frozen FIFO did not end in FIFO RESET FAIL, see $$log"; exit 1; fi; \
	missed=0; \
	for expected in $(FIFO_RESET_BAD_EXPECTED); do \
	  if ! grep -q "$$expected" $$log; then echo "fifo-reset-bad: FAIL: no line matches $$expected"; missed=1; fi; \
	done; \
	if [ $$missed != 0 ]; then echo "fifo-reset-bad: FAIL: the frozen FIFO did not fail as expected, see $$log"; exit 1; fi
	$(call fifo_reset_mutant,view_high)
	$(call fifo_reset_mutant,overflow_early)
	@log=$(FIFO_RESET_DIR)/bad/sim.log; \
	failing=$$(sed -n 's/^fifo_reset: [a-z ,]*: [0-9]* resets, \([0-9]*\) failing.*/\1/p' $$log | awk '{ total += $$1 } END { print total + 0 }'); \
	echo "fifo-reset-bad: PASS: the frozen FIFO failed at $$failing of" \
	  "$$(sed -n 's/^fifo_reset: \([0-9]*\) resets in three groups.*/\1/p' $$log) resets" \
	  "with $$(sed -n 's/^FIFO RESET FAIL: //p' $$log) at $(FIFO_RESET_PERIODS), each expected line seen," \
	  "and the two copies of the patched FIFO failed their own checks"
