# Snowbell-RFA build

THREADS ?= 8
CPUS ?= 0-7
BUILD ?= build/flow
export THREADS

include flow/config.mk
include tools/tools.mk

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC ?= constraints/func.sdc
SYNTH_PARAMETERS ?=
export SIGNOFF_SDC_DIR = /opt/signoff

SYNTH_DIR = $(BUILD)/synth
FLOORPLAN_DIR = $(BUILD)/floorplan
PLACE_DIR = $(BUILD)/place
NETLIST = $(SYNTH_DIR)/$(DESIGN_NAME).v
FLOORPLAN_DB = $(FLOORPLAN_DIR)/$(DESIGN_NAME).odb
PLACE_DB = $(PLACE_DIR)/$(DESIGN_NAME).odb
PLACE_DEF = $(PLACE_DIR)/$(DESIGN_NAME).def

SYNTH_VARIABLES = DESIGN_TOP LIB_FILES TECH_LEF SC_LEF MACRO_LEF DONT_USE_CELLS SYNTH_PARAMETERS
FLOORPLAN_VARIABLES = LIB_FILES DONT_USE_CELLS CORE_UTILIZATION CORE_ASPECT_RATIO CORE_WIDTH CORE_HEIGHT \
  GROWTH_BANK_HOLD_CELLS GROWTH_SCAN_HOLD_PER_FLOP GROWTH_TREE_CELLS GROWTH_CELL_AREA GROWTH_REPAIR_PCT \
  DIE_MARGIN_Y BANK_ROW_X BANK_CHANNEL BANK_EAST_MARGIN BANK_PAIRS MACRO_PLACE_HALO MACRO_ROWS_HALO_X \
  MACRO_ROWS_HALO_Y IO_PLACER_H IO_PLACER_V IO_PLACER_V_RETURN TAP_CELL_NAME TAP_DISTANCE \
  PDN_M5_PITCH PDN_M6_PITCH PDN_TOP_WIDTH PDN_TOP_PITCH SCAN_FLOP_MAP SCAN_ENABLE_PORT \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MACRO_NAME PLACE_SITE
PLACE_VARIABLES = LIB_FILES DONT_USE_CELLS PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER

.PHONY: all synth synth-units floorplan place ci-place ci-steps signoff-early check-floorplan check-floorplan-bad picture versions clean FORCE
all: place

.DELETE_ON_ERROR:

# Rewrite a stage's input digest only when the content of its inputs or settings changes
define digest
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(foreach v,$(2),printf '%s=%s\n' '$(v)' '$($(v))';) } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# Synthesis
synth: $(NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call digest,$(RTL_FILES) design.json $(FUNC_SDC) tools/synth.tcl,$(SYNTH_VARIABLES))

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "synth: $(words $(RTL_FILES)) files, top $(DESIGN_TOP)"
	@SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=$(FUNC_SDC) RTL_FILES="$(RTL_FILES)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	  $(RUN_SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack|total negative slack)' $(SYNTH_DIR)/results.rpt
	@cat $(SYNTH_DIR)/vt_share.rpt
	@grep "SDC-002" $(SYNTH_DIR)/synth.log || true
	@awk '$$1 == "SL" && $$4 + 0 > $(SLVT_MAX_PCT) { print "synth: SLVT share " $$4 " over $(SLVT_MAX_PCT)%"; bad = 1 } END { exit bad }' $(SYNTH_DIR)/vt_share.rpt

# Cell count by unit, from a run with unit borders kept
synth-units: $(SYNTH_DIR)/units/units.rpt

$(SYNTH_DIR)/units/units.rpt: $(SYNTH_DIR)/inputs.sha256
	@mkdir -p $(@D)
	@SYNTH_DIR=$(@D) SYNTH_UNITS=1 SYNTH_SDC=$(FUNC_SDC) RTL_FILES="$(RTL_FILES)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	  $(RUN_SYNTH) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $@

# Floorplan, taps, power grid and scan swap
floorplan: $(FLOORPLAN_DB)

