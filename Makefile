# Snowbell-RFA build

# The layout repeats exactly only at a fixed thread count, and release 1.1 is built at four
THREADS ?= 4
CPUS ?= 0-7
# A speed grade (GRADE=1100) or a derivative layout (GRADE=compact) is a layout of its own, built from
# revision 1's patched sources with its own settings, in flow/grade_NAME.mk or flow/derivative_NAME.mk, and
# its own periods, in its own folder
GRADE ?=
ifneq ($(GRADE),)
GRADE_SETTINGS := $(firstword $(wildcard flow/grade_$(GRADE).mk flow/derivative_$(GRADE).mk))
ifeq ($(GRADE_SETTINGS),)
$(error GRADE=$(GRADE): no flow/grade_$(GRADE).mk or flow/derivative_$(GRADE).mk)
endif
GRADE_KIND = $(if $(findstring derivative_,$(GRADE_SETTINGS)),derivative,grade)
BUILD ?= build/$(if $(findstring derivative_,$(GRADE_SETTINGS)),$(GRADE),grade$(GRADE))
endif
BUILD ?= build/flow
export THREADS

include flow/config.mk
ifneq ($(GRADE),)
include $(GRADE_SETTINGS)
else
# The base's periods are set here, so that a grade's left in the environment cannot reach the base
export LINE_PERIOD_PS = 1000
export CLIENT_PERIOD_PS = 1250
endif
include tools/tools.mk
include tools/sim.mk

# Every layout is built from a patched copy of the frozen sources: the base from the copy with the patches
# that change the function, and a grade or derivative from revision 1's, with its own patches added
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BASE_SRC = $(BUILD)/src
SYNTH_SOURCE_ROOT = $(if $(GRADE),$(BUILD)/eco1/src,$(BASE_SRC))
SYNTH_SOURCES = $(SYNTH_SOURCE_ROOT)/design.json
RTL_FILES := $(addprefix $(SYNTH_SOURCE_ROOT)/,$(DESIGN_FILES))
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
SYNTH_PARAMETERS ?=
export SIGNOFF_SDC_DIR = /opt/signoff

SYNTH_DIR = $(BUILD)/synth
FLOORPLAN_DIR = $(BUILD)/floorplan
PLACE_DIR = $(BUILD)/place
SCAN_DIR = $(BUILD)/scan
CTS_DIR = $(BUILD)/cts
ROUTE_DIR = $(BUILD)/route

# A metal-only change (ECO=eco1) starts from the base's final database and has its own final folder and views
ECO ?=
BASE_FINAL_DIR = $(BUILD)/final
FINAL_DIR = $(if $(ECO),$(BUILD)/$(ECO)/final,$(BASE_FINAL_DIR))

# The checks read the layout's own sources, and a change's write beside its layout
CHECK_SOURCE_ROOT = $(if $(ECO),$(BUILD)/$(ECO)/src/,$(SYNTH_SOURCE_ROOT)/)
LAYOUT_SOURCES = $(CHECK_SOURCE_ROOT)design.json
CHECK_RTL_FILES = $(addprefix $(CHECK_SOURCE_ROOT),$(DESIGN_FILES))
CHECK_BENCH_FILES = $(addprefix $(CHECK_SOURCE_ROOT),model/rfa_model_pkg.sv tb/rfa_tb.sv)
ifneq ($(GRADE),)
VERIFY_DIR = $(BUILD)/verify
endif
ifneq ($(ECO),)
CHECKS_DIR = $(BUILD)/$(ECO)/checks
HOLD_DIR = $(CHECKS_DIR)/hold
VERIFY_DIR = $(BUILD)/$(ECO)/verify
PICTURE_BUILD = $(BUILD)/$(ECO)
endif
NETLIST = $(SYNTH_DIR)/$(DESIGN_NAME).v
FLOORPLAN_DB = $(FLOORPLAN_DIR)/$(DESIGN_NAME).odb
PLACE_DB = $(PLACE_DIR)/$(DESIGN_NAME).odb
PLACE_DEF = $(PLACE_DIR)/$(DESIGN_NAME).def
SCAN_DEF = $(SCAN_DIR)/$(DESIGN_NAME).def
SCAN_DB = $(SCAN_DIR)/$(DESIGN_NAME).odb
CTS_DB = $(CTS_DIR)/$(DESIGN_NAME).odb
ROUTE_DB = $(ROUTE_DIR)/$(DESIGN_NAME).odb
FINAL_DB = $(FINAL_DIR)/$(DESIGN_NAME).odb
FINAL_DEF = $(FINAL_DIR)/$(DESIGN_NAME).def
FINAL_GDS = $(FINAL_DIR)/$(DESIGN_NAME).gds

SYNTH_VARIABLES = LINE_PERIOD_PS CLIENT_PERIOD_PS DERATED_SRAM DESIGN_TOP LIB_FILES TECH_LEF SC_LEF MACRO_LEF DONT_USE_CELLS SYNTH_PARAMETERS
FLOORPLAN_VARIABLES = LINE_PERIOD_PS CLIENT_PERIOD_PS DERATED_SRAM LIB_FILES DONT_USE_CELLS CORE_UTILIZATION CORE_ASPECT_RATIO CORE_WIDTH CORE_HEIGHT \
  GROWTH_BANK_HOLD_CELLS GROWTH_SCAN_HOLD_PER_FLOP GROWTH_TREE_CELLS GROWTH_CELL_AREA GROWTH_REPAIR_PCT \
  DIE_MARGIN_Y BANK_ROW_X BANK_CHANNEL BANK_EAST_MARGIN BANK_PAIRS BANK_HALF_GAP MACRO_PLACE_HALO MACRO_ROWS_HALO_X \
  MACRO_ROWS_HALO_Y IO_PLACER_H IO_PLACER_V IO_PLACER_V_RETURN TAP_CELL_NAME TAP_DISTANCE \
  PDN_M5_PITCH PDN_M6_PITCH PDN_TOP_WIDTH PDN_TOP_PITCH PDN_M7_WIDTH SCAN_FLOP_MAP SCAN_ENABLE_PORT \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MACRO_NAME PLACE_SITE
PLACE_VARIABLES = LINE_PERIOD_PS CLIENT_PERIOD_PS DERATED_SRAM LIB_FILES DONT_USE_CELLS CTS_SUBGATE_MASTERS PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER SPARE_PITCH SPARE_BANK_CLEARANCE \
  SPARE_SPINE_BAND SPARE_SITE_MARGIN SPARE_CONTROL_UNITS SPARE_CLOCK_NEIGHBOURS SPARE_TIE_LOW SPARE_FLOP SPARE_GATES SCAN_ENABLE_PORT
SCAN_VARIABLES = LINE_PERIOD_PS CLIENT_PERIOD_PS DERATED_SRAM LIB_FILES DONT_USE_CELLS SCAN_CHAINS SCAN_CHAIN_MAX SCAN_PORT_BUFFER
CTS_VARIABLES = LINE_PERIOD_PS CLIENT_PERIOD_PS DERATED_SRAM LIB_FILES FAST_LIB_FILES DONT_USE_CELLS MACRO_NAME BANK_PAIRS CTS_WIRE_LAYER CTS_LINE_MUX CTS_OTHER_MUXES \
  CTS_REGIONS CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SKEW CTS_DELAY_CELL CTS_DELAY_STEP CTS_BALANCE_TOLERANCE CTS_BALANCE_RESERVE CTS_BANK_BUFFER CTS_BANK_LEAD \
  CTS_BANK_STAGE_DELAY CTS_SPINE_REGIONS CTS_SPINE_BUFFER CTS_SPINE_LAYERS CTS_SPINE_DRIVER CTS_SPINE_REPEATERS CTS_GATE_CELL CTS_SUBGATE_MASTERS CTS_SUBGATE_CELL CTS_SUBGATE_PLACE CTS_SUBGATE_ROOT_PLACE CTS_SUBGATE_FANOUT CTS_SUBGATE_CLUSTER SCAN_CLOCK_PORT CTS_SCAN_REPEATER CTS_SCAN_REPEATER_PITCH CTS_TOOL_ARGS CTS_CLUSTER_SIZE PORT_BUFFER \
  PORT_BUFFER_HELD SLEW_MARGIN CAP_MARGIN SETUP_MARGIN HOLD_MARGIN HOLD_CELLS HOLD_REPAIR_ARGS SCAN_CHAINS SCAN_CHAIN_MAX
