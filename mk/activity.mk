# Register load activity in the workload run

.PHONY: activity-report activity-report-bad

ACTIVITY_DIR = $(CHECKS_DIR)/activity
ACTIVITY_REPORT = $(ACTIVITY_DIR)/activity.rst
ACTIVITY_VCD = $(ACTIVITY_DIR)/activity.vcd
ACTIVITY_LOG = $(ACTIVITY_DIR)/workload.log
ACTIVITY_NETLIST = $(FINAL_DIR)/$(DESIGN_NAME).v
ACTIVITY_SEED ?= 1
ACTIVITY_FROM_NS ?= 400
ACTIVITY_PERIOD_NS ?= $(or $(GRADE_LINE_NS),1)
ACTIVITY_CHECK = python3 scripts/activity_report.py

# Flop clock pins at TT, at a leaf slew of 20 ps
ACTIVITY_SLEW_PS ?= 20
ACTIVITY_LIBERTY = $(subst _SS_,_TT_,$(foreach lib,$(LIB_FILES),$(if $(findstring _SEQ_,$(lib)),$(lib))))
ACTIVITY_APB_PS = $(shell sed -n 's/^create_clock -name pclk -period \([0-9.]*\) .*/\1/p' $(FUNC_SDC))
ACTIVITY_PERIODS = clk_line=$(LINE_PERIOD_PS) clk_cli=$(CLIENT_PERIOD_PS) pclk=$(ACTIVITY_APB_PS)

ACTIVITY_SOURCES = $(wildcard macros/*.sv) $(ACTIVITY_DIR)/probed.sv $(CHECK_SOURCE_ROOT)rtl/rfa_pkg.sv $(CHECK_BENCH_FILES)

# Report from an activity record: $(1) record, $(2) output folder
ACTIVITY_TABLES = $(ACTIVITY_CHECK) report --groups $(ACTIVITY_DIR)/groups.json --vcd $(1) \
  --from-ns $(ACTIVITY_FROM_NS) --end-ns "$$(sed -n 's/^activity-probe: run ends at \([0-9.]*\) ns$$/\1/p' $(ACTIVITY_LOG))" \
  --netlist $(ACTIVITY_NETLIST) --liberty $(ACTIVITY_LIBERTY) --slew $(ACTIVITY_SLEW_PS) \
  $(addprefix --period ,$(ACTIVITY_PERIODS)) --output $(2)/activity.rst --summary $(2)/activity.json

activity-report: $(LAYOUT_SOURCES)
	@mkdir -p $(ACTIVITY_DIR)
	@rm -f $(ACTIVITY_REPORT) $(ACTIVITY_DIR)/activity.json $(ACTIVITY_VCD) $(ACTIVITY_DIR)/word.v $(ACTIVITY_DIR)/probed.sv
	@for file in $(CHECK_RTL_FILES) $(CHECK_BENCH_FILES) $(ACTIVITY_NETLIST) $(ACTIVITY_LIBERTY); do \
	  test -s $$file || { echo "activity-report: FAIL: $$file is missing"; exit 1; }; \
	done
	@test -n "$(ACTIVITY_APB_PS)" || { echo "activity-report: FAIL: no pclk period in $(FUNC_SDC)"; exit 1; }

	@echo "activity-report: word-level dump of $(words $(CHECK_RTL_FILES)) RTL files from $(or $(CHECK_SOURCE_ROOT),the work tree)"
	@RTL_FILES="$(CHECK_RTL_FILES)" WORD_DUMP=$(ACTIVITY_DIR)/word.v $(RUN_WORD_DUMP) > $(ACTIVITY_DIR)/word_dump.log 2>&1 \
	  || { tail -20 $(ACTIVITY_DIR)/word_dump.log; echo "activity-report: FAIL: the word-level dump"; exit 1; }
	@$(ACTIVITY_CHECK) probe $(ACTIVITY_DIR)/word.v --output $(ACTIVITY_DIR)/probed.sv --groups $(ACTIVITY_DIR)/groups.json

	@echo "activity-report: workload run on the probed dump, registers from seed $(ACTIVITY_SEED), recorded from $(ACTIVITY_FROM_NS) ns"
	@$(call SIM_GATES,rfa_tb,$(ACTIVITY_DIR),$(ACTIVITY_SEED)) $(call SIM_RANDOM_START,$(ACTIVITY_SEED),$(DESIGN_TOP)) \
	  $(ACTIVITY_SOURCES) +test=workload +period_ns=$(ACTIVITY_PERIOD_NS) +activity_vcd=$(ACTIVITY_VCD) \
	  +activity_from_ns=$(ACTIVITY_FROM_NS) > $(ACTIVITY_LOG) 2>&1; echo $$? > $(ACTIVITY_LOG).exit
	@grep '^FIGURE cycles\|^BENCH\|^activity-probe:' $(ACTIVITY_LOG); true
	@test "$$(cat $(ACTIVITY_LOG).exit)" = 0 && grep -q '^BENCH PASS$$' $(ACTIVITY_LOG) && ! grep -q '^BENCH FAIL' $(ACTIVITY_LOG) \
	  || { tail -5 $(ACTIVITY_LOG); echo "activity-report: FAIL: the workload run, see $(ACTIVITY_LOG)"; exit 1; }

	@$(call ACTIVITY_TABLES,$(ACTIVITY_VCD),$(ACTIVITY_DIR))
	@cat $(ACTIVITY_REPORT)

# Show that the report stops when one group's probe is missing from the record
ACTIVITY_BAD_DIR = $(ACTIVITY_DIR)/bad
ACTIVITY_BAD_PROBE = activity_load_0

activity-report-bad: activity-report
	@rm -rf $(ACTIVITY_BAD_DIR) && mkdir -p $(ACTIVITY_BAD_DIR)
	@sed '/^\$$var .* $(ACTIVITY_BAD_PROBE) \$$end$$/d' $(ACTIVITY_VCD) > $(ACTIVITY_BAD_DIR)/activity.vcd
	@test "$$(diff $(ACTIVITY_VCD) $(ACTIVITY_BAD_DIR)/activity.vcd | grep -c '^<')" = 1 \
	  || { echo "activity-report-bad: $(ACTIVITY_BAD_PROBE) was not found once in $(ACTIVITY_VCD)"; exit 1; }
	@echo "activity-report-bad: $(ACTIVITY_BAD_DIR)/activity.vcd lacks $(ACTIVITY_BAD_PROBE)"
	@{ $(call ACTIVITY_TABLES,$(ACTIVITY_BAD_DIR)/activity.vcd,$(ACTIVITY_BAD_DIR)); echo "exit $$?"; } > $(ACTIVITY_BAD_DIR)/report.log 2>&1
	@grep 'FAIL\|^exit' $(ACTIVITY_BAD_DIR)/report.log
	@grep -q '^activity-report: FAIL: activity record .* has no signal $(ACTIVITY_BAD_PROBE) ' $(ACTIVITY_BAD_DIR)/report.log \
	  && grep -q '^exit 1$$' $(ACTIVITY_BAD_DIR)/report.log \
	  && echo "activity-report-bad: the missing probe was found, as it must be" \
	  || { echo "activity-report-bad: FAIL: the report did not stop at the missing probe"; exit 1; }