$(FLOORPLAN_DIR)/inputs.sha256: $(NETLIST) FORCE
	$(call digest,$(NETLIST) $(FUNC_SDC) flow/setup.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl,$(FLOORPLAN_VARIABLES))

$(FLOORPLAN_DB): $(FLOORPLAN_DIR)/inputs.sha256
	@echo "floorplan: $(NETLIST)"
	@FLOW_NETLIST=$(NETLIST) FLOW_SDC=$(FUNC_SDC) FLOW_OUT_DIR=$(FLOORPLAN_DIR) FLOW_INPUT_DB= \
	  $(RUN_PNR) flow/floorplan.tcl > $(FLOORPLAN_DIR)/floorplan.log 2>&1 || { tail -30 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }
	@sed -n '/^Floorplan figures/,/^  bank row/p' $(FLOORPLAN_DIR)/floorplan.log

# Global and detailed placement
place: $(PLACE_DB)

$(PLACE_DIR)/inputs.sha256: $(FLOORPLAN_DB) FORCE
	$(call digest,$(FLOORPLAN_DB) $(FUNC_SDC) flow/setup.tcl flow/place.tcl,$(PLACE_VARIABLES))

$(PLACE_DB): $(PLACE_DIR)/inputs.sha256
	@echo "place: $(FLOORPLAN_DB)"
	@FLOW_INPUT_DB=$(FLOORPLAN_DB) FLOW_SDC=$(FUNC_SDC) FLOW_OUT_DIR=$(PLACE_DIR) \
	  $(RUN_PNR) flow/place.tcl > $(PLACE_DIR)/place.log 2>&1 || { tail -30 $(PLACE_DIR)/place.log; exit 1; }
	@cat $(PLACE_DIR)/summary.rpt
	@if grep -E "WARNING STA-[0-9]+.*(not found|does nothing)" $(PLACE_DIR)/place.log; then echo "place: a constraint matches nothing"; exit 1; fi
	@if grep -q . $(PLACE_DIR)/check_setup.rpt; then cat $(PLACE_DIR)/check_setup.rpt; echo "place: unclocked or unconstrained endpoints"; exit 1; fi

# Synthesis through detailed placement, for CI
ci-place: place

ci-steps:
	@echo ci-place check-floorplan signoff-early

# Constraints and taps on the placed design
signoff-early: $(PLACE_DB)
	$(PIN) signoff run signoff/$(DESIGN_NAME).toml --early $(PLACE_DEF)

# Floorplan and scan targets on the placed design
check-floorplan: $(PLACE_DB)
	python3 scripts/check_floorplan.py --def $(PLACE_DEF) --config flow/config.mk --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF)

# Show that the check fails on a placed design with one bank turned
check-floorplan-bad: $(PLACE_DB)
	@mkdir -p $(BUILD)/check
	@sed -E '/u_bank3[^ ]* fakeram_256x128/ s/\) N( |;)/) S\1/' $(PLACE_DEF) > $(BUILD)/check/turned_bank.def
	@python3 scripts/check_floorplan.py --def $(BUILD)/check/turned_bank.def --config flow/config.mk \
	  --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) > $(BUILD)/check/turned_bank.log; echo "exit $$?" >> $(BUILD)/check/turned_bank.log
	@cat $(BUILD)/check/turned_bank.log
	@grep -q "MISS     bank_orient      u_bank3 is S, not N" $(BUILD)/check/turned_bank.log && grep -q "^exit 1$$" $(BUILD)/check/turned_bank.log \
	  && echo "check-floorplan-bad: the turned bank was found, as it must be" \
	  || { echo "check-floorplan-bad: the turned bank was not found"; exit 1; }

# Placement density picture
picture: $(PLACE_DIR)/density.png

$(PLACE_DIR)/density.png: $(PLACE_DB) flow/picture.tcl
	@mkdir -p -m 700 $(BUILD)/runtime
	@PICTURE_DEF=$(PLACE_DEF) PICTURE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(BUILD))/runtime \
	  $(PIN) openroad -no_splash -exit flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 || { tail -5 $(PLACE_DIR)/picture.log; exit 1; }
	@test -s $@ && echo "picture: $@"

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/check

FORCE:
