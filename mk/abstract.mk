# Abstract comparison with revision 1

ABSTRACT_REFERENCE ?= build/flow/eco1/views/$(DESIGN_NAME).lef
ABSTRACT_CANDIDATE ?= $(VIEWS_DIR)/$(DESIGN_NAME).lef
ABSTRACT_REPORT = $(VIEWS_DIR)/abstract_compare.rpt
ABSTRACT_BAD_DIR = $(VIEWS_DIR)/bad/abstract
ABSTRACT_COMPARE = python3 scripts/abstract_compare.py --cell $(DESIGN_NAME)
ABSTRACT_COMMON = $(VIEWS_DIR)/$(DESIGN_NAME)_common.lef
ABSTRACT_COMMON_REPORT = $(VIEWS_DIR)/abstract_common.rpt
ABSTRACT_MERGE = python3 scripts/abstract_common.py --cell $(DESIGN_NAME)

.PHONY: abstract-compare abstract-compare-bad abstract-common abstract-common-bad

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

# Write one abstract for the layouts, OBS being the union of theirs, and check that it covers each. A layout's
# settings may name more abstracts than the reference and its own, which are merged in turn.
# The old common abstract is removed first, so that a failed merge leaves none to be checked or used.
ABSTRACT_COMMON_INPUTS ?= $(ABSTRACT_REFERENCE) $(ABSTRACT_CANDIDATE)

abstract-common:
	$(abstract_inputs)
	@for lef in $(ABSTRACT_COMMON_INPUTS); do \
	  test -f $$lef || { echo "$@: no abstract $$lef"; exit 1; }; \
	done
	@rm -f $(ABSTRACT_COMMON) $(ABSTRACT_COMMON).part
	@( echo "abstract-common: $(ABSTRACT_COMMON) from $(ABSTRACT_COMMON_INPUTS)"; \
	  set -- $(ABSTRACT_COMMON_INPUTS); merged=$$1; shift; \
	  for lef in "$$@"; do \
	    $(ABSTRACT_MERGE) $$merged $$lef $(ABSTRACT_COMMON).part || exit 1; \
	    mv $(ABSTRACT_COMMON).part $(ABSTRACT_COMMON); merged=$(ABSTRACT_COMMON); \
	  done; \
	  status=0; \
	  for lef in $(ABSTRACT_COMMON_INPUTS); do \
	    echo; echo "abstract-common: obstructions of $$lef within the common abstract"; \
	    $(ABSTRACT_COMPARE) --obstructions-within $(ABSTRACT_COMMON) $$lef || status=1; \
	  done; \
	  exit $$status ) > $(ABSTRACT_COMMON_REPORT) 2>&1; status=$$?; \
	  cat $(ABSTRACT_COMMON_REPORT); exit $$status

# Edit: one M7 rectangle added inside the west edge band of OBS
ABSTRACT_BAD_OBSTRUCTION = RECT  0.512 100 1.536 100.032 ;
abstract_edit_obstruction = awk '$$1 == "OBS" { inside = 1 } { print } \
  inside && $$1 == "LAYER" && $$2 == "M7" { print "      $(ABSTRACT_BAD_OBSTRUCTION)"; inside = 0 }'

