# Abstract comparison with revision 1

ABSTRACT_REFERENCE ?= build/flow/eco1/views/$(DESIGN_NAME).lef
ABSTRACT_CANDIDATE ?= $(VIEWS_DIR)/$(DESIGN_NAME).lef
ABSTRACT_REPORT = $(VIEWS_DIR)/abstract_compare.rpt
ABSTRACT_BAD_DIR = $(VIEWS_DIR)/bad/abstract
ABSTRACT_COMPARE = python3 scripts/abstract_compare.py --cell $(DESIGN_NAME)

.PHONY: abstract-compare abstract-compare-bad

# Refuse to start without both abstracts
define abstract_inputs
	@test -f $(ABSTRACT_REFERENCE) || { echo "$@: no reference abstract $(ABSTRACT_REFERENCE)"; exit 1; }
	@test -f $(ABSTRACT_CANDIDATE) \
	  || { echo "$@: no abstract $(ABSTRACT_CANDIDATE); run make $(if $(GRADE),GRADE=$(GRADE) )views"; exit 1; }
endef

# Compare pins, outline and order with the reference, which the top level's one abstract relies on
abstract-compare:
	$(abstract_inputs)
	@echo "abstract-compare: $(ABSTRACT_CANDIDATE) against $(ABSTRACT_REFERENCE)"
	@$(ABSTRACT_COMPARE) $(ABSTRACT_REFERENCE) $(ABSTRACT_CANDIDATE) > $(ABSTRACT_REPORT) 2>&1; status=$$?; \
	  cat $(ABSTRACT_REPORT); exit $$status

# Edits: one pin up the east edge by an M4 pitch, the outline 0.054 um wider, the first two pins swapped
ABSTRACT_BAD_PIN = cli_data[0]
abstract_edit_moved_pin = awk -v pin='$(ABSTRACT_BAD_PIN)' '$$1 == "PIN" && $$2 == pin { inside = 1 } \
  inside && $$1 == "RECT" { $$3 += 0.048; $$5 += 0.048 } $$1 == "END" && $$2 == pin { inside = 0 } { print }'
abstract_edit_wide = awk '$$1 == "SIZE" { $$2 += 0.054 } { print }'
abstract_edit_swapped = awk '$$1 == "PIN" && ++pins == 2 { second = $$2 } pins == 1 { held = held $$0 ORS; next } { print } \
  pins == 2 && $$1 == "END" && $$2 == second { printf "%s", held }'
abstract_expect_moved_pin = FAIL  pin $(ABSTRACT_BAD_PIN) moved: M4 rect
abstract_expect_wide = FAIL  size
abstract_expect_swapped = FAIL  pin order  position 1:

# Damage a copy of the abstract and expect the comparison to fail on it: case
define abstract_bad_case
	@$(abstract_edit_$(1)) $(ABSTRACT_CANDIDATE) > $(ABSTRACT_BAD_DIR)/$(1).lef
	@! cmp -s $(ABSTRACT_CANDIDATE) $(ABSTRACT_BAD_DIR)/$(1).lef \
	  || { echo "abstract-compare-bad: the $(1) edit left $(ABSTRACT_CANDIDATE) unchanged"; exit 1; }
	@echo "abstract-compare-bad: $(1), lines changed:"; diff $(ABSTRACT_CANDIDATE) $(ABSTRACT_BAD_DIR)/$(1).lef | grep '^[<>]' | head -4
	@$(ABSTRACT_COMPARE) $(ABSTRACT_REFERENCE) $(ABSTRACT_BAD_DIR)/$(1).lef > $(ABSTRACT_BAD_DIR)/$(1).log 2>&1; \
	  echo "exit $$?" >> $(ABSTRACT_BAD_DIR)/$(1).log
	@grep "^FAIL\|^exit" $(ABSTRACT_BAD_DIR)/$(1).log
	@grep -qF "$(abstract_expect_$(1))" $(ABSTRACT_BAD_DIR)/$(1).log && grep -q "^exit 1$$" $(ABSTRACT_BAD_DIR)/$(1).log \
	  && echo "abstract-compare-bad: $(1) was found, as it must be" || { echo "abstract-compare-bad: $(1) was not found"; exit 1; }
endef

# The undamaged copy must pass first, so that each expected line comes from the damage alone
abstract-compare-bad:
	$(abstract_inputs)
	@mkdir -p $(ABSTRACT_BAD_DIR)
	@$(ABSTRACT_COMPARE) $(ABSTRACT_REFERENCE) $(ABSTRACT_CANDIDATE) > $(ABSTRACT_BAD_DIR)/undamaged.log 2>&1 \
	  || { tail -3 $(ABSTRACT_BAD_DIR)/undamaged.log; echo "abstract-compare-bad: the undamaged abstract fails already"; exit 1; }
	$(call abstract_bad_case,moved_pin)
	$(call abstract_bad_case,wide)
	$(call abstract_bad_case,swapped)