ROUTE_VARIABLES = LINE_PERIOD_PS CLIENT_PERIOD_PS DERATED_SRAM LIB_FILES FAST_LIB_FILES DONT_USE_CELLS CTS_WIRE_LAYER CTS_REGIONS CTS_SUBGATE_MASTERS CTS_SUBGATE_PLACE CTS_DELAY_CELL CTS_DELAY_STEP CTS_BALANCE_TOLERANCE CTS_BANK_LEAD PORT_BUFFER_HELD MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  MIN_CLK_ROUTING_LAYER ROUTE_LAYER_ADJUSTMENT SLEW_MARGIN CAP_MARGIN SETUP_MARGIN HOLD_MARGIN ROUTE_SETUP_MARGIN ROUTE_HOLD_MARGIN HOLD_CELLS HOLD_REPAIR_ARGS \
  RCX_RULES ROUTED_REPAIR ROUTE_CHECK
FINAL_VARIABLES = LIB_FILES FILL_CELLS
GDS_VARIABLES = TECH_LEF SC_LEF MACRO_LEF SC_GDS GDS_LAYER_TECH GDS_ALLOW_EMPTY

.PHONY: all synth synth-units floorplan place scan cts route final gds views layout-picture report ci-place ci-steps signoff-function bank-test signoff signoff-layout signoff-early check-floorplan check-floorplan-bad picture versions clean FORCE
all: place

.DELETE_ON_ERROR:

# Rewrite a stage's input digest only when the content of its inputs or settings changes
# The new digest has a name of its own, since the base and the change are signed off side by side
define digest
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { sha256sum $(1); $(foreach v,$(2),printf '%s=%s\n' '$(v)' '$($(v))';) } > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv $$new $@; echo "$(@D): inputs changed"; fi
endef

# Synthesis
synth: $(NETLIST)

$(SYNTH_DIR)/inputs.sha256: $(SYNTH_SOURCES) FORCE
	$(call digest,$(RTL_FILES) $(SYNTH_SOURCES) $(FUNC_SDC) tools/synth.tcl,$(SYNTH_VARIABLES))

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
	$(call digest,$(FLOORPLAN_DB) $(FUNC_SDC) flow/setup.tcl flow/place.tcl flow/spares.tcl,$(PLACE_VARIABLES))

$(PLACE_DB): $(PLACE_DIR)/inputs.sha256
	@echo "place: $(FLOORPLAN_DB)"
	@FLOW_INPUT_DB=$(FLOORPLAN_DB) FLOW_SDC=$(FUNC_SDC) FLOW_OUT_DIR=$(PLACE_DIR) \
	  $(RUN_PNR) flow/place.tcl > $(PLACE_DIR)/place.log 2>&1 || { tail -30 $(PLACE_DIR)/place.log; exit 1; }
	@cat $(PLACE_DIR)/summary.rpt
	@if grep -E "WARNING STA-[0-9]+.*(not found|does nothing)" $(PLACE_DIR)/place.log; then echo "place: a constraint matches nothing"; exit 1; fi
	@if grep -q . $(PLACE_DIR)/check_setup.rpt; then cat $(PLACE_DIR)/check_setup.rpt; echo "place: unclocked or unconstrained endpoints"; exit 1; fi

# Scan chains stitched by location
scan: $(SCAN_DB)

$(SCAN_DIR)/inputs.sha256: $(PLACE_DB) FORCE
	$(call digest,$(PLACE_DB) $(FUNC_SDC) flow/setup.tcl flow/scan_stitch.tcl,$(SCAN_VARIABLES))

$(SCAN_DB): $(SCAN_DIR)/inputs.sha256
	@echo "scan: $(PLACE_DB)"
	@FLOW_INPUT_DB=$(PLACE_DB) FLOW_SDC=$(FUNC_SDC) FLOW_OUT_DIR=$(SCAN_DIR) \
	  $(RUN_PNR) flow/scan_stitch.tcl > $(SCAN_DIR)/scan.log 2>&1 || { tail -30 $(SCAN_DIR)/scan.log; exit 1; }
	@sed -n '/^Scan domains/,/^Scan stitch/p;/^Scan enable/p' $(SCAN_DIR)/scan.log

# Clock trees, port buffers and repair in both modes at both corners
cts: $(CTS_DB)

$(CTS_DIR)/inputs.sha256: $(SCAN_DB) FORCE
	$(call digest,$(SCAN_DB) $(FUNC_SDC) $(SHIFT_SDC) flow/setup.tcl flow/clock_balance.tcl flow/cts.tcl flow/scan_restitch.tcl,$(CTS_VARIABLES))

$(CTS_DB): $(CTS_DIR)/inputs.sha256
	@echo "cts: $(SCAN_DB)"
	@FLOW_FAST_CORNER=1 FLOW_INPUT_DB=$(SCAN_DB) FLOW_SDC=$(FUNC_SDC) FLOW_SHIFT_SDC=$(SHIFT_SDC) FLOW_OUT_DIR=$(CTS_DIR) \
	  $(RUN_PNR) flow/cts.tcl > $(CTS_DIR)/cts.log 2>&1 || { tail -30 $(CTS_DIR)/cts.log; exit 1; }
	@sed -n '/^Bank clocks/,/^Before repair/p' $(CTS_DIR)/cts.log | grep -v "^\[\|^Placement\|^---\|^ *total\|^ *average\|^ *max\|^ *original\|^ *legalized\|^ *delta\|^$$"
	@sed -n '/^After repair/,/^wrote/p' $(CTS_DIR)/cts.log | grep -v "^wrote"

# Global and detailed routing, and repair on the routes
route: $(ROUTE_DB)

$(ROUTE_DIR)/inputs.sha256: $(CTS_DB) FORCE
	$(call digest,$(CTS_DB) $(FUNC_SDC) $(SHIFT_SDC) flow/setup.tcl flow/clock_balance.tcl flow/route.tcl,$(ROUTE_VARIABLES))

$(ROUTE_DB): $(ROUTE_DIR)/inputs.sha256
	@echo "route: $(CTS_DB)"
	@FLOW_FAST_CORNER=1 FLOW_INPUT_DB=$(CTS_DB) FLOW_SDC=$(FUNC_SDC) FLOW_SHIFT_SDC=$(SHIFT_SDC) FLOW_OUT_DIR=$(ROUTE_DIR) \
	  $(RUN_PNR) flow/route.tcl > $(ROUTE_DIR)/route.log 2>&1 || { tail -30 $(ROUTE_DIR)/route.log; exit 1; }
	@grep -E "^(Global route|After global route repair|Detailed route|worst slack|tns)" $(ROUTE_DIR)/route.log

