# Equivalence of revision 2 and revision 1

.PHONY: equiv-revision equiv-revision-whole equiv-revision-bad

EQUIV_REVISION_DIR = $(VERIFY_DIR)/equiv_revision
EQUIV_REVISION_SOURCES = build/flow/$(ECO_NAME)/src

# The reference is revision 1's sources
EQUIV_REVISION_REFERENCE = $(EQUIV_REVISION_DIR)/reference
EQUIV_REVISION_RTL = $(addprefix $(EQUIV_REVISION_REFERENCE)/,$(DESIGN_FILES))
EQUIV_REVISION_TOP_FILE = $(filter %/$(DESIGN_TOP).sv,$(DESIGN_FILES))
EQUIV_REVISION_BUDGET_S ?= $(EQUIV_BUDGET_S)

# Units that the patch changes, once for each set of parameters that the top gives them
EQUIV_REVISION_UNITS = rfa_cli_fifo rfa_deframer rfa_deinterleaver rfa_counters:COUNTERS=4,HAS_CONFIG=1 \
  rfa_counters:COUNTERS=2,HAS_CONFIG=0
EQUIV_REVISION_UNIT_CONSTANTS = test_en=0

# Bad copy: the gate of FIFO entry 1 opens on the write of entry 0
EQUIV_REVISION_BAD_UNIT = rfa_cli_fifo
EQUIV_REVISION_BAD_INSTANCE = u_cli_fifo
EQUIV_REVISION_BAD_GATE = g_entry_gate[1].u_gate.u_cell
EQUIV_REVISION_BAD_DONOR = g_entry_gate[0].u_gate.u_cell

# Check that revision 1's sources with the patch are revision 2's, in the folder $(1)
define equiv_revision_sources
	@if [ "$(GRADE)" != "$(REVISION2_NAME)" ]; then echo "$@: only for GRADE=$(REVISION2_NAME)"; exit 1; fi
	@missing=""; \
	for file in $(EQUIV_REVISION_SOURCES)/design.json $(addprefix $(EQUIV_REVISION_SOURCES)/,$(DESIGN_FILES)); do \
	  [ -f $$file ] || missing="$$missing $$file"; \
	done; \
	if [ -n "$$missing" ]; then \
	  echo "$@: FAIL: revision 1's sources are missing:$$missing"; \
	  echo "$@: write them with make ECO=$(ECO_NAME) eco-sources"; exit 1; \
	fi
	@rm -rf $(1)
	@mkdir -p $(1)
	@( cd $(EQUIV_REVISION_SOURCES) && cp --parents $(DESIGN_FILES) $(abspath $(1))/ )
	@for patch in $(DERIVATIVE_PATCHES); do \
	  ( cd $(1) && patch -p1 --no-backup-if-mismatch --batch --forward --fuzz=0 < $(CURDIR)/$$patch ) \
	    > $(1)/patch.log 2>&1 || { cat $(1)/patch.log; echo "$@: FAIL: $$patch does not apply to $(EQUIV_REVISION_SOURCES)"; exit 1; }; \
	done
	@for file in $(DESIGN_FILES); do \
	  cmp -s $(1)/$$file $(ECO_SRC)/$$file \
	    || { echo "$@: FAIL: $(EQUIV_REVISION_SOURCES)/$$file with $(DERIVATIVE_PATCHES) differs from $(ECO_SRC)/$$file"; exit 1; }; \
	done
	@echo "$@: $(EQUIV_REVISION_SOURCES) with $(DERIVATIVE_PATCHES) gives $(ECO_SRC)"
	@rm -rf $(EQUIV_REVISION_REFERENCE)
	@mkdir -p $(EQUIV_REVISION_REFERENCE)
	@( cd $(EQUIV_REVISION_SOURCES) && cp --parents $(DESIGN_FILES) $(abspath $(EQUIV_REVISION_REFERENCE))/ )
	@echo "$@: the reference is $(EQUIV_REVISION_SOURCES)"
endef

