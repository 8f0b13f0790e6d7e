# Port edge, layer and bit order against the base

.PHONY: port-order port-order-bad

PORT_ORDER_BASE ?= build/flow/final/$(DESIGN_NAME).def
PORT_ORDER_DIR = $(or $(CHECKS_DIR),$(BUILD)/checks)
PORT_ORDER_BAD_DIR = $(PORT_ORDER_DIR)/port_order_bad

# West pins stand at this x in database units
PORT_ORDER_WEST_X = 120
PORT_ORDER_WEST_COUNT = $$(grep -c 'FIXED ( $(PORT_ORDER_WEST_X) ' $(FINAL_DEF))

# The line clock stands at mid-height on the west edge, within a few pin places
PORT_ORDER_MIDDLE = clk_line=2

# Run the check on one DEF: layout, log
define port_order
	@{ python3 scripts/port_order.py --base $(PORT_ORDER_BASE) --layout $(1) --middle $(PORT_ORDER_MIDDLE) 2>&1; echo "exit $$?"; } | tee $(2)
endef

# Refuse to start without both layouts
define port_order_inputs
	@test -f $(PORT_ORDER_BASE) || { echo "$@: no base layout $(PORT_ORDER_BASE)"; exit 1; }
	@test -f $(FINAL_DEF) || { echo "$@: no layout $(FINAL_DEF); run make final"; exit 1; }
endef

port-order:
	$(port_order_inputs)
	@mkdir -p $(PORT_ORDER_DIR)
	$(call port_order,$(FINAL_DEF),$(PORT_ORDER_DIR)/port_order.log)
	@grep -q "^exit 0$$" $(PORT_ORDER_DIR)/port_order.log && grep -q "^port_order: PASS" $(PORT_ORDER_DIR)/port_order.log \
	  || { echo "port-order: FAIL, see $(PORT_ORDER_DIR)/port_order.log"; exit 1; }

# Check one damaged copy: case, lines that must differ from the layout, expected miss, what was damaged
define port_order_bad_case
	@test "$$(diff $(FINAL_DEF) $(PORT_ORDER_BAD_DIR)/$(1).def | grep -c '^<')" = $(2) \
	  || { echo "port-order-bad: $(4) could not be made in a copy of $(FINAL_DEF)"; exit 1; }
	@echo "port-order-bad: $(PORT_ORDER_BAD_DIR)/$(1).def has $(4)"
	$(call port_order,$(PORT_ORDER_BAD_DIR)/$(1).def,$(PORT_ORDER_BAD_DIR)/$(1).log)
	@grep -q "$(3)" $(PORT_ORDER_BAD_DIR)/$(1).log && grep -q "^exit 1$$" $(PORT_ORDER_BAD_DIR)/$(1).log \
	  && echo "port-order-bad: $(4) was found, as it must be" \
	  || { echo "port-order-bad: $(4) was not found"; exit 1; }
endef

# Swap the places of two pins in a copy of the layout: first pin, second pin, copy
define port_order_swap
	@awk -v first='$(1)' -v second='$(2)' \
	  'FNR == 1 { pass++ } /^PINS / { pins = 1 } /^END PINS/ { pins = 0 } pins && $$1 == "-" { pin = $$2 } \
	  pins && / \+ (PLACED|FIXED) \(/ && (pin == first || pin == second) { \
	    if (pass == 1) place[pin] = $$0; else $$0 = place[pin == first ? second : first] } \
	  pass == 2 { print }' $(FINAL_DEF) $(FINAL_DEF) > $(PORT_ORDER_BAD_DIR)/$(3).def
endef

# Show that the check fails on two cli_data bits and two dec_in_data bits swapped in place, on clk_cli moved to
# M5, on clk_line swapped with rst_line_n, and on every west pin moved 2.5 um north in the same order
port-order-bad:
	$(port_order_inputs)
	@mkdir -p $(PORT_ORDER_BAD_DIR)

# Swap two client bits
	$(call port_order_swap,cli_data[10],cli_data[11],swapped_bits)
	$(call port_order_bad_case,swapped_bits,2,^MISS  cli_data  *order on the [a-z]* edge differs at 2 of [0-9]* bits from cli_data\[11\] where the base has cli_data\[10\],cli_data[10] and cli_data[11] swapped)

# Swap two return bits on the north edge
	$(call port_order_swap,dec_in_data[0],dec_in_data[1],swapped_return_bits)
	$(call port_order_bad_case,swapped_return_bits,2,^MISS  dec_in_data  *order on the north edge differs at 2 of,dec_in_data[0] and dec_in_data[1] swapped)

# Move clk_cli to M5
	@sed -E '/^PINS /,/^END PINS/ { /^ +- clk_cli /,/;$$/ s/\+ LAYER M[0-9]+ /+ LAYER M5 / }' $(FINAL_DEF) \
	  > $(PORT_ORDER_BAD_DIR)/clk_cli_m5.def
	$(call port_order_bad_case,clk_cli_m5,1,^MISS  clk_cli  *on M5 where the base has M[0-9]*$$,clk_cli on M5)

# Swap the line clock and reset along the west edge
	$(call port_order_swap,clk_line,rst_line_n,clk_line_moved)
	$(call port_order_bad_case,clk_line_moved,2,^MISS  merged order on the west edge,clk_line and rst_line_n swapped)

# Move every west pin 2.5 um north
	@awk '/^PINS / { pins = 1 } /^END PINS/ { pins = 0 } \
	  pins && $$1 == "+" && ($$2 == "FIXED" || $$2 == "PLACED") && $$4 == $(PORT_ORDER_WEST_X) { $$5 += 2500; $$0 = "        " $$0 } { print }' \
	  $(FINAL_DEF) > $(PORT_ORDER_BAD_DIR)/west_shifted.def
	$(call port_order_bad_case,west_shifted,$(PORT_ORDER_WEST_COUNT),^MISS  clk_line [0-9.]* um from the middle of the west edge,every west pin 2.5 um north)