# Hold repair on sign-off's extraction of the routed design, for a layout whose settings give HOLD_ECO_MARGIN.
# Each mode and corner is repaired in a session of its own, on routes extracted by OpenROAD from the last DEF,
# with the views' copies of the kit's libraries, so that each session times the design as sign-off and the
# views do. The port budgets count from the register nearest the mean clock arrival, and with both corners
# loaded another register is chosen: on one layout that put an input of the shift mode 14 ps later at the
# slow corner than sign-off does, and a hold miss of 7.3 ps went unrepaired. The final stage takes the overflow,
# 0 only if every session left none, and the router's markers of all sessions together, an upper bound.
HOLD_ECO_MARGIN ?=
HOLD_ECO_DIR = $(BUILD)/holdeco
HOLD_ECO_DB = $(HOLD_ECO_DIR)/$(DESIGN_NAME).odb
HOLD_ECO_KIT = $(HOLD_ECO_DIR)/kit
HOLD_ECO_SESSIONS = fast:func fast:shift slow:func slow:shift
HOLD_ECO_VARIABLES = LINE_PERIOD_PS CLIENT_PERIOD_PS DERATED_SRAM LIB_FILES FAST_LIB_FILES TECH_LEF SC_LEF MACRO_LEF DONT_USE_CELLS \
  SET_RC_TCL RCX_RULES MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER HOLD_ECO_MARGIN HOLD_CELLS HOLD_REPAIR_ARGS \
  HOLD_ECO_SESSIONS
FINAL_INPUT_DB = $(if $(HOLD_ECO_MARGIN),$(HOLD_ECO_DB),$(ROUTE_DB))

.PHONY: holdeco
holdeco: $(HOLD_ECO_DB)

$(HOLD_ECO_DIR)/inputs.sha256: $(ROUTE_DB) FORCE
	$(call digest,$(ROUTE_DB) $(ROUTE_DIR)/$(DESIGN_NAME).def $(FUNC_SDC) $(SHIFT_SDC) flow/setup.tcl flow/views_extract.tcl \
	  flow/hold_eco.tcl scripts/clock_gate_arcs.py,$(HOLD_ECO_VARIABLES))

$(HOLD_ECO_DB): $(HOLD_ECO_DIR)/inputs.sha256
	@echo "holdeco: $(ROUTE_DB)"
	@python3 scripts/clock_gate_arcs.py $(HOLD_ECO_KIT) $(VIEWS_SEQ_LIBS) > $(HOLD_ECO_DIR)/kit.log \
	  || { cat $(HOLD_ECO_DIR)/kit.log; exit 1; }
	@db=$(ROUTE_DB); def=$(ROUTE_DIR)/$(DESIGN_NAME).def; \
	for session in $(HOLD_ECO_SESSIONS); do \
	  corner=$${session%%:*}; mode=$${session#*:}; dir=$(HOLD_ECO_DIR)/$${corner}_$$mode; \
	  mkdir -p $$dir; \
	  VIEWS_DIR=$$dir VIEWS_DEF=$$def $(PIN) openroad -no_splash -threads $(THREADS) -exit flow/views_extract.tcl \
	    > $$dir/extract.log 2>&1 || { tail -20 $$dir/extract.log; exit 1; }; \
	  LIB_FILES="$(call kit_libs,$(HOLD_ECO_KIT),$(LIB_FILES))" FAST_LIB_FILES="$(call kit_libs,$(HOLD_ECO_KIT),$(FAST_LIB_FILES))" \
	    FLOW_CORNER=$$corner FLOW_INPUT_DB=$$db FLOW_SDC=$$( [ $$mode = func ] && echo $(FUNC_SDC) || echo $(SHIFT_SDC) ) \
	    FLOW_OUT_DIR=$$dir FLOW_SPEF=$$dir/$(DESIGN_NAME)_$$corner.spef \
	    $(RUN_PNR) flow/hold_eco.tcl > $$dir/hold_eco.log 2>&1 || { tail -30 $$dir/hold_eco.log; exit 1; }; \
	  echo "holdeco: $$mode at the $$corner corner"; \
	  grep -E "^Before repair|endpoints with hold violations|hold buffers|^Violations left|^Detailed route" $$dir/hold_eco.log \
	    | sed 's/^/  /'; \
	  db=$$dir/$(DESIGN_NAME).odb; def=$$dir/$(DESIGN_NAME).def; \
	done; \
	: > $(HOLD_ECO_DIR)/drc.rpt; \
	for session in $(HOLD_ECO_SESSIONS); do \
	  dir=$(HOLD_ECO_DIR)/$$(echo $$session | tr : _); \
	  [ "$$(cat $$dir/overflow.txt)" = 0 ] || { echo "holdeco: overflow after the $$session session"; exit 1; }; \
	  cat $$dir/drc.rpt >> $(HOLD_ECO_DIR)/drc.rpt || exit 1; \
	done; \
	echo 0 > $(HOLD_ECO_DIR)/overflow.txt; \
	cp $$db $@.new && cp $$def $(HOLD_ECO_DIR)/$(DESIGN_NAME).def && mv $@.new $@

# Fill, final database, DEF and netlist
final: $(FINAL_DB)

ifeq ($(ECO),)
$(FINAL_DIR)/inputs.sha256: $(FINAL_INPUT_DB) FORCE
	$(call digest,$(FINAL_INPUT_DB) flow/setup.tcl flow/final.tcl,$(FINAL_VARIABLES))

$(FINAL_DB): $(FINAL_DIR)/inputs.sha256
	@echo "final: $(FINAL_INPUT_DB)"
	@FLOW_INPUT_DB=$(FINAL_INPUT_DB) FLOW_SDC=$(FUNC_SDC) FLOW_OUT_DIR=$(FINAL_DIR) \
	  $(RUN_PNR) flow/final.tcl > $(FINAL_DIR)/final.log 2>&1 || { tail -30 $(FINAL_DIR)/final.log; exit 1; }
	@grep -E "^Final" -A3 $(FINAL_DIR)/final.log
endif

# GDS merged from the final DEF and the cells' layouts
gds: $(FINAL_GDS)

$(FINAL_DIR)/gds_inputs.sha256: $(FINAL_DB) FORCE
	$(call digest,$(FINAL_DEF) flow/gds.py,$(GDS_VARIABLES))

$(FINAL_GDS): $(FINAL_DIR)/gds_inputs.sha256
	@echo "gds: $(FINAL_DEF)"
	@DEF_FILE=$(FINAL_DEF) GDS_FILE=$@ $(PIN) klayout -zz -r flow/gds.py > $(FINAL_DIR)/gds.log 2>&1 || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }
	@tail -3 $(FINAL_DIR)/gds.log

# Hand-off views: abstract, timing models, SPEF, stand-alone constraints, region report and copies of the final files
BUILD_VIEWS ?= $(BUILD)/$(if $(ECO),$(ECO)/)views
VIEWS_DIR = $(BUILD_VIEWS)
FINAL_NETLIST = $(FINAL_DIR)/$(DESIGN_NAME).v
VIEWS_REPORT = $(VIEWS_DIR)/views.rpt
VIEWS_MODES = func shift
VIEWS_CORNERS = slow fast
VIEWS_MODELS = $(DESIGN_NAME)_slow.lib $(DESIGN_NAME)_fast.lib $(DESIGN_NAME)_shift_slow.lib $(DESIGN_NAME)_shift_fast.lib
VIEWS_SPEFS = $(DESIGN_NAME)_slow.spef $(DESIGN_NAME)_fast.spef
VIEWS_SDCS = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode)_$(corner).sdc))
VIEWS_REGIONS = $(DESIGN_NAME)_regions.rpt
VIEWS_FILES = $(DESIGN_NAME).lef $(VIEWS_MODELS) $(VIEWS_SPEFS) $(DESIGN_NAME).v $(DESIGN_NAME).gds $(VIEWS_SDCS) \
  $(VIEWS_REGIONS) README.txt