# Write the inputs of a check of the whole netlist into $(1): the stages of revision 2's synthesis, the
# reference of the sources $(2) and a copy of the netlist without the scan outputs
define equiv_revision_netlist_inputs
	@rm -rf $(1)
	@mkdir -p $(1)/in $(1)/synth
	@date +%s > $(1)/start
	@echo "$@: synthesis of revision 2 with its inner stages"
	@SYNTH_DIR=$(1)/synth SYNTH_STAGES=$(abspath $(1))/in/stages SYNTH_SDC=$(FUNC_SDC) \
	  RTL_FILES="$(RTL_FILES)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	  $(RUN_SYNTH_STAGES) > $(1)/synth/synth.log 2>&1 || { tail -20 $(1)/synth/synth.log; exit 1; }
	@if cmp -s $(1)/synth/$(DESIGN_NAME).v $(NETLIST); then \
	  echo "$@: the stages come from a netlist identical to $(NETLIST)"; \
	else \
	  echo "$@: note: this synthesis differs from $(NETLIST), so the stages may guide the check less well"; \
	fi
	@echo "$@: reference of $(firstword $(dir $(2)))"
	@$(call EQUIV_REF,$(1)/in/ref.v,$(EQUIV_REMOVED_PORTS),$(2)) > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; exit 1; }
	@if $(EQUIV_REF_X_FINDINGS) $(1)/in/ref.v.findings; then \
	  echo "$@: these stay free, so the netlist must agree for every value they take"; \
	fi
	@python3 scripts/netlist_copy.py $(NETLIST) $(1)/in/net.v --top $(DESIGN_TOP) \
	  $(addprefix --drop-output ,$(EQUIV_REMOVED_PORTS)) | sed 's/^/  /'
endef

# Run the check of the whole netlist in $(1), with $(2) any word to read the clock gates as enables.
# The checker needs a resolved folder with its inputs in in/ below it.
define equiv_revision_netlist_run
	@$(call EQUIV_JOB,$(1)/job.yaml,in/ref.v,in/net.v,in/stages,$(EQUIV_CLOCKS),$(EQUIV_CONSTANTS),$(EQUIV_REVISION_BUDGET_S),$(2))
	@echo "$@: clocks $(EQUIV_CLOCKS), held $(EQUIV_CONSTANTS),$(if $(2), clock gates read as enables$(comma)) budget $(EQUIV_REVISION_BUDGET_S) s"
	@work=$$(realpath $(1)); \
	( cd $$work && $(RUN_EQUIV) --config job.yaml > check.log 2>&1 ); echo $$? > $(1)/exit; \
	$(EQUIV_VERDICT) $(1)/check.log | tail -1; \
	echo $$(( $$(date +%s) - $$(cat $(1)/start) )) > $(1)/elapsed
endef

# Judge the check of the whole netlist in $(1), which must pass with no instance left out
define equiv_revision_netlist_pass
	@status=$$(cat $(1)/exit); elapsed=$$(cat $(1)/elapsed); \
	if [ $$status -eq $(EQUIV_EXIT_NO_ANSWER) ]; then \
	  echo "$@: FAIL: no answer within the budget ($$elapsed s)"; exit 1; \
	elif [ $$status -ne $(EQUIV_EXIT_PASS) ]; then \
	  tail -20 $(1)/check.log; echo "$@: FAIL: exit $$status ($$elapsed s)"; exit 1; \
	fi; \
	taps=$$(grep -c '^ *$(TAP_CELL_NAME) ' $(1)/in/net.v); \
	dropped=$$($(EQUIV_VERDICT) $(1)/check.log | $(EQUIV_DROPPED) | tail -1); \
	if [ "$${dropped:-0}" != "$$taps" ]; then \
	  echo "$@: FAIL: $$dropped netlist instances were left out of the check, and only $$taps are taps"; exit 1; \
	fi; \
	echo "$@: $(NETLIST) equals $(2) ($$elapsed s)"
endef

