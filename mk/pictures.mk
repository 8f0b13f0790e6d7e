# Layout pictures by clock region, and the figures of the integration notes

PICTURE_BUILD ?= $(BUILD)
PICTURE_STAGE ?= final
PICTURE_DEF ?= $(PICTURE_BUILD)/$(PICTURE_STAGE)/$(DESIGN_NAME).def
PICTURE_DIR ?= $(PICTURE_BUILD)/pictures
PICTURE_WIDTH ?= 800
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: readme-picture clock-picture clock-picture-bad integration-figures integration-figures-bad

# Run a picture script: script, DEF, picture file, log
define picture
	@mkdir -p $(dir $(3))
	@test -f $(2) || { echo "$@: no DEF $(2)"; exit 1; }
	@echo "$@: $(2)"
	@PICTURE_DEF=$(2) PICTURE_FILE=$(3) PICTURE_WIDTH=$(PICTURE_WIDTH) $(PIN) $(PICTURE_PYTHON) $(1) > $(4) 2>&1 \
	  || { tail -5 $(4); exit 1; }
endef

# Cells coloured by clock region, with the banks, pins and top supply straps
readme-picture:
	$(call picture,flow/readme_picture.py,$(PICTURE_DEF),$(PICTURE_DIR)/$(PICTURE_STAGE)_layout.png,$(PICTURE_DIR)/$(PICTURE_STAGE)_layout.log)
	@grep "^picture: wrote" $(PICTURE_DIR)/$(PICTURE_STAGE)_layout.log

# The clk_line tree by region: routed wires, or driver-to-load lines before routing
clock-picture:
	$(call picture,flow/clock_picture.py,$(PICTURE_DEF),$(PICTURE_DIR)/$(PICTURE_STAGE)_clock_tree.png,$(PICTURE_DIR)/$(PICTURE_STAGE)_clock_tree.log)
	@grep "^picture: \(drawing\|no routes\|wrote\)" $(PICTURE_DIR)/$(PICTURE_STAGE)_clock_tree.log

# Show that the region lookup fails on a layout without the decoder port gate, and on a deframer gate that drives nothing
PICTURE_BAD_DIR = $(PICTURE_DIR)/bad

clock-picture-bad:
	@mkdir -p $(PICTURE_BAD_DIR)
	@test -f $(PICTURE_DEF) || { echo "$@: no DEF $(PICTURE_DEF)"; exit 1; }
	@sed 's/u_gate_decport\.u_cell/u_spare_decport.u_cell/g' $(PICTURE_DEF) > $(PICTURE_BAD_DIR)/no_gate.def
	@PICTURE_DEF=$(PICTURE_BAD_DIR)/no_gate.def PICTURE_FILE=$(PICTURE_BAD_DIR)/no_gate.png $(PIN) $(PICTURE_PYTHON) \
	  flow/readme_picture.py > $(PICTURE_BAD_DIR)/no_gate.log 2>&1; echo "exit $$?" >> $(PICTURE_BAD_DIR)/no_gate.log
	@grep "FAIL" $(PICTURE_BAD_DIR)/no_gate.log || true
	@grep -q "^picture: FAIL, no cell found in u_gate_decport$$" $(PICTURE_BAD_DIR)/no_gate.log \
	  && grep -q "^exit 1$$" $(PICTURE_BAD_DIR)/no_gate.log \
	  && echo "clock-picture-bad: the missing gate was found, as it must be" \
	  || { echo "clock-picture-bad: the missing gate was not found"; exit 1; }
	@perl -pe 'if (/\( u_gate_deframer\.u_cell GCLK \)/) { s/\( (?!u_gate_deframer\.u_cell GCLK )\S+ \S+ \) ?//g }' \
	  $(PICTURE_DEF) > $(PICTURE_BAD_DIR)/no_sinks.def
	@PICTURE_DEF=$(PICTURE_BAD_DIR)/no_sinks.def PICTURE_FILE=$(PICTURE_BAD_DIR)/no_sinks.png $(PIN) $(PICTURE_PYTHON) \
	  flow/clock_picture.py > $(PICTURE_BAD_DIR)/no_sinks.log 2>&1; echo "exit $$?" >> $(PICTURE_BAD_DIR)/no_sinks.log
	@grep "FAIL" $(PICTURE_BAD_DIR)/no_sinks.log || true
	@grep -q "^picture: FAIL, region deframer has no sinks behind u_gate_deframer.u_cell$$" $(PICTURE_BAD_DIR)/no_sinks.log \
	  && grep -q "^exit 1$$" $(PICTURE_BAD_DIR)/no_sinks.log \
	  && echo "clock-picture-bad: the deframer region without sinks was found, as it must be" \
	  || { echo "clock-picture-bad: the deframer region without sinks was not found"; exit 1; }
	@rm -f $(PICTURE_BAD_DIR)/no_gate.def $(PICTURE_BAD_DIR)/no_sinks.def