# The grade's own OBS must fail inside revision 1's, and a copy with one extra shape stands in only if they match.
# The merge must then refuse a moved pin.
abstract-common-bad:
	$(abstract_inputs)
	@mkdir -p $(ABSTRACT_BAD_DIR)
	@$(ABSTRACT_COMPARE) --obstructions-within $(ABSTRACT_REFERENCE) $(ABSTRACT_CANDIDATE) \
	  > $(ABSTRACT_BAD_DIR)/obstruction_own.log 2>&1; status=$$?; \
	  if [ $$status = 0 ]; then \
	    echo "abstract-common-bad: the OBS of $(ABSTRACT_CANDIDATE) all lie in the reference's, so a copy with one extra M7 shape is used"; \
	    $(abstract_edit_obstruction) $(ABSTRACT_CANDIDATE) > $(ABSTRACT_BAD_DIR)/obstruction.lef; \
	    ! cmp -s $(ABSTRACT_CANDIDATE) $(ABSTRACT_BAD_DIR)/obstruction.lef \
	      || { echo "abstract-common-bad: the obstruction edit left $(ABSTRACT_CANDIDATE) unchanged"; exit 1; }; \
	    diff $(ABSTRACT_CANDIDATE) $(ABSTRACT_BAD_DIR)/obstruction.lef | grep '^[<>]'; \
	    $(ABSTRACT_COMPARE) --obstructions-within $(ABSTRACT_REFERENCE) $(ABSTRACT_BAD_DIR)/obstruction.lef \
	      > $(ABSTRACT_BAD_DIR)/obstruction.log 2>&1; \
	    echo "exit $$?" >> $(ABSTRACT_BAD_DIR)/obstruction.log; \
	  else \
	    echo "abstract-common-bad: $(ABSTRACT_CANDIDATE) as it is, its OBS differing from the reference's"; \
	    { cat $(ABSTRACT_BAD_DIR)/obstruction_own.log; echo "exit $$status"; } > $(ABSTRACT_BAD_DIR)/obstruction.log; \
	  fi
	@awk '/^FAIL  obstruction / && !seen[$$3]++' $(ABSTRACT_BAD_DIR)/obstruction.log; grep "^FAIL  obstructions within\|^INFO  obstructions\|^abstract_compare: \|^exit" $(ABSTRACT_BAD_DIR)/obstruction.log
	@grep -q "^FAIL  obstruction " $(ABSTRACT_BAD_DIR)/obstruction.log && grep -q "^exit 1$$" $(ABSTRACT_BAD_DIR)/obstruction.log \
	  && ! { grep "^FAIL" $(ABSTRACT_BAD_DIR)/obstruction.log | grep -qv "^FAIL  obstruction"; } \
	  && echo "abstract-common-bad: an obstruction outside the reference was found, as it must be" \
	  || { echo "abstract-common-bad: no obstruction failure was found"; exit 1; }
	@$(abstract_edit_moved_pin) $(ABSTRACT_CANDIDATE) > $(ABSTRACT_BAD_DIR)/common_moved_pin.lef
	@! cmp -s $(ABSTRACT_CANDIDATE) $(ABSTRACT_BAD_DIR)/common_moved_pin.lef \
	  || { echo "abstract-common-bad: the moved_pin edit left $(ABSTRACT_CANDIDATE) unchanged"; exit 1; }
	@rm -f $(ABSTRACT_BAD_DIR)/common_moved_pin_out.lef
	@$(ABSTRACT_MERGE) $(ABSTRACT_REFERENCE) $(ABSTRACT_BAD_DIR)/common_moved_pin.lef $(ABSTRACT_BAD_DIR)/common_moved_pin_out.lef \
	  > $(ABSTRACT_BAD_DIR)/common_moved_pin.log 2>&1; echo "exit $$?" >> $(ABSTRACT_BAD_DIR)/common_moved_pin.log
	@echo "abstract-common-bad: merge with $(ABSTRACT_BAD_PIN) moved"; grep "^FAIL\|^abstract_common: FAIL\|^exit" $(ABSTRACT_BAD_DIR)/common_moved_pin.log
	@grep -qF "$(abstract_expect_moved_pin)" $(ABSTRACT_BAD_DIR)/common_moved_pin.log && grep -q "^exit 1$$" $(ABSTRACT_BAD_DIR)/common_moved_pin.log \
	  && test ! -e $(ABSTRACT_BAD_DIR)/common_moved_pin_out.lef \
	  && echo "abstract-common-bad: the merge refused the moved pin and wrote nothing, as it must" \
	  || { echo "abstract-common-bad: the merge did not refuse the moved pin"; exit 1; }
