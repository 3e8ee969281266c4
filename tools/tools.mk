# SYNTHESIS
SYNTH_SCRIPT := tools/synth.tcl

$(NETLIST): $(STAMPS)/synth.md5
	@mkdir -p $(SYNTH_DIR) $(LOGS)
	@echo "synthesis"
	@gatesyn $(SYNTH_SCRIPT) > $(LOGS)/synth.log 2>&1 || (tail -20 $(LOGS)/synth.log; exit 1)

# LAYOUT
LAYOUT := laypnr -exit -no_splash -threads $(THREADS)

# The run record ends the check run with a failure on an unclocked register
# or an unconstrained endpoint, and --no-guess stops it at a constraint whose
# object matches nothing.
CHECK_HOOK := tools/hooks/checks.tcl
CHECK_LAYOUT = CHECK_HOOK=$(CHECK_HOOK) laypnr --run-record $(BUILD)/checks/$(1).json --no-guess -exit -no_splash -threads $(THREADS)

# EQUIVALENCE
# The checker refuses inputs behind a symbolic link or in its own folder, so
# it runs in the real build folder with its inputs one folder below. The pads
# are plain wires in both designs, so that the test pins' constants reach the
# core. The supply pads have no pins and go from the netlist's copy.
EQUIV_DIR = $(realpath $(BUILD))/equiv
EQUIV_BUDGET ?= 1800
EQUIV_NETLIST := $(BUILD)/scan_stitch.v
EQUIV_LIBS = $(filter-out %sg13g2_io_slow_1p08V_3p0V_125C.lib,$(SLOW_LIBS))

equiv: $(EQUIV_NETLIST) $(NETLIST)
	@rm -rf $(BUILD)/equiv
	@mkdir -p $(BUILD)/equiv/in $(LOGS)
	@echo "equivalence: RTL against the stitched placement netlist"
	@gatesyn ref --top $(TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) -o $(BUILD)/equiv/in/ref.v $(RTL) tools/equiv_pads.v > $(LOGS)/equiv_ref.log 2>&1 \
	  || (tail -20 $(LOGS)/equiv_ref.log; exit 1)
	@grep -v -E '^ *sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss) [a-z_0-9]+ \(\);$$' $(EQUIV_NETLIST) > $(BUILD)/equiv/in/net.v
	@cp tools/equiv_pads.v $(BUILD)/equiv/in/pads.v
	@$(call equiv_stages,$(BUILD)/equiv/in/stages)
	@sed -e 's|@LIBS@|$(subst $(eval) ,$(comma) ,$(EQUIV_LIBS))|' -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET)|' tools/equiv.yaml > $(BUILD)/equiv/job.yaml
	@cd $(EQUIV_DIR) && eqcheck --config job.yaml > $(realpath $(LOGS))/equiv.log 2>&1 \
	  || (tail -30 $(realpath $(LOGS))/equiv.log; exit 1)
	@tail -3 $(LOGS)/equiv.log

comma := ,