VIEWS_VARIABLES = VIEWS_LAYOUT LINE_PERIOD_PS CLIENT_PERIOD_PS DERATED_SRAM LIB_FILES FAST_LIB_FILES TECH_LEF SC_LEF MACRO_LEF DONT_USE_CELLS RCX_RULES SET_RC_TCL ABSTRACT_ARGS \
  IO_PLACER_H IO_PLACER_V IO_PLACER_V_RETURN
VIEWS_PYTHON = $(or $(PYTHON_EXE),python3)
VIEWS_LAYOUT = $(if $(GRADE),$(GRADE_DESCRIPTION),$(if $(ECO),revision 1$(comma) the base layout with the metal-only change of eco/$(ECO),the base layout$(comma) revision 0$(comma) at 1.0 GHz))

# The kit's sequential libraries as run-time copies whose clock gates pass the clock when held open
VIEWS_KIT = $(VIEWS_DIR)/kit
VIEWS_SEQ_LIBS = $(foreach lib,$(LIB_FILES) $(FAST_LIB_FILES),$(if $(findstring _SEQ_,$(notdir $(lib))),$(lib)))
kit_libs = $(foreach lib,$(2),$(if $(findstring _SEQ_,$(notdir $(lib))),$(1)/$(patsubst %.gz,%,$(notdir $(lib))),$(lib)))
views_kit = $(call kit_libs,$(VIEWS_KIT),$(1))
VIEWS_LIB_FILES = $(call views_kit,$(LIB_FILES))
VIEWS_FAST_LIB_FILES = $(call views_kit,$(FAST_LIB_FILES))
views_libs = $(if $(filter fast,$(1)),$(VIEWS_FAST_LIB_FILES),$(VIEWS_LIB_FILES))
views_sdc = $$( [ $(1) = func ] && echo $(FUNC_SDC) || echo $(SHIFT_SDC) )

# Read-back of every view against the interface's edges and the pin layers of the floorplan
VIEWS_CHECK = $(VIEWS_PYTHON) scripts/views_check.py --name $(DESIGN_NAME) --interface doc/interface.rst --def $(FINAL_DEF) \
  --sram $(MACRO_NAME) \
  --layer 'dec_in_*=$(IO_PLACER_V_RETURN)' --layer west=$(IO_PLACER_H) --layer east=$(IO_PLACER_H) \
  --layer north=$(IO_PLACER_V) --layer south=$(IO_PLACER_V) --obstruction-layers M1 M2 M3 M4 M5 M6 M7 \
  --supply-layers M8 M9 --models $(VIEWS_MODELS) --spefs $(VIEWS_SPEFS) --sdcs $(VIEWS_SDCS) \
  --regions $(VIEWS_REGIONS) --notes README.txt

.PHONY: views-timing views-timing-bad views-bad

views: $(VIEWS_REPORT)

$(VIEWS_DIR)/inputs.sha256: $(FINAL_DB) $(FINAL_GDS) FORCE
	$(call digest,$(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_GDS) $(FUNC_SDC) $(SHIFT_SDC) doc/interface.rst \
	  flow/setup.tcl flow/views.tcl flow/views_extract.tcl flow/views_sdc.tcl flow/views_check.tcl flow/views_spef.tcl \
	  flow/views_readme.txt scripts/clock_gate_arcs.py scripts/model_area.py scripts/views_check.py \
	  scripts/region_report.tcl,$(VIEWS_VARIABLES))

# The router's extraction came out 10 ps of setup slack away from sign-off's on this layout, so the
# routes are extracted by OpenROAD from the final DEF, as sign-off does. The timing models are timed
# without the port drive, because the model writer would add the clock port's driving cell to every arc.
# Each mode and corner has a session of its own, so that the fast model does not take the slow
# clock-to-output.
$(VIEWS_REPORT): $(VIEWS_DIR)/inputs.sha256
	@echo "views: $(FINAL_DB)"
	@rm -f $@ $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES))
	@python3 scripts/clock_gate_arcs.py $(VIEWS_KIT) $(VIEWS_SEQ_LIBS) > $(VIEWS_DIR)/kit.log || { cat $(VIEWS_DIR)/kit.log; exit 1; }
	@echo "views: extraction"
	@VIEWS_DIR=$(VIEWS_DIR) VIEWS_DEF=$(FINAL_DEF) $(PIN) openroad -no_splash -threads $(THREADS) -exit flow/views_extract.tcl \
	  > $(VIEWS_DIR)/extract.log 2>&1 || { tail -20 $(VIEWS_DIR)/extract.log; exit 1; }
	@cp $(FINAL_NETLIST) $(FINAL_GDS) $(VIEWS_DIR)/
	@{ sed -n 1,2p flow/views_readme.txt; echo "Layout: $(VIEWS_LAYOUT)."; \
	  awk '/^UNITS DISTANCE MICRONS/ { units = $$4 } /^DIEAREA/ { printf "Die: %.3f x %.3f um.\n", ($$7 - $$3) / units, ($$8 - $$4) / units; exit }' $(FINAL_DEF); \
	  awk '$$1 == "-" && $$3 == "$(MACRO_NAME)" { count++ } END { printf "SRAMs: %d $(MACRO_NAME).\n", count }' $(FINAL_DEF); \
	  echo; sed '1,2d' flow/views_readme.txt; } > $(VIEWS_DIR)/README.txt
	@for mode in $(VIEWS_MODES); do \
	  grep -v '^set_driving_cell' $(call views_sdc,$$mode) > $(VIEWS_DIR)/model_$$mode.sdc; \
	  for corner in $(VIEWS_CORNERS); do \
	    LIB_FILES="$(VIEWS_LIB_FILES)" FAST_LIB_FILES="$(VIEWS_FAST_LIB_FILES)" FLOW_MODE=$$mode FLOW_CORNER=$$corner \
	      FLOW_INPUT_DB=$(FINAL_DB) FLOW_SDC=$(VIEWS_DIR)/model_$$mode.sdc FLOW_OUT_DIR=$(VIEWS_DIR) \
	      $(RUN_PNR) flow/views.tcl > $(VIEWS_DIR)/views_$${mode}_$$corner.log 2>&1 \
	      || { tail -30 $(VIEWS_DIR)/views_$${mode}_$$corner.log; exit 1; }; \
	    grep -A2 "^Views $$mode $$corner" $(VIEWS_DIR)/views_$${mode}_$$corner.log || exit 1; \
	  done; \
	done
	@python3 scripts/model_area.py --lef $(VIEWS_DIR)/$(DESIGN_NAME).lef --cell $(DESIGN_NAME) $(addprefix $(VIEWS_DIR)/,$(VIEWS_MODELS))
	@for mode in $(VIEWS_MODES); do \
	  pids=""; for corner in $(VIEWS_CORNERS); do \
	    VIEWS_DIR=$(VIEWS_DIR) VIEWS_MODE=$$mode VIEWS_CORNER=$$corner VIEWS_SOURCE_SDC=$(call views_sdc,$$mode) \
	      VIEWS_LIBS="$$( [ $$corner = fast ] && echo '$(VIEWS_FAST_LIB_FILES)' || echo '$(VIEWS_LIB_FILES)' )" \
	      $(PIN) openroad -no_splash -threads 1 -exit flow/views_sdc.tcl > $(VIEWS_DIR)/sdc_$${mode}_$$corner.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	  for corner in $(VIEWS_CORNERS); do grep "^Constraints $$mode $$corner" $(VIEWS_DIR)/sdc_$${mode}_$$corner.log \
	    || { tail -5 $(VIEWS_DIR)/sdc_$${mode}_$$corner.log; exit 1; }; done; \
	  test -z "$$status" || exit 1; \
	done
	$(call region_report,$(FINAL_DB),$(VIEWS_DIR)/region,REGION_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_slow.spef)
	@cp $(VIEWS_DIR)/region/region_report.rpt $(VIEWS_DIR)/$(VIEWS_REGIONS)
	@$(VIEWS_CHECK) --views $(VIEWS_DIR) > $(VIEWS_DIR)/check.log 2>&1 || { cat $(VIEWS_DIR)/check.log; exit 1; }
	@VIEWS_DIR=$(VIEWS_DIR) $(PIN) openroad -no_splash -exit flow/views_check.tcl > $(VIEWS_DIR)/model_check.log 2>&1 \
	  || { sed -n '/^Model check/,$$p' $(VIEWS_DIR)/model_check.log; tail -5 $(VIEWS_DIR)/model_check.log; exit 1; }
	@VIEWS_DIR=$(VIEWS_DIR) $(PIN) openroad -no_splash -exit flow/views_spef.tcl > $(VIEWS_DIR)/spef_check.log 2>&1 \
	  || { sed -n '/^SPEF check/,$$p' $(VIEWS_DIR)/spef_check.log; tail -5 $(VIEWS_DIR)/spef_check.log; exit 1; }
	@{ cat $(VIEWS_DIR)/check.log; sed -n '/^Model check/,$$p' $(VIEWS_DIR)/model_check.log; \
	  sed -n '/^SPEF check/,$$p' $(VIEWS_DIR)/spef_check.log; \
	  echo "Region report: $$(grep '^region_report: \(PASS\|FAIL\)' $(VIEWS_DIR)/region/region_report.log)"; \
	  echo "Views written"; cd $(VIEWS_DIR) && ls -l $(VIEWS_FILES) | awk '{ printf "  %-30s %12d bytes\n", $$NF, $$5 }'; } > $@.new
	@mv $@.new $@
	@cat $@

