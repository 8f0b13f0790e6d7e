# Project checks beyond sign-off

CHECKS_DIR ?= $(BUILD)/checks

.PHONY: region-report region-report-bad vt-share utilization fourstate fourstate-bad

# Report the clock regions of the latest clock-tree or routed database
REGION_DB_LATEST = $(firstword $(wildcard $(FINAL_DB) $(ROUTE_DB) $(CTS_DB)))
REGION_DB ?= $(REGION_DB_LATEST)
REGION_SPEF ?=
REGION_BAD_DB ?= $(CHECKS_DIR)/region_bad/$(DESIGN_NAME).odb
REGION_TIGHT_SKEW = 20
# Gated share between a layout's own, about 98.6 %, and the share left with one FIFO entry moved off the regional gates
REGION_TWIN_GATED_MIN = 97

# Run the report: database, output folder, extra settings
define region_report
	@mkdir -p $(2)
	@rm -f $(2)/status $(2)/region_report.rpt
	@echo "region-report: $(1)"
	@{ FLOW_CORNER=slow FLOW_FAST_CORNER=0 FLOW_INPUT_DB=$(1) FLOW_SDC=$(FUNC_SDC) REGION_SPEF=$(REGION_SPEF) \
	  REGION_REPORT_FILE=$(2)/region_report.rpt $(3) $(RUN_PNR) scripts/region_report.tcl 2>&1; echo $$? > $(2)/status; } \
	  | tee $(2)/region_report.log | sed -un '/^region_report:/p; /^Clock regions of/,/clk_line flops are behind/p'
	@grep -q "^region_report: \(PASS\|FAIL\)" $(2)/region_report.log || tail -5 $(2)/region_report.log
endef

region-report:
	@test -n "$(REGION_DB)" || { echo "region-report: no clock-tree or routed database under $(BUILD)"; exit 1; }
	@if [ "$(REGION_DB)" = "$(REGION_DB_LATEST)" ]; then for stage in $(CTS_DB) $(ROUTE_DB); do \
	  if [ "$$stage" -nt "$(REGION_DB)" ]; then echo "region-report: $$stage is newer than $(REGION_DB)"; exit 1; fi; done; fi
	$(call region_report,$(REGION_DB),$(CHECKS_DIR)/region,)
	@test "$$(cat $(CHECKS_DIR)/region/status)" = 0 && grep -q "^region_report: PASS" $(CHECKS_DIR)/region/region_report.log \
	  || { echo "region-report: FAIL, see $(CHECKS_DIR)/region/region_report.log"; exit 1; }

