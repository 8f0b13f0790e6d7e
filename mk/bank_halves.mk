# Two-SRAM bank test

# The prerequisites below are expanded as this file is read, so ECO_SRC must be set by then
ifndef ECO_SRC
$(error mk/bank_halves.mk: ECO_SRC is not set, include this file after mk/eco_sources.mk)
endif

BANK_HALVES_DIR = $(BUILD)/bank
BANK_HALVES_BAD_DIR = $(BANK_HALVES_DIR)/halves_bad
BANK_HALVES_WRAPPER = $(ECO_SRC)/rtl/rfa_sram_256x128.sv
BANK_HALVES_TB = tests/bank_halves_tb.sv
BANK_HALVES_SRAM = fakeram_256x64
BANK_HALVES_SOURCES = $(if $(filter $(BANK_HALVES_SRAM),$(MACRO_NAME)),$(ECO_SRC)/design.json)

# Crossed reads: rdata[63:0] from u_high and rdata[127:64] from u_low, writes left straight.
# Halves swapped on both the write and the read would store each half in the other SRAM and read it
# back into its own place, so every word returns as written and the testbench could not fail.
BANK_HALVES_CROSS_SED = -e 's/rd_out *(rdata\[63:0\])/rd_out (rdata[127:64])/' -e t \
  -e 's/rd_out *(rdata\[127:64\])/rd_out (rdata[63:0])/'

.PHONY: bank-halves bank-halves-bad

# Stop unless the build is the derivative with 256x64 SRAMs
define bank_halves_grade
	@if [ "$(MACRO_NAME)" != $(BANK_HALVES_SRAM) ]; then \
	  echo "$@: FAIL: needs GRADE=sram64 (MACRO_NAME $(BANK_HALVES_SRAM)), this build has MACRO_NAME $(MACRO_NAME)"; exit 1; fi
endef

# Run the testbench: $(1) wrapper, $(2) log
define bank_halves_run
	@mkdir -p $(dir $(2))
	@echo "$@: running $(BANK_HALVES_TB) on $(1)"
	@timeout 120 $(RUN_SIM) --top bank_halves_tb --timescale 1ns/1ps macros/$(BANK_HALVES_SRAM).sv $(1) $(BANK_HALVES_TB) \
	  > $(2) 2>&1; echo $$? > $(2).exit; \
	  sed 's/^/  /' $(2); \
	  echo "$@: simulator exit $$(cat $(2).exit), log $(2)"
endef

bank-halves: $(BANK_HALVES_SOURCES)
	$(bank_halves_grade)
	$(call bank_halves_run,$(BANK_HALVES_WRAPPER),$(BANK_HALVES_DIR)/halves.log)
	@log=$(BANK_HALVES_DIR)/halves.log; \
	if [ "$$(cat $$log.exit)" != 0 ] || ! grep -q '^BANK PASS$$' $$log || grep -q '^BANK FAIL' $$log; then \
	  echo "$@: FAIL: no clean BANK PASS, see $$log"; exit 1; fi; \
	echo "$@: PASS: $$(grep -h '^bank: [0-9]* checks' $$log | sed 's/^bank: //') on the two-SRAM wrapper"

# Cross the read halves of a copy of the wrapper and show that the testbench fails on a half
bank-halves-bad: $(BANK_HALVES_SOURCES)
	$(bank_halves_grade)
	@mkdir -p $(BANK_HALVES_BAD_DIR)
	@echo "$@: crossing the read halves of $(BANK_HALVES_WRAPPER)"
	@sed $(BANK_HALVES_CROSS_SED) $(BANK_HALVES_WRAPPER) > $(BANK_HALVES_BAD_DIR)/rfa_sram_256x128.sv
	@changed=$$(diff $(BANK_HALVES_WRAPPER) $(BANK_HALVES_BAD_DIR)/rfa_sram_256x128.sv | grep -c '^>'); \
	if [ "$$changed" != 2 ]; then \
	  echo "$@: FAIL: the substitution changed $$changed lines of the wrapper, expected the two rd_out connections"; exit 1; fi
	$(call bank_halves_run,$(BANK_HALVES_BAD_DIR)/rfa_sram_256x128.sv,$(BANK_HALVES_BAD_DIR)/halves.log)
	@log=$(BANK_HALVES_BAD_DIR)/halves.log; \
	if grep -q '^BANK PASS' $$log || ! grep -q '^BANK FAIL$$' $$log || [ "$$(cat $$log.exit)" = 0 ] \
	  || ! grep '^bank: FAIL: ' $$log | grep -q 'half mismatch'; then \
	  echo "$@: FAIL: the crossed copy did not fail with a half mismatch, see $$log"; exit 1; fi; \
	echo "$@: PASS: the crossed copy failed with $$(grep -c '^bank: FAIL: .*half mismatch' $$log) half mismatches, first:"; \
	grep -h -m 1 '^bank: FAIL: .*half mismatch' $$log | sed 's/^/  /'