# Tables of the integration notes from the build, the sign-off run and the hand-off views of the same layout
INTEGRATION_SIGNOFF ?= $(SIGNOFF_OUT)/full
INTEGRATION_FIGURES ?= doc/integration_figures$(if $(GRADE),_$(GRADE)).rst

integration-figures:
	@python3 scripts/integration_figures.py --build $(PICTURE_BUILD) --signoff $(INTEGRATION_SIGNOFF) \
	  --views $(VIEWS_DIR) --design $(DESIGN_NAME) --out $(INTEGRATION_FIGURES)

# Show that the figures fail on an IR log without its percentage drop, and on a fast model without the
# late clock tree path
INTEGRATION_BAD_DIR = $(PICTURE_DIR)/bad/signoff
INTEGRATION_BAD_VIEWS = $(PICTURE_DIR)/bad/views

integration-figures-bad:
	@mkdir -p $(INTEGRATION_BAD_DIR)/ir $(INTEGRATION_BAD_DIR)/layout
	@test -f $(INTEGRATION_SIGNOFF)/ir/VSS.log || { echo "$@: no IR log in $(INTEGRATION_SIGNOFF)"; exit 1; }
	@cp $(INTEGRATION_SIGNOFF)/ir/VDD.log $(INTEGRATION_BAD_DIR)/ir/
	@grep -v "^Percentage drop" $(INTEGRATION_SIGNOFF)/ir/VSS.log > $(INTEGRATION_BAD_DIR)/ir/VSS.log
	@ln -sf $(abspath $(INTEGRATION_SIGNOFF)/layout/final.def) $(INTEGRATION_BAD_DIR)/layout/final.def
	@python3 scripts/integration_figures.py --build $(PICTURE_BUILD) --signoff $(INTEGRATION_BAD_DIR) \
	  --views $(VIEWS_DIR) --design $(DESIGN_NAME) --out $(PICTURE_DIR)/bad/integration_figures.rst \
	  > $(PICTURE_DIR)/bad/integration.log 2>&1; \
	  echo "exit $$?" >> $(PICTURE_DIR)/bad/integration.log
	@grep "FAIL" $(PICTURE_DIR)/bad/integration.log || true
	@grep -q "^integration_figures: FAIL, .*VSS.log gives no 'Percentage drop'$$" $(PICTURE_DIR)/bad/integration.log \
	  && grep -q "^exit 1$$" $(PICTURE_DIR)/bad/integration.log \
	  && echo "integration-figures-bad: the missing IR figure was found, as it must be" \
	  || { echo "integration-figures-bad: the missing IR figure was not found"; exit 1; }
	@mkdir -p $(INTEGRATION_BAD_VIEWS)
	@test -f $(VIEWS_DIR)/views.rpt || { echo "$@: no views in $(VIEWS_DIR)"; exit 1; }
	@for file in $(VIEWS_DIR)/*; do \
	  if [ -f $$file ]; then ln -sf $(abspath $(VIEWS_DIR))/$$(basename $$file) $(INTEGRATION_BAD_VIEWS)/ || exit 1; fi; \
	done
	@rm -f $(INTEGRATION_BAD_VIEWS)/$(DESIGN_NAME)_fast.lib
	@grep -v "timing_type : max_clock_tree_path" $(VIEWS_DIR)/$(DESIGN_NAME)_fast.lib > $(INTEGRATION_BAD_VIEWS)/$(DESIGN_NAME)_fast.lib
	@python3 scripts/integration_figures.py --build $(PICTURE_BUILD) --signoff $(INTEGRATION_SIGNOFF) \
	  --views $(INTEGRATION_BAD_VIEWS) --design $(DESIGN_NAME) --out $(PICTURE_DIR)/bad/integration_figures.rst \
	  > $(PICTURE_DIR)/bad/integration_views.log 2>&1; echo "exit $$?" >> $(PICTURE_DIR)/bad/integration_views.log
	@grep "FAIL" $(PICTURE_DIR)/bad/integration_views.log || true
	@grep -q "^integration_figures: FAIL, $(DESIGN_NAME)_fast.lib gives no max_clock_tree_path rise table at clk_line$$" \
	  $(PICTURE_DIR)/bad/integration_views.log && grep -q "^exit 1$$" $(PICTURE_DIR)/bad/integration_views.log \
	  && echo "integration-figures-bad: the missing model latency was found, as it must be" \
	  || { echo "integration-figures-bad: the missing model latency was not found"; exit 1; }
	@rm -f $(INTEGRATION_BAD_VIEWS)/$(DESIGN_NAME)_fast.lib

# Congestion map and overflow by layer of a placement, from a global route in OpenROAD
.PHONY: congestion
CONGESTION_STAGE ?= place

congestion:
	@mkdir -p -m 700 $(BUILD)/runtime $(PICTURE_DIR)
	@test -f $(BUILD)/$(CONGESTION_STAGE)/$(DESIGN_NAME).def || { echo "$@: no DEF in $(BUILD)/$(CONGESTION_STAGE)"; exit 1; }
	@PICTURE_DEF=$(BUILD)/$(CONGESTION_STAGE)/$(DESIGN_NAME).def PICTURE_FILE=$(abspath $(PICTURE_DIR))/$(CONGESTION_STAGE)_congestion.png \
	  CONGESTION_REPORT=$(abspath $(PICTURE_DIR))/$(CONGESTION_STAGE)_congestion.rpt QT_QPA_PLATFORM=offscreen \
	  XDG_RUNTIME_DIR=$(abspath $(BUILD))/runtime $(PIN) openroad -no_splash -exit flow/congestion.tcl \
	  > $(PICTURE_DIR)/$(CONGESTION_STAGE)_congestion.log 2>&1 || { tail -5 $(PICTURE_DIR)/$(CONGESTION_STAGE)_congestion.log; exit 1; }
	@grep -q "^Congestion routed" $(PICTURE_DIR)/$(CONGESTION_STAGE)_congestion.log || { echo "$@: the global route did not end"; exit 1; }
	@sed -n '/^Layer  *Resource/,/^Total/p' $(PICTURE_DIR)/$(CONGESTION_STAGE)_congestion.log
	@test -s $(PICTURE_DIR)/$(CONGESTION_STAGE)_congestion.png && echo "$@: $(PICTURE_DIR)/$(CONGESTION_STAGE)_congestion.png"

# Worst setup path of each family at the slow corner in functional mode, with the bank read paths of each SRAM.
# On a routed stage PATH_SPEF names parasitics, such as the hand-off SPEF, which is extracted as sign-off extracts.
.PHONY: path-families
PATH_STAGE ?= place
PATH_SPEF ?=

path-families:
	@test -f $(BUILD)/$(PATH_STAGE)/$(DESIGN_NAME).odb || { echo "$@: no database in $(BUILD)/$(PATH_STAGE)"; exit 1; }
	@mkdir -p $(PICTURE_DIR)/$(PATH_STAGE)
	@FLOW_INPUT_DB=$(BUILD)/$(PATH_STAGE)/$(DESIGN_NAME).odb FLOW_SDC=$(FUNC_SDC) FLOW_OUT_DIR=$(PICTURE_DIR)/$(PATH_STAGE) \
	  FLOW_CLOCKS=$(if $(filter place scan,$(PATH_STAGE)),ideal,propagated) FLOW_SPEF=$(PATH_SPEF) \
	  $(RUN_PNR) flow/path_families.tcl > $(PICTURE_DIR)/$(PATH_STAGE)/path_families.log 2>&1 \
	  || { tail -20 $(PICTURE_DIR)/$(PATH_STAGE)/path_families.log; exit 1; }
	@grep -q "^Path families: " $(PICTURE_DIR)/$(PATH_STAGE)/path_families.log || { echo "$@: no report"; exit 1; }
	@cat $(PICTURE_DIR)/$(PATH_STAGE)/path_families.rpt
