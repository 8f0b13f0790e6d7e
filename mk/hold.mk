# Hold cell breakdown of the final layout

HOLD_DIR ?= $(BUILD)/checks/hold
HOLD_DB ?= $(FINAL_DB)
HOLD_FAST_SPEF ?= $(VIEWS_DIR)/$(DESIGN_NAME)_fast.spef
HOLD_SLOW_SPEF ?= $(VIEWS_DIR)/$(DESIGN_NAME)_slow.spef
HOLD_RST = $(HOLD_DIR)/hold_breakdown.rst
HOLD_BAD_DIR = $(HOLD_DIR)/bad

.PHONY: hold-breakdown hold-breakdown-bad

# Run one session per mode and corner, side by side with one thread each: step, output folder, extra settings
define hold_sessions
	@mkdir -p $(2)/sessions
	@for mode in func shift; do for corner in fast slow; do \
	  session=$${mode}_$$corner; rm -f $(2)/sessions/$(1)_$$session.status; \
	  { THREADS=1 FLOW_CORNER=$$corner FLOW_FAST_CORNER=0 FLOW_INPUT_DB=$(HOLD_DB) \
	      FLOW_SDC=$$( [ $$mode = func ] && echo $(FUNC_SDC) || echo $(SHIFT_SDC) ) \
	      HOLD_SPEF=$$( [ $$corner = fast ] && echo $(HOLD_FAST_SPEF) || echo $(HOLD_SLOW_SPEF) ) \
	      HOLD_MODE=$$mode HOLD_CORNER=$$corner HOLD_STEP=$(1) HOLD_DIR=$(2) HOLD_SELECT=$(2)/select/$$session.txt $(3) \
	      $(RUN_PNR) scripts/hold_breakdown.tcl 2>&1; echo $$? > $(2)/sessions/$(1)_$$session.status; } \
	    | tee $(2)/sessions/$(1)_$$session.log | grep --line-buffered "^hold_breakdown:" & \
	done; done; wait; \
	status=0; for session in func_fast func_slow shift_fast shift_slow; do \
	  if [ "$$(cat $(2)/sessions/$(1)_$$session.status 2>/dev/null)" != 0 ]; then \
	    echo "hold-breakdown: the $(1) session $$session failed, see $(2)/sessions/$(1)_$$session.log"; status=1; fi; \
	done; exit $$status
endef

# Time the layout as it stands: the target names no database or SPEF as a prerequisite, so that make never
# builds the layout again to run it, and the script itself reports a missing input
hold-breakdown:
	@echo "hold-breakdown: $(HOLD_DB)"
	@rm -rf $(HOLD_DIR)/sessions $(HOLD_DIR)/select $(HOLD_DIR)/paths $(HOLD_DIR)/hold_chains.tsv $(HOLD_RST)
	$(call hold_sessions,time,$(HOLD_DIR),)
	@$(PIN) python3 scripts/hold_breakdown.py select --dir $(HOLD_DIR)
	$(call hold_sessions,report,$(HOLD_DIR),)
	@$(PIN) python3 scripts/hold_breakdown.py tables --dir $(HOLD_DIR) --sdc $(FUNC_SDC) --margin $(HOLD_MARGIN) \
	  > $(HOLD_DIR)/tables.log || { cat $(HOLD_DIR)/tables.log; exit 1; }
	@cat $(HOLD_RST)

# Expect one damaged case to fail with its message: case, command, expected message
define hold_bad_case
	@{ $(2); echo "exit $$?"; } > $(HOLD_BAD_DIR)/$(1).log 2>&1
	@grep "^hold_breakdown: FAIL\|^exit" $(HOLD_BAD_DIR)/$(1).log
	@grep -q "^hold_breakdown: FAIL, $(3)" $(HOLD_BAD_DIR)/$(1).log && ! grep -q "^exit 0$$" $(HOLD_BAD_DIR)/$(1).log \
	  && echo "hold-breakdown-bad: $(1) was found, as it must be" || { echo "hold-breakdown-bad: $(1) was not found"; exit 1; }
endef

# Copy the good run's session tables, so that one of them can be damaged
define hold_bad_copy
	@rm -rf $(HOLD_BAD_DIR)/$(1) && mkdir -p $(HOLD_BAD_DIR)/$(1)/sessions
	@cp $(HOLD_DIR)/sessions/*.tsv $(HOLD_BAD_DIR)/$(1)/sessions/
endef

# Show that the breakdown fails on a missing SPEF, a missing session table, a chain dropped from a session
# table, and a slack that cannot be read
hold-breakdown-bad:
	@test -f $(HOLD_RST) || { echo "hold-breakdown-bad: no breakdown in $(HOLD_DIR); run make hold-breakdown"; exit 1; }
	@mkdir -p $(HOLD_BAD_DIR)
	$(call hold_bad_case,spef,THREADS=1 FLOW_CORNER=fast FLOW_FAST_CORNER=0 FLOW_INPUT_DB=$(HOLD_DB) FLOW_SDC=$(FUNC_SDC) \
	  HOLD_SPEF=$(HOLD_BAD_DIR)/missing.spef HOLD_MODE=func HOLD_CORNER=fast HOLD_STEP=time HOLD_DIR=$(HOLD_BAD_DIR)/spef \
	  $(RUN_PNR) scripts/hold_breakdown.tcl,func_fast: SPEF '$(HOLD_BAD_DIR)/missing.spef' not found)
	$(call hold_bad_copy,session)
	@rm $(HOLD_BAD_DIR)/session/sessions/shift_slow.tsv
	$(call hold_bad_case,session,$(PIN) python3 scripts/hold_breakdown.py select --dir $(HOLD_BAD_DIR)/session,session output .*shift_slow.tsv is missing)
	$(call hold_bad_copy,chain)
	@awk -F '\t' '!/^#/ && $$2 == 1 && !done { done = 1; next } /^# end/ { split($$0, f, " "); $$0 = "# end chains " f[4] - 1 " cells " f[6] - 1 } \
	  { print }' $(HOLD_DIR)/sessions/func_fast.tsv > $(HOLD_BAD_DIR)/chain/sessions/func_fast.tsv
	$(call hold_bad_case,chain,$(PIN) python3 scripts/hold_breakdown.py select --dir $(HOLD_BAD_DIR)/chain,.*the chains hold [0-9]* cells. the database)
	$(call hold_bad_copy,slack)
	@awk -F '\t' 'BEGIN { OFS = "\t" } !/^#/ && $$9 ~ /^[0-9.-]+$$/ && !done { $$9 = "1.2.3"; done = 1 } { print }' \
	  $(HOLD_DIR)/sessions/shift_fast.tsv > $(HOLD_BAD_DIR)/slack/sessions/shift_fast.tsv
	$(call hold_bad_case,slack,$(PIN) python3 scripts/hold_breakdown.py select --dir $(HOLD_BAD_DIR)/slack,.*end_slack: '1.2.3' is not a number)
