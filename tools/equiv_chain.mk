# PROOF CHAIN AGAINST RELEASE 2.0
# Each step synthesizes 3.0's unit on its own, with the stages as hints, and
# proves that netlist equal to 2.0's unit (job release) and to 3.0's unit
# (job own), both from the reset and with free registers, so that the step
# holds 3.0's RTL to 2.0's. The steps, units, resets and bad inputs are
# listed in scripts/proof_chain.mk. The checker refuses paths through a
# symbolic link, so each job runs in the real folder of its step.
CHAIN_THREADS := 4
CHAIN_OLD = $(CHAIN)/release/rtl
CHAIN_NEW = rtl
CHAIN_FOLDER = $(CHAIN)/$(CHAIN_STEP)
CHAIN_BOXES =
CHAIN_EXTRA =
CHAIN_CONSTANTS = scan_en: 0
CHAIN_ARGS =

PORT_MAP = $(CHECK_PYTHON) scripts/port_map.py --old $(CHAIN_OLD) --new $(CHAIN_NEW) --map $(CHAIN_INVENTORY)
CHAIN_LIB_ARGS = $(foreach lib,$(EQUIV_LIBS),--lib $(lib))
chain_maps = $(filter $(CHAIN_MAPPED),$(CHAIN_BOXES))
chain_unit_map = $(filter $(CHAIN_UNIT),$(CHAIN_MAPPED))
chain_golden = $(if $(chain_unit_map),chain_$(CHAIN_UNIT),$(CHAIN_UNIT))
chain_box_args = $(foreach unit,$(filter-out $(chain_maps),$(CHAIN_BOXES)),--blackbox $(unit)) \
  $(foreach unit,$(chain_maps),--blackbox box_$(unit)) --boxes-by-parameters