# The synthesis stages name the pads, so each copy gets the pads' wire models
# and loses the supply pads, as the netlist does; the checker otherwise
# leaves the stages out.
define equiv_stages
cp -r $(SYNTH_DIR)/stages $(1) && for stage in $(1)/*.v; do \
  sed -i -E '/^ *sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss) [a-z_0-9]+ \(\);$$/d' $$stage && cat tools/equiv_pads.v >> $$stage || exit 1; \
done
endef

# FOLD EQUIVALENCE
# Release 1.2's RTL (release commit 7578652 with both ECO patches) against
# the synthesized netlist of the RTL, with test_mode and scan_en low. The
# equivalence above proves the netlist against the RTL, so the two show that
# the folded ECOs keep 1.2's function. With RELEASE_COMMIT at a later commit
# and no patches, the same proof holds a power measure to the RTL before it.
RELEASE_COMMIT ?= 7578652
FOLD_NAME ?= equiv_fold
FOLD_DIR = $(realpath $(BUILD))/$(FOLD_NAME)
FOLD_PATCHES ?= eco/eco1_rtl.patch eco/eco2_rtl.patch

.PHONY: equiv-fold
equiv-fold: $(NETLIST)
	@rm -rf $(BUILD)/$(FOLD_NAME)
	@mkdir -p $(BUILD)/$(FOLD_NAME)/release $(BUILD)/$(FOLD_NAME)/in $(LOGS)
	@echo "equivalence: the RTL of $(RELEASE_COMMIT) $(if $(FOLD_PATCHES),with $(FOLD_PATCHES) )against the synthesized netlist"
	@git archive $(RELEASE_COMMIT) rtl | tar -x -C $(BUILD)/$(FOLD_NAME)/release
	@for patch in $(FOLD_PATCHES); do \
	  if git cat-file -e $(RELEASE_COMMIT):$$patch 2>/dev/null; then git show $(RELEASE_COMMIT):$$patch; else cat $$patch; fi \
	    | patch -p1 -s -d $(BUILD)/$(FOLD_NAME)/release || exit 1; \
	done
	@gatesyn ref --top $(TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) -o $(BUILD)/$(FOLD_NAME)/in/ref.v \
	  $(BUILD)/$(FOLD_NAME)/release/rtl/*.sv tools/equiv_pads.v > $(LOGS)/$(FOLD_NAME)_ref.log 2>&1 \
	  || (tail -20 $(LOGS)/$(FOLD_NAME)_ref.log; exit 1)
	@perl -0pe 's/^ *sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss) [a-z_0-9]+ \([^;]*\);\n//mg' $(NETLIST) > $(BUILD)/$(FOLD_NAME)/in/net.v
	@cp tools/equiv_pads.v $(BUILD)/$(FOLD_NAME)/in/pads.v
	@$(call equiv_stages,$(BUILD)/$(FOLD_NAME)/in/stages)
	@sed -e 's|@LIBS@|$(subst $(eval) ,$(comma) ,$(EQUIV_LIBS))|' -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET)|' tools/equiv.yaml > $(BUILD)/$(FOLD_NAME)/job.yaml
	@$(if $(FOLD_RESET),printf 'reset: {%s: 0}\nreset_cycles: 8\n' $(FOLD_RESET) >> $(BUILD)/$(FOLD_NAME)/job.yaml)
	@$(if $(FOLD_KEYS),printf '%s\n' $(FOLD_KEYS) >> $(BUILD)/$(FOLD_NAME)/job.yaml)
	@cd $(FOLD_DIR) && eqcheck --config job.yaml > $(realpath $(LOGS))/$(FOLD_NAME).log 2>&1 \
	  || (tail -30 $(realpath $(LOGS))/$(FOLD_NAME).log; exit 1)
	@tail -3 $(LOGS)/$(FOLD_NAME).log

# The same proof against release 1.1's RTL, which lacks ECO 2, must fail.
.PHONY: equiv-fold-bad
equiv-fold-bad: $(NETLIST)
	@if $(MAKE) --no-print-directory equiv-fold FOLD_PATCHES=eco/eco1_rtl.patch > $(LOGS)/equiv_fold_bad.log 2>&1; then \
	  cat $(LOGS)/equiv_fold_bad.log; echo "equiv-fold-bad: release 1.1's RTL passed"; exit 1; fi
	@grep "Verdict" $(LOGS)/equiv_fold_bad.log; echo "equiv-fold-bad: fails on release 1.1's RTL, as it must"

# MUTANT EQUIVALENCE
# Each listed mutant of the sign-off's mutant check, applied to the committed
# RTL, against the synthesized netlist of the RTL with test_mode and scan_en
# low and both designs started by chip reset, as the mutant check starts
# them: a proof that it changes no output in functional mode. The TDM outputs
# cleared by the raw datapath reset change tdm_fsync after chip reset, and
# that proof must end in a difference; any other end means that the checker
# did not run as it must. With no mutant listed, that case runs alone.
MUTANT_PATCHES := $(sort $(wildcard tests/mutants/*.patch))
MUTANT_BAD := tests/multicycle/cases/tdm_clear_raw_reset.patch

.PHONY: equiv-mutants
equiv-mutants: $(NETLIST)
	@test -n "$(MUTANT_PATCHES)" || echo "equiv-mutants: no mutant listed in tests/mutants (see its README.rst)"
	@status=0; \
	for patch in $(MUTANT_PATCHES); do \
	  if $(MAKE) --no-print-directory equiv-fold RELEASE_COMMIT=HEAD FOLD_PATCHES=$$patch FOLD_RESET=rst_n > $(LOGS)/equiv_$$(basename $$patch .patch).log 2>&1; \
	  then echo "equiv-mutants: $$patch EQUIVALENT"; \
	  else tail -2 $(LOGS)/equiv_$$(basename $$patch .patch).log; echo "equiv-mutants: $$patch not proved"; status=1; fi; \
	done; \
	if $(MAKE) --no-print-directory equiv-fold RELEASE_COMMIT=HEAD FOLD_PATCHES=$(MUTANT_BAD) FOLD_RESET=rst_n > $(LOGS)/equiv_mutant_bad.log 2>&1; \
	then echo "equiv-mutants: $(MUTANT_BAD) passed, it must fail"; status=1; \
	elif grep -q "Verdict: NOT-EQUIVALENT" $(LOGS)/equiv_mutant_bad.log; \
	then grep "Verdict" $(LOGS)/equiv_mutant_bad.log; echo "equiv-mutants: $(MUTANT_BAD) fails, as it must"; \
	else tail -3 $(LOGS)/equiv_mutant_bad.log; echo "equiv-mutants: $(MUTANT_BAD) ended without a difference, see $(LOGS)/equiv_mutant_bad.log"; status=1; fi; \
	exit $$status

# RELEASE 2.0
# The synthesized netlist against release 2.0's RTL (25d3e41) with test_mode
# and scan_en low, from chip reset held for eight clocks. Reset is needed,
# because 2.0's output clears act at once from any power-up state and 3.0's
# at the next launch edge, and because the gate latches decide what a gated
# register holds. A gate cell stands for the enable of its registers, whose
# setup and hold make report-gate-timing reports; a clear that ends at a
# clock edge does not count at that edge, as the sign-off's recovery check
# times it; and registers without a reset power up alike in both designs.
# 2.0's RTL gets the proof chain's mends first.
EQUIV_RELEASE_COMMIT := 25d3e41
EQUIV_RELEASE_BUDGET ?= 5400
EQUIV_RELEASE_KEYS := 'race: hold' 'clock_gates: as_enables' 'unset_registers: chosen_after_reset'

.PHONY: equiv-release equiv-release-bad
equiv-release: $(NETLIST)
	@$(MAKE) --no-print-directory equiv-fold RELEASE_COMMIT=$(EQUIV_RELEASE_COMMIT) FOLD_PATCHES="$(CHAIN_MENDS)" FOLD_RESET=rst_n \
	  FOLD_KEYS="$(EQUIV_RELEASE_KEYS)" EQUIV_BUDGET=$(EQUIV_RELEASE_BUDGET) FOLD_NAME=equiv_release

# The same proof against 2.0's RTL with one gate's enable changed must fail.
EQUIV_RELEASE_BAD := tests/cases/equiv/gate_enable_changed.patch

equiv-release-bad: $(NETLIST)
	@if $(MAKE) --no-print-directory equiv-fold RELEASE_COMMIT=$(EQUIV_RELEASE_COMMIT) FOLD_PATCHES="$(CHAIN_MENDS) $(EQUIV_RELEASE_BAD)" \
	  FOLD_RESET=rst_n FOLD_KEYS="$(EQUIV_RELEASE_KEYS)" FOLD_NAME=equiv_release_bad > $(LOGS)/equiv_release_bad.log 2>&1; then \
	  cat $(LOGS)/equiv_release_bad.log; echo "equiv-release-bad: the changed gate enable passed"; exit 1; fi
	@grep "Verdict: NOT-EQUIVALENT" $(LOGS)/equiv_release_bad.log || \
	  { tail -5 $(LOGS)/equiv_release_bad.log; echo "equiv-release-bad: no difference found, the proof did not decide"; exit 1; }
	@echo "equiv-release-bad: fails on a changed gate enable, as it must"