# Time the hand-off netlist, SPEF and constraints alone, without the sign-off helper, and compare every
# endpoint's slack in each mode at both corners with the last sign-off run of the same layout
VIEWS_SIGNOFF = $(SIGNOFF_OUT)/full
VIEWS_TOLERANCE_PS = 1

views-timing: $(VIEWS_REPORT)
	@test -f $(VIEWS_SIGNOFF)/layout/final.def || { echo "views-timing: no sign-off run in $(VIEWS_SIGNOFF)"; exit 1; }
	@cmp -s $(FINAL_DEF) $(VIEWS_SIGNOFF)/layout/final.def \
	  || { echo "views-timing: $(VIEWS_SIGNOFF) was signed off on another layout than $(FINAL_DEF)"; exit 1; }
	@rm -f $(VIEWS_DIR)/timing.rpt
	@status=0; for mode in $(VIEWS_MODES); do \
	  pids=""; for corner in $(VIEWS_CORNERS); do \
	    env -u SIGNOFF_SDC_DIR -u LINE_PERIOD_PS -u CLIENT_PERIOD_PS VIEWS_DIR=$(VIEWS_DIR) VIEWS_MODE=$$mode VIEWS_CORNER=$$corner \
	      VIEWS_SIGNOFF_FACTS=$(VIEWS_SIGNOFF)/timing/$$mode/$$( [ $$corner = fast ] && echo FF || echo SS )/sta.tsv \
	      VIEWS_TOLERANCE_PS=$(VIEWS_TOLERANCE_PS) \
	      VIEWS_LIBS="$$( [ $$corner = fast ] && echo '$(VIEWS_FAST_LIB_FILES)' || echo '$(VIEWS_LIB_FILES)' )" \
	      $(PIN) openroad -no_splash -threads 1 -exit flow/views_timing.tcl > $(VIEWS_DIR)/timing_$${mode}_$$corner.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	done; \
	for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
	  sed -n '/^Timing of the hand-off views/,$$p' $(VIEWS_DIR)/timing_$${mode}_$$corner.log | grep -v '^\[' >> $(VIEWS_DIR)/timing.rpt; \
	  grep -q "^Views timing $$mode $$corner: every figure" $(VIEWS_DIR)/timing_$${mode}_$$corner.log || status=1; \
	done; done; \
	cat $(VIEWS_DIR)/timing.rpt; \
	if [ $$status = 0 ]; then echo "views-timing: every mode and corner within $(VIEWS_TOLERANCE_PS) ps of sign-off"; \
	else echo "views-timing: FAIL, see $(VIEWS_DIR)/timing_*.log"; fi; exit $$status

# Show that the comparison fails when one output budget of the functional slow constraints is 5 ps tighter
views-timing-bad: $(VIEWS_REPORT)
	@$(VIEWS_PYTHON) scripts/views_damage.py --name $(DESIGN_NAME) budget $(VIEWS_DIR) $(VIEWS_DIR)/bad/budget
	@env -u SIGNOFF_SDC_DIR -u LINE_PERIOD_PS -u CLIENT_PERIOD_PS VIEWS_DIR=$(VIEWS_DIR)/bad/budget VIEWS_MODE=func VIEWS_CORNER=slow \
	  VIEWS_SIGNOFF_FACTS=$(VIEWS_SIGNOFF)/timing/func/SS/sta.tsv VIEWS_TOLERANCE_PS=$(VIEWS_TOLERANCE_PS) \
	  VIEWS_LIBS="$(VIEWS_LIB_FILES)" $(PIN) openroad -no_splash -threads 1 -exit flow/views_timing.tcl \
	  > $(VIEWS_DIR)/bad/budget.log 2>&1; echo "exit $$?" >> $(VIEWS_DIR)/bad/budget.log
	@grep "^FAIL\|^endpoints\|^exit" $(VIEWS_DIR)/bad/budget.log
	@grep -q "^FAIL  an endpoint differs" $(VIEWS_DIR)/bad/budget.log && grep -q "^exit 1$$" $(VIEWS_DIR)/bad/budget.log \
	  && echo "views-timing-bad: the tighter budget was found, as it must be" \
	  || { echo "views-timing-bad: the tighter budget was not found"; exit 1; }

# Show that the view check fails on a pin moved to another edge or layer, a missing obstruction layer or
# supply pin, a model with the cell area, an empty model, constraints that source the sign-off helper, and
# notes that give another die or another count of SRAMs
VIEWS_BAD_DIR = $(VIEWS_DIR)/bad

# Damage one copy and expect the check to fail on it: case, expected message
define views_bad_case
	@$(VIEWS_PYTHON) scripts/views_damage.py --name $(DESIGN_NAME) $(1) $(VIEWS_DIR) $(VIEWS_BAD_DIR)/$(1)
	@$(VIEWS_CHECK) --views $(VIEWS_BAD_DIR)/$(1) > $(VIEWS_BAD_DIR)/$(1).log 2>&1; echo "exit $$?" >> $(VIEWS_BAD_DIR)/$(1).log
	@grep "^FAIL\|^exit" $(VIEWS_BAD_DIR)/$(1).log
	@grep -q "^FAIL  $(2)" $(VIEWS_BAD_DIR)/$(1).log && grep -q "^exit 1$$" $(VIEWS_BAD_DIR)/$(1).log \
	  && echo "views-bad: $(1) was found, as it must be" || { echo "views-bad: $(1) was not found"; exit 1; }
endef

views-bad: $(VIEWS_REPORT)
	$(call views_bad_case,edge,pin clk_line is on the east edge)
	$(call views_bad_case,layer,pin clk_cli is on M5)
	$(call views_bad_case,obstruction,no obstruction on M3)
	$(call views_bad_case,supply,no ground pin in the abstract)
	$(call views_bad_case,area,$(DESIGN_NAME)_slow.lib area [0-9.]* um2 is not the footprint)
	$(call views_bad_case,empty,$(DESIGN_NAME)_fast.lib is empty)
	$(call views_bad_case,helper,func_slow.sdc does not stand alone)
	$(call views_bad_case,period,func_slow.sdc leaves a period to a variable)
	$(call views_bad_case,die,README.txt gives a die of)
	$(call views_bad_case,sram,README.txt names)