chain_sources = $(filter-out $(foreach unit,$(chain_maps),%/$(unit).sv),$(sort $(wildcard $(1)/*.sv)))
chain_old = $(call chain_sources,$(CHAIN_OLD)) $(if $(chain_maps),$(CHAIN_FOLDER)/in/boxes_old.v) \
  $(if $(chain_unit_map),$(CHAIN_FOLDER)/in/unit_old.v) $(CHAIN_EXTRA)
chain_new = $(call chain_sources,$(CHAIN_NEW)) $(if $(chain_maps),$(CHAIN_FOLDER)/in/boxes_new.v) $(CHAIN_EXTRA)
chain_resets = $(if $(filter-out -,$(CHAIN_RESETS)),$(subst $(comma),: 0$(comma) ,$(CHAIN_RESETS)): 0)
chain_fail = { tail -20 $(CHAIN_FOLDER)/$(1).log; echo "equiv-chain: $(CHAIN_STEP) could not run"; exit 1; }

# A job file: $(1) is the reference, $(2) its top. A unit of two clocks
# counts the eight reset clocks on its ring clock with the other clock in
# turn; without settle_on the checker applies such a reset at once, with no
# clock tick.
define chain_job
sed -e 's|@REF@|$(1)|g' -e 's|@GOLDEN@|$(2)|' -e 's|@UNIT@|$(CHAIN_UNIT)|' -e 's|@LIBS@|$(subst $(eval) ,$(comma) ,$(EQUIV_LIBS))|' \
  -e 's|@CLOCKS@|$(subst $(comma),$(comma) ,$(CHAIN_CLOCKS))|' -e 's|@CONSTANTS@|$(CHAIN_CONSTANTS)|' \
  -e 's|@BUDGET@|$(CHAIN_BUDGET)|' -e 's|@THREADS@|$(CHAIN_THREADS)|' tools/equiv_chain.yaml > $(CHAIN_FOLDER)/$(1).yaml
$(if $(chain_resets),printf 'reset: {%s}\nreset_cycles: 8\n' '$(chain_resets)' >> $(CHAIN_FOLDER)/$(1).yaml)
$(if $(findstring $(comma),$(CHAIN_CLOCKS)),printf 'control_rule: off\nsettle_on: each_clock\n' >> $(CHAIN_FOLDER)/$(1).yaml)
endef

# A job run: the verdict file gets the verdict, the exit code and the time.
define chain_run
start=$$(date +%s); \
( cd "$$(realpath $(CHAIN_FOLDER))" && eqcheck --config $(1).yaml > $(1).log 2>&1 ); status=$$?; \
seconds=$$(( $$(date +%s) - start )); \
verdict=$$(grep -o 'Verdict: [A-Z-]*' $(CHAIN_FOLDER)/$(1).log | tail -1 | cut -d' ' -f2); \
echo "$(1) $${verdict:-none} $$status $$seconds" >> $(CHAIN_FOLDER)/verdict; \
echo "equiv-chain: $(CHAIN_STEP) against $(2): $${verdict:-no verdict} (exit $$status) in $$seconds s"; \
test $$status -eq 0 -a "$$verdict" = EQUIVALENT || { grep -E 'Verdict|diagnosis' $(CHAIN_FOLDER)/$(1).log | cut -c1-400 | head -8; exit 1; }
endef

# One step
.PHONY: equiv-chain-step
equiv-chain-step:
	@test -n "$(CHAIN_STEP)" -a -n "$(CHAIN_UNIT)" || { echo "equiv-chain-step: CHAIN_STEP and CHAIN_UNIT must be given"; exit 1; }
	@rm -rf $(CHAIN_FOLDER)
	@mkdir -p $(CHAIN_FOLDER)/in
	@$(if $(chain_maps),$(PORT_MAP) --boxes $(chain_maps) --side old --out $(CHAIN_FOLDER)/in/boxes_old.v > $(CHAIN_FOLDER)/map.log 2>&1 \
	  && $(PORT_MAP) --boxes $(chain_maps) --side new --out $(CHAIN_FOLDER)/in/boxes_new.v >> $(CHAIN_FOLDER)/map.log 2>&1 || $(call chain_fail,map))
	@$(if $(chain_unit_map),$(PORT_MAP) --unit $(CHAIN_UNIT) --out $(CHAIN_FOLDER)/in/unit_old.v >> $(CHAIN_FOLDER)/map.log 2>&1 || $(call chain_fail,map))
	@gatesyn ref --top $(chain_golden) $(CHAIN_LIB_ARGS) $(chain_box_args) -o $(CHAIN_FOLDER)/in/release.v $(chain_old) \
	  > $(CHAIN_FOLDER)/release_ref.log 2>&1 || $(call chain_fail,release_ref)
	@gatesyn ref --top $(CHAIN_UNIT) $(CHAIN_LIB_ARGS) $(chain_box_args) -o $(CHAIN_FOLDER)/in/own.v $(chain_new) \
	  > $(CHAIN_FOLDER)/own_ref.log 2>&1 || $(call chain_fail,own_ref)
	@gatesyn --top $(CHAIN_UNIT) $(CHAIN_LIB_ARGS) $(chain_box_args) --same-polarity --registers keep --threads $(CHAIN_THREADS) \
	  --stages $(CHAIN_FOLDER)/in/stages -o $(CHAIN_FOLDER)/in/net.v $(chain_new) > $(CHAIN_FOLDER)/synth.log 2>&1 || $(call chain_fail,synth)
	@$(call chain_job,release,$(chain_golden))
	@$(call chain_job,own,$(CHAIN_UNIT))
	@$(call chain_run,release,2.0)
	@$(call chain_run,own,3.0)

# A target for each step: equiv-chain-host, equiv-chain-ctrl_rx and so on
define chain_unit_rule
.PHONY: equiv-chain-$(1)
equiv-chain-$(1): chain-release
	@$$(MAKE) --no-print-directory equiv-chain-step CHAIN_STEP=$(1) CHAIN_UNIT=$(2) CHAIN_RESETS=$(3) CHAIN_CLOCKS=$(4) \
	  CHAIN_BUDGET=$(5) $$(CHAIN_ARGS)
endef
chain_field = $(word $(shell expr $(1) + $(2)),$(CHAIN_UNITS))
$(foreach index,$(shell seq 1 5 $(words $(CHAIN_UNITS))),$(eval $(call chain_unit_rule,$(call chain_field,$(index),0),$(call chain_field,$(index),1),$(call chain_field,$(index),2),$(call chain_field,$(index),3),$(call chain_field,$(index),4))))

# The top, with every unit above and the two output units as compared blocks
.PHONY: equiv-chain-top
equiv-chain-top: chain-release
	@$(MAKE) --no-print-directory equiv-chain-step CHAIN_STEP=top CHAIN_UNIT=$(TOP) CHAIN_RESETS=$(CHAIN_TOP_RESETS) \
	  CHAIN_CLOCKS=$(CHAIN_TOP_CLOCKS) CHAIN_BUDGET=$(CHAIN_TOP_BUDGET) CHAIN_BOXES="$(CHAIN_TOP_BOXES)" \
	  CHAIN_EXTRA=tools/equiv_pads.v CHAIN_CONSTANTS="scan_en: 0, test_mode: 0" $(CHAIN_ARGS)

# Every unit step, one after the other
.PHONY: equiv-chain-units
equiv-chain-units: chain-release
	@status=0; \
	for step in $(filter-out top outputs,$(CHAIN_STEPS)); do \
	  $(MAKE) --no-print-directory equiv-chain-$$step || status=1; \
	done; \
	exit $$status

# BAD INPUTS
# Each patch goes onto a copy of one release's RTL, and the step must end
# NOT-EQUIVALENT. The good step runs first and must end EQUIVALENT, or the
# bad input does not count.
.PHONY: equiv-chain-bad
equiv-chain-bad: chain-release
	@status=0; set -- $(CHAIN_BAD); \
	while [ $$# -gt 0 ]; do \
	  patch=$$1; side=$$2; step=$$3; shift 3; \
	  folder=$(CHAIN)/bad_$$patch; \
	  if ! $(MAKE) --no-print-directory equiv-chain-$$step; then \
	    echo "equiv-chain-bad: the good step $$step did not end EQUIVALENT, so $$patch does not count"; status=1; continue; \
	  fi; \
	  rm -rf $$folder.rtl; mkdir -p $$folder.rtl; \
	  if [ $$side = old ]; then cp -r $(CHAIN_OLD) $$folder.rtl/rtl; else cp -r $(CHAIN_NEW) $$folder.rtl/rtl; fi; \
	  if ! patch -p1 -s --fuzz=0 -d $$folder.rtl < tests/cases/equiv/$$patch.patch; then \
	    echo "equiv-chain-bad: tests/cases/equiv/$$patch.patch does not apply"; status=1; continue; \
	  fi; \
	  $(MAKE) --no-print-directory equiv-chain-$$step \
	    CHAIN_ARGS="CHAIN_FOLDER=$$folder CHAIN_$$(echo $$side | tr a-z A-Z)=$$folder.rtl/rtl" > $$folder.log 2>&1; \
	  if grep -q "^release NOT-EQUIVALENT 1 " $$folder/verdict 2>/dev/null; then \
	    echo "equiv-chain-bad: $$patch on $$side RTL NOT-EQUIVALENT in step $$step, as it must"; \
	  else \
	    tail -5 $$folder.log; echo "equiv-chain-bad: $$patch on $$side RTL did not end NOT-EQUIVALENT in step $$step"; status=1; \
	  fi; \
	done; \
	exit $$status

# WHOLE CHAIN
# The inventory, the unit steps, the output steps, the top and then every
# bad input; each is run even after a failure, and the chain fails if any
# one fails.
.PHONY: equiv-chain
equiv-chain:
	@start=$$(date +%s); status=0; \
	for target in check-unit-changes equiv-chain-units equiv-chain-outputs equiv-chain-top equiv-chain-bad equiv-chain-outputs-bad; do \
	  begin=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$target; then result=passed; else result=failed; status=1; fi; \
	  echo "equiv-chain: $$target $$result in $$(( $$(date +%s) - begin )) s"; \
	done; \
	echo "equiv-chain: $$( [ $$status = 0 ] && echo passed || echo failed ) in $$(( $$(date +%s) - start )) s"; \
	exit $$status