# Show that the report fails on an RVT deframer tree, on an ungated client FIFO, on a FIFO entry gate ahead of the
# regional gates, and on a tighter skew limit
region-report-bad:
	@test -n "$(REGION_DB)" || { echo "region-report-bad: no clock-tree or routed database under $(BUILD)"; exit 1; }
	@test -f $(CTS_DB) || { echo "region-report-bad: no clock-tree database $(CTS_DB)"; exit 1; }
	@mkdir -p $(dir $(REGION_BAD_DB)) $(CHECKS_DIR)/region_ungated $(CHECKS_DIR)/region_root_gate
	@echo "region-report-bad: deframer clock tree in RVT, from $(REGION_DB)"
	@FLOW_INPUT_DB=$(REGION_DB) REGION_BAD_DB=$(REGION_BAD_DB) $(RUN_PNR) tests/cases/region_rvt_deframer.tcl \
	  > $(CHECKS_DIR)/region_rvt_deframer.log 2>&1 || { tail -5 $(CHECKS_DIR)/region_rvt_deframer.log; exit 1; }
	@grep "^region_rvt_deframer:" $(CHECKS_DIR)/region_rvt_deframer.log
	$(call region_report,$(REGION_BAD_DB),$(CHECKS_DIR)/region_bad,)
	@test "$$(cat $(CHECKS_DIR)/region_bad/status)" = 1 \
	  && grep -q "^clk_line  deframer .* MISS$$" $(CHECKS_DIR)/region_bad/region_report.rpt \
	  && echo "region-report-bad: the slow deframer tree was found, as it must be" \
	  || { echo "region-report-bad: the slow deframer tree was not found"; exit 1; }
	@echo "region-report-bad: client FIFO entries moved off their gate, from $(CTS_DB)"
	@FLOW_INPUT_DB=$(CTS_DB) REGION_BAD_DB=$(CHECKS_DIR)/region_ungated/$(DESIGN_NAME).odb $(RUN_PNR) tests/cases/region_ungated_fifo.tcl \
	  > $(CHECKS_DIR)/region_ungated_fifo.log 2>&1 || { tail -5 $(CHECKS_DIR)/region_ungated_fifo.log; exit 1; }
	@grep "^region_ungated_fifo:" $(CHECKS_DIR)/region_ungated_fifo.log
	$(call region_report,$(CHECKS_DIR)/region_ungated/$(DESIGN_NAME).odb,$(CHECKS_DIR)/region_ungated,)
	@test "$$(cat $(CHECKS_DIR)/region_ungated/status)" = 1 \
	  && grep -q "^clk_line flops behind a gate .* MISS$$" $(CHECKS_DIR)/region_ungated/region_report.rpt \
	  && echo "region-report-bad: the ungated FIFO was found, as it must be" \
	  || { echo "region-report-bad: the ungated FIFO was not found"; exit 1; }
	@echo "region-report-bad: a FIFO entry gate moved onto the clk_line root, from $(CTS_DB), gated share limit $(REGION_TWIN_GATED_MIN) %"
	@FLOW_INPUT_DB=$(CTS_DB) REGION_BAD_DB=$(CHECKS_DIR)/region_root_gate/$(DESIGN_NAME).odb $(RUN_PNR) tests/cases/region_root_gate.tcl \
	  > $(CHECKS_DIR)/region_root_gate.log 2>&1 || { tail -5 $(CHECKS_DIR)/region_root_gate.log; exit 1; }
	@grep "^region_root_gate:" $(CHECKS_DIR)/region_root_gate.log
	$(call region_report,$(CTS_DB),$(CHECKS_DIR)/region_entry_gate,REGION_GATED_MIN=$(REGION_TWIN_GATED_MIN))
	$(call region_report,$(CHECKS_DIR)/region_root_gate/$(DESIGN_NAME).odb,$(CHECKS_DIR)/region_root_gate,REGION_GATED_MIN=$(REGION_TWIN_GATED_MIN))
	@moved=$$(sed -n 's/^region_root_gate: .*, with \([0-9]*\) flops behind them$$/\1/p' $(CHECKS_DIR)/region_root_gate.log); \
	  before=$$(sed -n 's/^\([0-9]*\) of [0-9]* clk_line flops are behind a regional gate.*/\1/p' $(CHECKS_DIR)/region_entry_gate/region_report.rpt); \
	  after=$$(sed -n 's/^\([0-9]*\) of [0-9]* clk_line flops are behind a regional gate.*/\1/p' $(CHECKS_DIR)/region_root_gate/region_report.rpt); \
	  echo "region-report-bad: $$before flops behind a regional gate, $$after with $$moved moved off"; \
	  test -n "$$moved" && test -n "$$before" && test -n "$$after" && test $$((before - after)) -eq $$moved \
	  && grep -q "^clk_line flops behind a gate .* pass$$" $(CHECKS_DIR)/region_entry_gate/region_report.rpt \
	  && test "$$(cat $(CHECKS_DIR)/region_root_gate/status)" = 1 \
	  && grep -q "^clk_line flops behind a gate .* MISS$$" $(CHECKS_DIR)/region_root_gate/region_report.rpt \
	  && echo "region-report-bad: the entry gate's flops were counted off the regional gates, as they must be" \
	  || { echo "region-report-bad: the entry gate's flops were not counted off the regional gates"; exit 1; }
	@echo "region-report-bad: skew limit tightened to $(REGION_TIGHT_SKEW) ps on $(REGION_DB)"
	$(call region_report,$(REGION_DB),$(CHECKS_DIR)/region_tight,REGION_SKEW_MAX=$(REGION_TIGHT_SKEW))
	@test "$$(cat $(CHECKS_DIR)/region_tight/status)" = 1 \
	  && grep -q "^clk_line skew, all sinks .* MISS$$" $(CHECKS_DIR)/region_tight/region_report.rpt \
	  && echo "region-report-bad: the skew over $(REGION_TIGHT_SKEW) ps was found, as it must be" \
	  || { echo "region-report-bad: the skew over $(REGION_TIGHT_SKEW) ps was not found"; exit 1; }

# Measure the SLVT share and utilization of the final layout
LAYOUT_DEF ?= $(FINAL_DEF)
LAYOUT_LEFS = $(TECH_LEF) $(SC_LEF) $(MACRO_LEF)

# Refuse a final layout older than the routes
define final_layout
	@test -f $(LAYOUT_DEF) || { echo "$@: no layout $(LAYOUT_DEF); run make final"; exit 1; }
	@if [ "$(LAYOUT_DEF)" = "$(FINAL_DEF)" ] && [ $(ROUTE_DB) -nt $(FINAL_DEF) ]; then \
	  echo "$@: $(ROUTE_DB) is newer than $(FINAL_DEF); run make final"; exit 1; fi
endef

vt-share:
	$(final_layout)
	@python3 scripts/vt_share.py --def $(LAYOUT_DEF) --lef $(LAYOUT_LEFS)

utilization:
	$(final_layout)
	@python3 scripts/utilization.py --def $(LAYOUT_DEF) --lef $(LAYOUT_LEFS) --target $(CORE_UTILIZATION)

# Check four-state reset on the RTL with the cell and bank models
ifndef RUN_SIM
include tools/sim.mk
endif
FOURSTATE_FILES = $(CHECK_RTL_FILES) $(wildcard macros/*.sv) tests/fourstate_tb.sv

# Check the register group clock gates too where the layout's sources have them (revision 2, whose FIFO
# entry gates come with the other 11)
FOURSTATE_FIFO = $(CHECK_SOURCE_ROOT)rtl/rfa_cli_fifo.sv
FOURSTATE_DEFINES = $(if $(shell grep -l 'g_entry_gate' $(FOURSTATE_FIFO) 2>/dev/null),+define+REGISTER_GATES)
FOURSTATE_GATES = 17

# Run the testbench: source files, output folder
define fourstate
	@mkdir -p $(2)
	@rm -f $(2)/status
	@{ $(RUN_SIM) $(FOURSTATE_DEFINES) $(1) 2>&1; echo $$? > $(2)/status; } | tee $(2)/fourstate.log \
	  | grep --line-buffered -E "^fourstate:|FOURSTATE|unknown|closed"
endef

fourstate: $(LAYOUT_SOURCES)
	$(call fourstate,$(FOURSTATE_FILES),$(CHECKS_DIR)/fourstate)
	@test "$$(cat $(CHECKS_DIR)/fourstate/status)" = 0 && grep -q "^FOURSTATE PASS" $(CHECKS_DIR)/fourstate/fourstate.log \
	  || { echo "fourstate: FAIL, see $(CHECKS_DIR)/fourstate/fourstate.log"; exit 1; }
	$(if $(FOURSTATE_DEFINES),@test "$$(grep -c '^fourstate: gate .*: [1-9][0-9]* checks, 0 unknown' $(CHECKS_DIR)/fourstate/fourstate.log)" = $(FOURSTATE_GATES) \
	  || { echo "fourstate: FAIL: not all $(FOURSTATE_GATES) register group gates were checked"; exit 1; })

# Show that the check fails when the gate enables of clock control lose their reset value, and where the
# register group gates are present, when one FIFO entry gate's enable is unknown
FOURSTATE_CLOCK_CONTROL = $(CHECK_SOURCE_ROOT)rtl/rfa_clock_control.sv
FOURSTATE_BAD_RTL = $(CHECKS_DIR)/fourstate_bad/rfa_clock_control.sv
FOURSTATE_BAD_FIFO = $(CHECKS_DIR)/fourstate_entry_bad/rfa_cli_fifo.sv
FOURSTATE_BAD_ENTRY = 2

define fourstate_entry_case
	@mkdir -p $(dir $(FOURSTATE_BAD_FIFO))
	@sed 's/\(\.enable *\)(wr_load\[\(\w*\)\])/\1(\2 == $(FOURSTATE_BAD_ENTRY) ? 1'"'"'bx : wr_load[\2])/' \
	  $(FOURSTATE_FIFO) > $(FOURSTATE_BAD_FIFO)
	@test "$$(diff $(FOURSTATE_FIFO) $(FOURSTATE_BAD_FIFO) | grep -c '^>')" = 1 \
	  || { echo "fourstate-bad: the entry gates' enable was not found in $(FOURSTATE_FIFO)"; exit 1; }
	@echo "fourstate-bad: $(FOURSTATE_BAD_FIFO) leaves the enable of entry $(FOURSTATE_BAD_ENTRY) unknown"
	$(call fourstate,$(subst $(FOURSTATE_FIFO),$(FOURSTATE_BAD_FIFO),$(FOURSTATE_FILES)),$(CHECKS_DIR)/fourstate_entry_bad)
	@test "$$(cat $(CHECKS_DIR)/fourstate_entry_bad/status)" != 0 && grep -q "^FOURSTATE FAIL" $(CHECKS_DIR)/fourstate_entry_bad/fourstate.log \
	  && grep -q "gate cli_fifo entry $(FOURSTATE_BAD_ENTRY) enable unknown" $(CHECKS_DIR)/fourstate_entry_bad/fourstate.log \
	  && ! grep -q "^fourstate: gate cli_fifo entry $(FOURSTATE_BAD_ENTRY): [0-9]* checks, 0 unknown" $(CHECKS_DIR)/fourstate_entry_bad/fourstate.log \
	  && [ "$$(grep -c '^fourstate: gate .*: [1-9][0-9]* checks, 0 unknown' $(CHECKS_DIR)/fourstate_entry_bad/fourstate.log)" = $$(($(FOURSTATE_GATES) - 1)) ] \
	  && echo "fourstate-bad: the unknown enable of entry $(FOURSTATE_BAD_ENTRY) was found, and no other gate failed, as it must be" \
	  || { echo "fourstate-bad: the unknown enable of entry $(FOURSTATE_BAD_ENTRY) was not found alone"; exit 1; }
endef

fourstate-bad: $(LAYOUT_SOURCES)
	@mkdir -p $(dir $(FOURSTATE_BAD_RTL))
	@sed -E "/^ +en_(ingress|banks|decport|deframer) <= 1'b1;$$/d" $(FOURSTATE_CLOCK_CONTROL) > $(FOURSTATE_BAD_RTL)
	@test "$$(diff $(FOURSTATE_CLOCK_CONTROL) $(FOURSTATE_BAD_RTL) | grep -c '^<')" = 4 \
	  || { echo "fourstate-bad: the four enable resets were not found in $(FOURSTATE_CLOCK_CONTROL)"; exit 1; }
	@echo "fourstate-bad: $(FOURSTATE_BAD_RTL) has no reset value on the four enables"
	$(call fourstate,$(subst $(FOURSTATE_CLOCK_CONTROL),$(FOURSTATE_BAD_RTL),$(FOURSTATE_FILES)),$(CHECKS_DIR)/fourstate_bad)
	@test "$$(cat $(CHECKS_DIR)/fourstate_bad/status)" != 0 && grep -q "^FOURSTATE FAIL" $(CHECKS_DIR)/fourstate_bad/fourstate.log \
	  && grep -q "gate enable unknown" $(CHECKS_DIR)/fourstate_bad/fourstate.log \
	  && echo "fourstate-bad: the unknown enables were found, as they must be" \
	  || { echo "fourstate-bad: the unknown enables were not found"; exit 1; }
	$(if $(FOURSTATE_DEFINES),$(fourstate_entry_case),@echo "fourstate-bad: $(FOURSTATE_FIFO) has no entry gates, so no case for register group gate enables")