# Layout picture of the final design
layout-picture: $(FINAL_DIR)/layout.png

$(FINAL_DIR)/layout.png: $(FINAL_DB) flow/layout_picture.tcl
	@mkdir -p -m 700 $(BUILD)/runtime
	@PICTURE_DEF=$(FINAL_DEF) PICTURE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(BUILD))/runtime \
	  $(PIN) openroad -no_splash -exit flow/layout_picture.tcl > $(FINAL_DIR)/picture.log 2>&1 || { tail -5 $(FINAL_DIR)/picture.log; exit 1; }
	@test -s $@ && echo "layout-picture: $@"

# Figures of each stage in both modes at the slow and fast corners, for comparing runs
report: $(foreach dir,$(PLACE_DIR) $(SCAN_DIR) $(CTS_DIR) $(ROUTE_DIR) $(FINAL_DIR),$(dir)/figures.rpt)

# Write one stage's figures: stage folder, clocks (ideal or propagated), parasitics (placement or extraction)
define figures
$(1)/figures.rpt: $(1)/$(DESIGN_NAME).odb flow/report.tcl flow/setup.tcl
	@for corner in slow fast; do for mode in func shift; do \
	  FLOW_CORNER=$$$$corner FLOW_MODE=$$$$mode FLOW_CLOCKS=$(2) FLOW_PARASITICS=$(3) FLOW_INPUT_DB=$(1)/$(DESIGN_NAME).odb \
	    FLOW_SDC=$$$$( [ $$$$mode = func ] && echo $(FUNC_SDC) || echo $(SHIFT_SDC) ) FLOW_OUT_DIR=$(1) \
	    $(RUN_PNR) flow/report.tcl > $(1)/report_$$$${corner}_$$$$mode.log 2>&1 \
	    || { tail -20 $(1)/report_$$$${corner}_$$$$mode.log; exit 1; }; \
	done; done
	@{ echo "$(notdir $(1)) figures"; cat $(1)/figures_slow_func.rpt $(1)/figures_fast_func.rpt \
	  $(1)/figures_slow_shift.rpt $(1)/figures_fast_shift.rpt; } > $$@
	@cat $$@
endef
$(eval $(call figures,$(PLACE_DIR),ideal,placement))
$(eval $(call figures,$(SCAN_DIR),ideal,placement))
$(eval $(call figures,$(CTS_DIR),propagated,placement))
$(eval $(call figures,$(ROUTE_DIR),propagated,extraction))
$(eval $(call figures,$(FINAL_DIR),propagated,extraction))

# Synthesis through detailed placement, for CI; the floorplan check then also builds the clock trees, which
# stitch the chains again
ci-place: scan

ci-steps:
	@echo signoff-function bank-test sram64-bank fourstate fourstate-bad los-reset-proof los-reset-proof-bad counter-saturation \
	  counter-saturation-bad gate-activity gate-activity-bad ci-place equiv-place signoff-early check-floorplan \
	  check-floorplan-bad eco-bench eco-bench-bad grade-early sram64-early fifo-reset fifo-reset-bad grade-fifo-reset

# The locked limits of the layout; a layout held to another layout's limits names that file in its settings
LIMITS_FILE ?= signoff/$(DESIGN_NAME)$(if $(GRADE),_$(GRADE)).limits.toml

# Sign-off of the sources alone: lock, design, bench, coverage and mutants
SIGNOFF_CONFIG = signoff/$(DESIGN_NAME)$(if $(ECO),_$(ECO))$(if $(GRADE),_$(GRADE)).toml
SIGNOFF_OUT = build/signoff$(if $(ECO),/$(ECO))$(if $(GRADE),/$(GRADE))

signoff-function: $(LAYOUT_SOURCES)
	$(PIN) signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/function

# Bank model test: A then B to one word reads back B
BANK_DIR = $(BUILD)/bank
BANK_FILES = macros/fakeram_256x128.sv rtl/rfa_sram_256x128.sv tests/bank_tb.sv

bank-test:
	@mkdir -p $(BANK_DIR)
	$(RUN_SIM) --top bank_tb $(BANK_FILES) > $(BANK_DIR)/bank.log 2>&1; status=$$?; cat $(BANK_DIR)/bank.log; \
	  test $$status -eq 0 && grep -q "^BANK PASS" $(BANK_DIR)/bank.log

# Whole sign-off from a clean build: layout to GDS, the command, then the project's own checks
# The region report reads the hand-off SPEF, which is extracted as sign-off extracts, and the figures of the
# integration notes and the README picture come from the signed-off layout
SIGNOFF_CHECKS = region-report vt-share utilization fourstate scan-shift scan-shift-bad check-floorplan \
  los-reset-proof counter-saturation gate-activity views-timing views-bad views-timing-bad power-modes power-modes-bad \
  hold-breakdown hold-breakdown-bad scan-trace scan-trace-bad leakage-report leakage-report-bad fifo-reset fifo-reset-bad
SIGNOFF_OUTPUTS = readme-picture clock-picture integration-figures
GRADE_CHECKS = $(LAYOUT_CHECKS) $(SIGNOFF_OUTPUTS)
SIGNOFF_FLAGS ?=

# The base, revision 1, the speed grade, the memory derivative, the compact derivative and revision 2, with at
# most two sign-offs at once
GRADE_NAME = 1100
DERIVATIVE_NAME = compact
MEMORY_DERIVATIVE_NAME = sram64
REVISION2_NAME = rev2

signoff:
	@test -z "$(GRADE)$(ECO)" || { echo "signoff: run it without GRADE and ECO, since it builds and signs off all six layouts"; exit 1; }
	@MAKE="$(MAKE)" sh scripts/signoff_schedule.sh $(SIGNOFF_OUT) $(ECO_NAME) $(GRADE_NAME) $(MEMORY_DERIVATIVE_NAME) $(DERIVATIVE_NAME) \
	  $(REVISION2_NAME)

# One layout's sign-off, then the project's own checks on it. The mark tells the schedule that the sign-off
# command has ended.
signoff-layout: gds layout-picture report views
	@rm -f $(SIGNOFF_OUT)/signoff.ended
	$(PIN) signoff run $(SIGNOFF_CONFIG) -j 4 --out $(SIGNOFF_OUT)/full $(SIGNOFF_FLAGS); status=$$?; \
	  touch $(SIGNOFF_OUT)/signoff.ended; \
	  for check in $(SIGNOFF_CHECKS) $(if $(ECO),eco-layers $(SIGNOFF_OUTPUTS)) $(if $(GRADE),$(GRADE_CHECKS)); do \
	    $(MAKE) --no-print-directory $$check REGION_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_slow.spef || { status=1; \
	      echo "signoff-layout: $$check FAILED"; }; \
	  done; \
	  echo "signoff-layout: $(if $(ECO),$(ECO),$(if $(GRADE),$(GRADE_KIND) $(GRADE),base)) exit $$status"; \
	  exit $$status

# Constraints and taps on the placed design
signoff-early: $(SCAN_DB)
	$(PIN) signoff run $(SIGNOFF_CONFIG) --early $(SCAN_DEF) --out $(SIGNOFF_OUT)/early

# The same on the speed grade's and the compact derivative's own placements. The derivative's is left out of
# CI, which took 23.6 minutes with it on a clean clone, against the 20 minutes that CI may take.
.PHONY: grade-early compact-early
grade-early:
	$(MAKE) --no-print-directory GRADE=$(GRADE_NAME) signoff-early

compact-early:
	$(MAKE) --no-print-directory GRADE=$(DERIVATIVE_NAME) signoff-early

# The memory derivative's placement and early check, and its bank test, run in CI
.PHONY: sram64-early sram64-bank
sram64-early:
	$(MAKE) --no-print-directory GRADE=$(MEMORY_DERIVATIVE_NAME) signoff-early

sram64-bank:
	$(MAKE) --no-print-directory GRADE=$(MEMORY_DERIVATIVE_NAME) bank-halves bank-halves-bad

# The FIFO restart test at the speed grade's periods, and its failing copies, run in CI beside the base's
.PHONY: grade-fifo-reset
grade-fifo-reset:
	$(MAKE) --no-print-directory GRADE=$(GRADE_NAME) fifo-reset fifo-reset-bad

# Revision 2's placement and early check, left out of CI: it took 7.5 minutes beside a sign-off, where CI took
# 15.3 minutes without it, against the 20 minutes that CI may take
.PHONY: rev2-early
rev2-early:
	$(MAKE) --no-print-directory GRADE=$(REVISION2_NAME) signoff-early

# Floorplan and scan targets on the placed design, with the chains as restitched on the clock trees, against the
# settings and limits of the layout
FLOORPLAN_CONFIG = flow/config.mk $(GRADE_SETTINGS) --limits $(LIMITS_FILE)

check-floorplan: $(SCAN_DB) $(CTS_DB)
	python3 scripts/check_floorplan.py --def $(SCAN_DEF) --chains $(CTS_DIR)/chains.tsv --config $(FLOORPLAN_CONFIG) \
	  --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF)

# Show that the check fails on a stitched design with one bank turned, on one bank's top SRAM half an M4
# track too high, on an upper half left unflipped where a bank holds two, on a chain one flop too long, on a
# spare moved into the bank row, on a die one site wider than planned, and on limits whose die area goal
# is 30,000 um2
BANK3_SRAMS = $(shell grep -c -- '- u_bank3[^ ]* $(MACRO_NAME) ' $(SCAN_DEF))
TURNED_SRAM = $(if $(filter 2,$(BANK3_SRAMS)),u_bank3.u_low,u_bank3)