# Check that the top of revision 2 differs from revision 1's only in the test enables of the units
define equiv_revision_top
	@old=$(EQUIV_REVISION_REFERENCE)/$(EQUIV_REVISION_TOP_FILE); new=$(ECO_SRC)/$(EQUIV_REVISION_TOP_FILE); \
	removed=$$(diff $$old $$new | grep -c '^<'); \
	added=$$(diff $$old $$new | grep -c '^>'); \
	enables=$$(diff $$old $$new | grep -cE '^> +\.test_en +\(scan_en\),$$'); \
	if [ $$removed -ne 0 ] || [ $$added -eq 0 ] || [ $$added -ne $$enables ]; then \
	  diff $$old $$new | head -20; \
	  echo "$@: FAIL: the top changes more than the units' test enables ($$removed lines removed, $$added added)"; exit 1; \
	fi; \
	echo "$@: the top only adds $$enables test enable connections, to scan_en"
endef

# Check that the units listed are every instance of a patched unit in the top, with its parameters
define equiv_revision_unit_list
	@python3 -c 'import re, sys; \
	  top, listed, patched = open(sys.argv[1]).read(), set(sys.argv[2].split()), set(sys.argv[3].split()); \
	  pattern = r"^\s*(\w+)\s*(?:#\s*\(((?:[^()]|\([^()]*\))*)\)\s*)?(u_\w+)\s*\("; \
	  found = set(module + (":" + ",".join("%s=%s" % pair for pair in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", params)) if params else "") \
	    for module, params, name in re.findall(pattern, top, re.M) if module in patched); \
	  [print("$@: FAIL: %s is %s" % (entry, "not listed in EQUIV_REVISION_UNITS" if entry in found else "not in the top")) \
	    for entry in sorted(found ^ listed)]; \
	  sys.exit(found != listed)' $(ECO_SRC)/$(EQUIV_REVISION_TOP_FILE) "$(EQUIV_REVISION_UNITS)" \
	  "$$(sed -n 's#^+++ b/rtl/\(.*\)\.sv$$#\1#p' $(DERIVATIVE_PATCHES) | grep -vx '$(DESIGN_TOP)')"
	@echo "$@: the $(words $(EQUIV_REVISION_UNITS)) units listed are every instance of a patched unit in the top"
endef