check-floorplan-bad: $(SCAN_DB) $(CTS_DB)
	@mkdir -p $(BUILD)/check
	@test "$(BANK3_SRAMS)" = 1 -o "$(BANK3_SRAMS)" = 2 \
	  || { echo "check-floorplan-bad: u_bank3 holds $(BANK3_SRAMS) $(MACRO_NAME) in $(SCAN_DEF), not one or two"; exit 1; }
	@sed -E '/u_bank3[^ ]* $(MACRO_NAME)/ s/\) N( |;)/) S\1/' $(SCAN_DEF) > $(BUILD)/check/turned_bank.def
	@python3 scripts/check_floorplan.py --def $(BUILD)/check/turned_bank.def --chains $(CTS_DIR)/chains.tsv --config $(FLOORPLAN_CONFIG) \
	  --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) > $(BUILD)/check/turned_bank.log; echo "exit $$?" >> $(BUILD)/check/turned_bank.log
	@cat $(BUILD)/check/turned_bank.log
	@grep -q "MISS     bank_orient      $(TURNED_SRAM) is S, not N" $(BUILD)/check/turned_bank.log && grep -q "^exit 1$$" $(BUILD)/check/turned_bank.log \
	  && echo "check-floorplan-bad: the turned bank was found, as it must be" \
	  || { echo "check-floorplan-bad: the turned bank was not found"; exit 1; }
	@awk '/^ *- u_bank3[^ ]* $(MACRO_NAME) / && !/\.u_low / { for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 2) += 24; break } } { print }' \
	  $(SCAN_DEF) > $(BUILD)/check/sram_off_track.def
	@test "$$(diff $(SCAN_DEF) $(BUILD)/check/sram_off_track.def | grep -c '^<')" = 1 \
	  || { echo "check-floorplan-bad: the top SRAM of u_bank3 could not be moved in a copy of $(SCAN_DEF)"; exit 1; }
	@python3 scripts/check_floorplan.py --def $(BUILD)/check/sram_off_track.def --chains $(CTS_DIR)/chains.tsv --config $(FLOORPLAN_CONFIG) \
	  --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) > $(BUILD)/check/sram_off_track.log; echo "exit $$?" >> $(BUILD)/check/sram_off_track.log
	@grep "sram_pin_grid" $(BUILD)/check/sram_off_track.log
	@grep -q "MISS     sram_pin_grid    [0-9]* of [0-9]* signal pins off the M4 tracks: u_bank3\." $(BUILD)/check/sram_off_track.log \
	  && grep -q "^exit 1$$" $(BUILD)/check/sram_off_track.log \
	  && echo "check-floorplan-bad: the SRAM half a track off was found, as it must be" \
	  || { echo "check-floorplan-bad: the SRAM half a track off was not found"; exit 1; }
	@if [ "$(BANK3_SRAMS)" = 2 ]; then \
	  sed -E '/- u_bank3\.u_high $(MACRO_NAME) / s/\) FS( |;)/) N\1/' $(SCAN_DEF) > $(BUILD)/check/unflipped_half.def; \
	  test "$$(diff $(SCAN_DEF) $(BUILD)/check/unflipped_half.def | grep -c '^<')" = 1 \
	    || { echo "check-floorplan-bad: u_bank3.u_high could not be unflipped in a copy of $(SCAN_DEF)"; exit 1; }; \
	  python3 scripts/check_floorplan.py --def $(BUILD)/check/unflipped_half.def --chains $(CTS_DIR)/chains.tsv --config $(FLOORPLAN_CONFIG) \
	    --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) > $(BUILD)/check/unflipped_half.log; echo "exit $$?" >> $(BUILD)/check/unflipped_half.log; \
	  grep "bank_orient" $(BUILD)/check/unflipped_half.log; \
	  grep -q "MISS     bank_orient      u_bank3.u_high is N, not FS" $(BUILD)/check/unflipped_half.log \
	    && grep -q "^exit 1$$" $(BUILD)/check/unflipped_half.log \
	    && echo "check-floorplan-bad: the unflipped upper half was found, as it must be" \
	    || { echo "check-floorplan-bad: the unflipped upper half was not found"; exit 1; }; \
	else \
	  echo "check-floorplan-bad: one SRAM in each bank, so there is no upper half to leave unflipped"; \
	fi
	@if [ "$(BANK3_SRAMS)" = 2 ]; then \
	  awk '/^ *- u_bank3\.u_high $(MACRO_NAME) / { for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 2) -= 48; break } } { print }' \
	    $(SCAN_DEF) > $(BUILD)/check/close_halves.def; \
	  test "$$(diff $(SCAN_DEF) $(BUILD)/check/close_halves.def | grep -c '^<')" = 1 \
	    || { echo "check-floorplan-bad: u_bank3.u_high could not be moved down in a copy of $(SCAN_DEF)"; exit 1; }; \
	  python3 scripts/check_floorplan.py --def $(BUILD)/check/close_halves.def --chains $(CTS_DIR)/chains.tsv --config $(FLOORPLAN_CONFIG) \
	    --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) > $(BUILD)/check/close_halves.log; echo "exit $$?" >> $(BUILD)/check/close_halves.log; \
	  grep "bank_orient" $(BUILD)/check/close_halves.log; \
	  grep -q "MISS     bank_orient .*u_bank3.u_high stands 0.024 um above u_bank3.u_low, less than the M4 spacing of wide metal" \
	    $(BUILD)/check/close_halves.log && grep -q "^exit 1$$" $(BUILD)/check/close_halves.log \
	    && echo "check-floorplan-bad: the halves one track too close were found, as they must be" \
	    || { echo "check-floorplan-bad: the halves one track too close were not found"; exit 1; }; \
	else \
	  echo "check-floorplan-bad: one SRAM in each bank, so there are no halves to stand too close"; \
	fi
	@awk -F '\t' 'NR == 1 { print; next } $$1 == 0 { last = $$0 } { print } END { split(last, f, "\t"); \
	  for (i = 1; i <= $(SCAN_CHAIN_MAX) + 1 - f[2] - 1; i++) print "0\t" f[2] + i "\textra_" i "\t" f[4] "\tyes" }' \
	  $(CTS_DIR)/chains.tsv > $(BUILD)/check/long_chain.tsv
	@python3 scripts/check_floorplan.py --def $(SCAN_DEF) --chains $(BUILD)/check/long_chain.tsv --config $(FLOORPLAN_CONFIG) \
	  --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) > $(BUILD)/check/long_chain.log; echo "exit $$?" >> $(BUILD)/check/long_chain.log
	@grep "chain_length" $(BUILD)/check/long_chain.log
	@grep -q "MISS     chain_length     longest chain $(shell echo $$(($(SCAN_CHAIN_MAX) + 1))) flops" $(BUILD)/check/long_chain.log && grep -q "^exit 1$$" $(BUILD)/check/long_chain.log \
	  && echo "check-floorplan-bad: the long chain was found, as it must be" \
	  || { echo "check-floorplan-bad: the long chain was not found"; exit 1; }
	@sed -E 's/^( +- spare_0_1_\S+ \S+ \+ PLACED \( )[0-9]+ [0-9]+( \).*)/\1100000 20000\2/' $(SCAN_DEF) > $(BUILD)/check/spare_in_bank_row.def
	@test "$$(grep -c 'spare_0_1_.*( 100000 20000 )' $(BUILD)/check/spare_in_bank_row.def)" = 1 \
	  || { echo "check-floorplan-bad: the spare spare_0_1 was not found in $(SCAN_DEF)"; exit 1; }
	@python3 scripts/check_floorplan.py --def $(BUILD)/check/spare_in_bank_row.def --chains $(CTS_DIR)/chains.tsv --config $(FLOORPLAN_CONFIG) \
	  --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) > $(BUILD)/check/spare_in_bank_row.log; echo "exit $$?" >> $(BUILD)/check/spare_in_bank_row.log
	@grep "spare_keepout" $(BUILD)/check/spare_in_bank_row.log
	@grep -q "MISS     spare_keepout    1 spares in the bank row or spine band" $(BUILD)/check/spare_in_bank_row.log \
	  && grep -q "^exit 1$$" $(BUILD)/check/spare_in_bank_row.log \
	  && echo "check-floorplan-bad: the spare in the bank row was found, as it must be" \
	  || { echo "check-floorplan-bad: the spare in the bank row was not found"; exit 1; }
	@awk '$$1 == "DIEAREA" && !done { $$7 += 54; done = 1 } { print }' $(SCAN_DEF) > $(BUILD)/check/wide_die.def
	@test "$$(diff $(SCAN_DEF) $(BUILD)/check/wide_die.def | grep -c '^<')" = 1 \
	  || { echo "check-floorplan-bad: the die could not be widened in a copy of $(SCAN_DEF)"; exit 1; }
	@python3 scripts/check_floorplan.py --def $(BUILD)/check/wide_die.def --chains $(CTS_DIR)/chains.tsv --config $(FLOORPLAN_CONFIG) \
	  --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) > $(BUILD)/check/wide_die.log; echo "exit $$?" >> $(BUILD)/check/wide_die.log
	@grep "outline" $(BUILD)/check/wide_die.log
	@grep -q "MISS     outline " $(BUILD)/check/wide_die.log && grep -q "^exit 1$$" $(BUILD)/check/wide_die.log \
	  && echo "check-floorplan-bad: the wider die was found, as it must be" \
	  || { echo "check-floorplan-bad: the wider die was not found"; exit 1; }
	@awk '/^\[/ { goal = 0 } /^figure *= *"die_area_um2"/ { goal = 1 } goal && /^(min|max) *=/ { $$0 = $$1 " = 30000.0" } { print }' \
	  $(lastword $(FLOORPLAN_CONFIG)) > $(BUILD)/check/small_goal.limits.toml
	@test "$$(diff $(lastword $(FLOORPLAN_CONFIG)) $(BUILD)/check/small_goal.limits.toml | grep -c '^<')" -ge 1 \
	  || { echo "check-floorplan-bad: no die area goal to change in $(lastword $(FLOORPLAN_CONFIG))"; exit 1; }
	@python3 scripts/check_floorplan.py --def $(SCAN_DEF) --chains $(CTS_DIR)/chains.tsv \
	  --config $(filter-out --limits $(lastword $(FLOORPLAN_CONFIG)),$(FLOORPLAN_CONFIG)) --limits $(BUILD)/check/small_goal.limits.toml \
	  --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) > $(BUILD)/check/small_goal.log; echo "exit $$?" >> $(BUILD)/check/small_goal.log
	@grep "outline" $(BUILD)/check/small_goal.log
	@grep -q "MISS     outline          die area outside the goal" $(BUILD)/check/small_goal.log && grep -q "^exit 1$$" $(BUILD)/check/small_goal.log \
	  && echo "check-floorplan-bad: the die above a 30,000 um2 goal was found, as it must be" \
	  || { echo "check-floorplan-bad: the die above a 30,000 um2 goal was not found"; exit 1; }
	@if grep -q 'g_entry_gate\\\[0\\\]\.u_gate\.u_cell GCLK' $(SCAN_DEF); then \
	  sed -e 's/ ( spare_0_flop CLK )//' \
	    -e 's/\(( u_cli_fifo\.g_entry_gate\\\[0\\\]\.u_gate\.u_cell GCLK )\)/\1 ( spare_0_flop CLK )/' \
	    $(SCAN_DEF) > $(BUILD)/check/spare_behind_gate.def; \
	  test "$$(diff $(SCAN_DEF) $(BUILD)/check/spare_behind_gate.def | grep -c '^<')" = 2 \
	    || { echo "check-floorplan-bad: spare_0_flop could not be put behind the first FIFO entry gate in a copy of $(SCAN_DEF)"; exit 1; }; \
	  python3 scripts/check_floorplan.py --def $(BUILD)/check/spare_behind_gate.def --chains $(CTS_DIR)/chains.tsv --config $(FLOORPLAN_CONFIG) \
	    --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) > $(BUILD)/check/spare_behind_gate.log; echo "exit $$?" >> $(BUILD)/check/spare_behind_gate.log; \
	  grep "spare_clocks" $(BUILD)/check/spare_behind_gate.log; \
	  grep -q "MISS     spare_clocks     1 spare flops behind a register group's gate: \['spare_0_flop behind u_cli_fifo\.g_entry_gate" \
	    $(BUILD)/check/spare_behind_gate.log && grep -q "^exit 1$$" $(BUILD)/check/spare_behind_gate.log \
	    && echo "check-floorplan-bad: the spare flop behind an entry gate was found, as it must be" \
	    || { echo "check-floorplan-bad: the spare flop behind an entry gate was not found"; exit 1; }; \
	else \
	  echo "check-floorplan-bad: no register group gates, so no spare flop can stand behind one"; \
	fi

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
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/scan $(BUILD)/cts $(BUILD)/route $(BUILD)/holdeco $(BUILD)/final $(BUILD)/views $(BUILD)/check

FORCE:

include mk/checks.mk
include mk/verify.mk
include mk/pictures.mk
include mk/power.mk
include mk/hold.mk
include mk/eco_sources.mk
include mk/bank_halves.mk
include mk/abstract.mk
include mk/port_order.mk
include mk/entry_gates.mk
include mk/activity.mk
include mk/equiv_revision.mk
include mk/rate_sweep.mk
include mk/fifo_reset.mk
ifneq ($(ECO),)
include mk/eco.mk
endif