# Prove each unit of $(2) as synthesized alone from revision 2 against the reference's RTL of the unit and
# against revision 2's, in folders below $(1), after the commands $(3) if any. The reference's unit gets a test
# enable that nothing reads, so that the ports agree, and it is held low as scan_en is in the top.
define equiv_revision_units
	@for entry in $(2); do \
	  module=$${entry%%:*}; params=""; \
	  case $$entry in *:*) params=$$(echo $${entry#*:} | tr , ' ');; esac; \
	  dir=$(1)/$$(echo $$entry | tr ':,=' '___'); start=$$(date +%s); \
	  rm -rf $$dir; mkdir -p $$dir/golden $$dir/synth $$dir/revision1/in $$dir/revision2/in; \
	  python3 -c 'import re, sys; \
	    text, count = re.subn(r"^(\s*input\s+logic\s+)(\w*rst_n,)$$", r"\1\2\n\1test_en,", open(sys.argv[1]).read(), count=1, flags=re.M); \
	    count == 1 and open(sys.argv[2], "w").write(text); sys.exit(count != 1)' \
	    $(EQUIV_REVISION_REFERENCE)/rtl/$$module.sv $$dir/golden/$$module.sv \
	    || { echo "$@: FAIL: no reset input found in $(EQUIV_REVISION_REFERENCE)/rtl/$$module.sv"; exit 1; }; \
	  golden_files=$$(for file in $(EQUIV_REVISION_RTL); do \
	    if [ $$(basename $$file) = $$module.sv ]; then echo $$dir/golden/$$module.sv; else echo $$file; fi; done); \
	  clocks=$$(sed -nE 's/^\s*input\s+logic\s+(\w*clk),$$/\1/p' $(ECO_SRC)/rtl/$$module.sv); \
	  if [ -z "$$clocks" ]; then echo "$@: FAIL: no clock input found in $(ECO_SRC)/rtl/$$module.sv"; exit 1; fi; \
	  : > $$dir/synth/unit.sdc; \
	  DESIGN_TOP=$$module SYNTH_DIR=$$dir/synth SYNTH_STAGES=$$(realpath $$dir)/revision1/in/stages SYNTH_SDC=$$dir/synth/unit.sdc \
	    RTL_FILES="$(RTL_FILES)" SYNTH_PARAMETERS="$$params" \
	    $(RUN_SYNTH_STAGES) > $$dir/synth/synth.log 2>&1 || { tail -20 $$dir/synth/synth.log; exit 1; }; \
	  cp $$dir/synth/$$module.v $$dir/revision1/in/net.v; \
	  cp $$dir/synth/$$module.v $$dir/revision2/in/net.v; \
	  cp -r $$dir/revision1/in/stages $$dir/revision2/in/stages; \
	  $(foreach DESIGN_TOP,$$module,$(call EQUIV_REF,$$dir/revision1/in/ref.v,,$$golden_files,$$params)) \
	    > $$dir/revision1/ref.log 2>&1 || { tail -20 $$dir/revision1/ref.log; exit 1; }; \
	  $(foreach DESIGN_TOP,$$module,$(call EQUIV_REF,$$dir/revision2/in/ref.v,,$(RTL_FILES),$$params)) \
	    > $$dir/revision2/ref.log 2>&1 || { tail -20 $$dir/revision2/ref.log; exit 1; }; \
	  $(3) \
	  for revision in 1 2; do \
	    $(foreach DESIGN_TOP,$$module,$(call EQUIV_JOB,$$dir/revision$$revision/job.yaml,in/ref.v,in/net.v,in/stages,$$clocks,$(EQUIV_REVISION_UNIT_CONSTANTS),$(EQUIV_REVISION_BUDGET_S))); \
	    ( cd $$(realpath $$dir/revision$$revision) && $(RUN_EQUIV) --config job.yaml > check.log 2>&1 ); \
	    echo $$? > $$dir/revision$$revision/exit; \
	  done; \
	  echo "$@: $$entry, clocks $$(echo $$clocks), against the reference: exit $$(cat $$dir/revision1/exit)," \
	    "against revision 2: exit $$(cat $$dir/revision2/exit) ($$(( $$(date +%s) - start )) s)"; \
	done
endef

# Synthesize only for revision 2, so that another build's netlist is never made here
ifeq ($(GRADE),$(REVISION2_NAME))
equiv-revision equiv-revision-whole equiv-revision-bad: $(NETLIST)
endif

# Revision 2's netlist against revision 2's RTL, each patched unit against the reference's, and the top's change
equiv-revision:
	$(call equiv_revision_sources,$(EQUIV_REVISION_DIR)/patched)
	$(call equiv_revision_top)
	$(call equiv_revision_unit_list)
	$(call equiv_revision_netlist_inputs,$(EQUIV_REVISION_DIR)/netlist,$(RTL_FILES))
	$(call equiv_revision_netlist_run,$(EQUIV_REVISION_DIR)/netlist)
	$(call equiv_revision_netlist_pass,$(EQUIV_REVISION_DIR)/netlist,revision 2's RTL)
	@rm -rf $(EQUIV_REVISION_DIR)/units
	$(call equiv_revision_units,$(EQUIV_REVISION_DIR)/units,$(EQUIV_REVISION_UNITS))
	@failed=0; \
	for exit in $(EQUIV_REVISION_DIR)/units/*/revision*/exit; do \
	  if [ "$$(cat $$exit)" != $(EQUIV_EXIT_PASS) ]; then \
	    failed=$$((failed + 1)); $(EQUIV_VERDICT) $$(dirname $$exit)/check.log | tail -1; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "equiv-revision: FAIL: $$failed unit checks did not pass, see $(EQUIV_REVISION_DIR)/units"; exit 1; fi
	@echo "equiv-revision: PASS: $(NETLIST) equals revision 2's RTL, and each of its $(words $(EQUIV_REVISION_UNITS))" \
	  "patched unit instances, synthesized alone, equals the reference's RTL of the unit"

# The same netlist against the reference's RTL in one check, with the clock gates read as enables. The checker
# finds no relation between the registers of the two designs in 600 s, so this ends with no answer.
equiv-revision-whole:
	$(call equiv_revision_sources,$(EQUIV_REVISION_DIR)/whole_patched)
	$(call equiv_revision_netlist_inputs,$(EQUIV_REVISION_DIR)/whole,$(EQUIV_REVISION_RTL))
	$(call equiv_revision_netlist_run,$(EQUIV_REVISION_DIR)/whole,gates)
	$(call equiv_revision_netlist_pass,$(EQUIV_REVISION_DIR)/whole,the reference's RTL with its clock gates read as enables)

# Move the enable of one gate onto another in a netlist: $(1) netlist, $(2) gate, $(3) gate whose enable it takes
define equiv_revision_swap_enable
	enable=$$(awk -v cell='\\$(3)' '$$2 == cell { found = 1 } \
	  found && /\.ENA\(/ { sub(/.*\.ENA\(/, ""); sub(/\),?$$/, ""); print; exit }' $(1)); \
	if [ -z "$$enable" ]; then echo "$@: no enable found on $(3) in $(1)"; exit 1; fi; \
	awk -v cell='\\$(2)' -v enable="$$enable" '$$2 == cell { found = 1 } \
	  found && /\.ENA\(/ { sub(/\.ENA\(.*\)/, ".ENA(" enable ")"); found = 0 } { print }' $(1) > $(1).bad; \
	if [ "$$(diff $(1) $(1).bad | grep -c '^>')" != 1 ]; then echo "$@: the enable of $(2) was not found in $(1)"; exit 1; fi; \
	mv $(1).bad $(1); \
	echo "$@: $(2) takes the enable $$enable of $(3) in $(1)";
endef

# Change the unit's netlist in both checks
EQUIV_REVISION_BAD_UNIT_COPY = $(call equiv_revision_swap_enable,$$dir/revision1/in/net.v,$(EQUIV_REVISION_BAD_GATE),$(EQUIV_REVISION_BAD_DONOR)) \
  cp $$dir/revision1/in/net.v $$dir/revision2/in/net.v;

# Show that the unit check fails on a copy of the FIFO's netlist in which entry 1 loads on the write of
# entry 0, and that the check of the whole netlist does not pass on the same change
equiv-revision-bad:
	$(call equiv_revision_sources,$(EQUIV_REVISION_DIR)/bad/patched)
	@rm -rf $(EQUIV_REVISION_DIR)/bad/units
	$(call equiv_revision_units,$(EQUIV_REVISION_DIR)/bad/units,$(EQUIV_REVISION_BAD_UNIT),$(EQUIV_REVISION_BAD_UNIT_COPY))
	@unit=$(EQUIV_REVISION_DIR)/bad/units/$(EQUIV_REVISION_BAD_UNIT); \
	for revision in 1 2; do \
	  $(EQUIV_VERDICT) $$unit/revision$$revision/check.log | tail -1; \
	  if [ "$$(cat $$unit/revision$$revision/exit)" != $(EQUIV_EXIT_DIFFERENT) ]; then \
	    echo "equiv-revision-bad: FAIL: the unit check against revision $$revision did not find the moved enable"; exit 1; \
	  fi; \
	done; \
	echo "equiv-revision-bad: the unit checks found the moved enable against both revisions, as they must"
	$(call equiv_revision_netlist_inputs,$(EQUIV_REVISION_DIR)/bad/netlist,$(RTL_FILES))
	@$(call equiv_revision_swap_enable,$(EQUIV_REVISION_DIR)/bad/netlist/in/net.v,$(EQUIV_REVISION_BAD_INSTANCE).$(EQUIV_REVISION_BAD_GATE),$(EQUIV_REVISION_BAD_INSTANCE).$(EQUIV_REVISION_BAD_DONOR))
	$(call equiv_revision_netlist_run,$(EQUIV_REVISION_DIR)/bad/netlist)
	@status=$$(cat $(EQUIV_REVISION_DIR)/bad/netlist/exit); \
	if [ $$status -eq $(EQUIV_EXIT_PASS) ]; then \
	  echo "equiv-revision-bad: FAIL: the whole netlist with the moved enable passed"; exit 1; \
	fi; \
	echo "equiv-revision-bad: the whole netlist with the moved enable did not pass (exit $$status), as it must not"
