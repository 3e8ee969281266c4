# CLOCK GATE TRIAL
# The RTL with rnc_clock_gate made a wire, so that each gated group is an
# enable register again and synthesis infers its gate on GATE_TRIAL_CELL.
# The connection table keeps its gate cells, as the forwarded clocks do,
# because its entries have no load condition of their own and would
# otherwise load in every clock.
GATE_TRIAL ?= build/gate_trial
GATE_TRIAL_CELL ?= sg13g2_lgcp_1
GATE_TRIAL_RTL := $(GATE_TRIAL)/rtl
GATE_TRIAL_SYNTH := $(GATE_TRIAL)/synth
GATE_TRIAL_LOGS := $(GATE_TRIAL)/logs
GATE_TRIAL_FILES := $(patsubst rtl/%,$(GATE_TRIAL_RTL)/%,$(RTL)) $(GATE_TRIAL_RTL)/rnc_clock_gate_cell.sv
GATE_KEPT := rnc_clock_reset.sv:2 rnc_stream_table.sv:1
GATE_FIGURES = PYTHONDONTWRITEBYTECODE=1 python3 tools/gate_figures.py --lib $(firstword $(SLOW_LIBS))

.PHONY: gate-trial gate-trial-rtl gate-trial-synth gate-trial-figures gate-trial-equiv

gate-trial: gate-trial-figures gate-trial-equiv

# TRIAL RTL
gate-trial-rtl: $(RTL)
	@rm -rf $(GATE_TRIAL_RTL)
	@mkdir -p $(GATE_TRIAL_RTL)
	@cp $(RTL) $(GATE_TRIAL_RTL)
	@sed 's/^module rnc_clock_gate (/module rnc_clock_gate_cell (/' rtl/rnc_clock_gate.sv > $(GATE_TRIAL_RTL)/rnc_clock_gate_cell.sv
	@perl -0pi -e 's/^  sg13g2_slgcp_1 u_cell \(.*?\);\n/  assign gclk = clk;\n/ms' $(GATE_TRIAL_RTL)/rnc_clock_gate.sv
	@grep -q "^  assign gclk = clk;" $(GATE_TRIAL_RTL)/rnc_clock_gate.sv && ! grep -q "sg13g2_" $(GATE_TRIAL_RTL)/rnc_clock_gate.sv \
	  || { echo "gate trial: rnc_clock_gate.sv did not become a wire"; exit 1; }
	@for kept in $(GATE_KEPT); do \
	  file=$(GATE_TRIAL_RTL)/$${kept%:*}; \
	  sed -i -E 's/^( +)rnc_clock_gate (u_(us|ds)_tx_clk_gate|u_gate) \(/\1rnc_clock_gate_cell \2 (/' $$file; \
	  test "$$(grep -c '^ *rnc_clock_gate_cell u_' $$file)" = "$${kept#*:}" \
	    || { echo "gate trial: $$file does not keep $${kept#*:} gate cells"; exit 1; }; \
	done
	@echo "gate trial: RTL in $(GATE_TRIAL_RTL), $$(cat $(GATE_TRIAL_RTL)/*.sv | grep -c '^ *rnc_clock_gate u_') gate instances made wires"

# SYNTHESIS
gate-trial-synth: gate-trial-rtl
	@mkdir -p $(GATE_TRIAL_SYNTH) $(GATE_TRIAL_LOGS)
	@echo "gate trial: synthesis with inferred gates on $(GATE_TRIAL_CELL)"
	@start=$$(date +%s); \
	SYNTH_DIR=$(GATE_TRIAL_SYNTH) GATE_CELL=$(GATE_TRIAL_CELL) RTL_FILES="$(GATE_TRIAL_FILES)" \
	  gatesyn tools/gate_trial.tcl > $(GATE_TRIAL_LOGS)/synth.log 2>&1 || { tail -20 $(GATE_TRIAL_LOGS)/synth.log; exit 1; }; \
	echo "gate trial: synthesis took $$(( $$(date +%s) - start )) s"
	@grep -h "SEQ-011" $(GATE_TRIAL_LOGS)/synth.log

# FIGURES
# The committed RTL's figures come from the ordinary synthesis in BUILD.
gate-trial-figures: gate-trial-synth $(NETLIST)
	@$(GATE_FIGURES) --label "trial, gates inferred on $(GATE_TRIAL_CELL)" --netlist $(GATE_TRIAL_SYNTH)/$(TOP).v \
	  --log $(GATE_TRIAL_LOGS)/synth.log --reference $(NETLIST) | tee $(GATE_TRIAL)/figures.txt
	@$(GATE_FIGURES) --label "committed RTL" --netlist $(NETLIST) --log $(LOGS)/synth.log | tee -a $(GATE_TRIAL)/figures.txt

# EQUIVALENCE
# The trial RTL against its own netlist, as in the equiv target. The stages
# name the pads too, so they get the same wire models and lose the supply
# pads, or the checker leaves them out. The keys that the hints ask for (an
# inferred gate stands for the enable it was made from) go into the job.
gate-trial-equiv: gate-trial-synth
	@rm -rf $(GATE_TRIAL)/equiv
	@mkdir -p $(GATE_TRIAL)/equiv/in
	@echo "gate trial: equivalence of the trial RTL and its netlist"
	@gatesyn ref --top $(TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) -o $(GATE_TRIAL)/equiv/in/ref.v \
	  $(GATE_TRIAL_FILES) tools/equiv_pads.v > $(GATE_TRIAL_LOGS)/equiv_ref.log 2>&1 \
	  || { tail -20 $(GATE_TRIAL_LOGS)/equiv_ref.log; exit 1; }
	@perl -0pe 's/^ *sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss) [a-z_0-9]+ \([^;]*\);\n//mg' $(GATE_TRIAL_SYNTH)/$(TOP).v > $(GATE_TRIAL)/equiv/in/net.v
	@cp tools/equiv_pads.v $(GATE_TRIAL)/equiv/in/pads.v
	@cp -r $(GATE_TRIAL_SYNTH)/hints $(GATE_TRIAL)/equiv/in/stages
	@for stage in $(GATE_TRIAL)/equiv/in/stages/*.v; do \
	  sed -i -E '/^ *sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss) [a-z_0-9]+ \(\);$$/d' $$stage && cat tools/equiv_pads.v >> $$stage || exit 1; \
	done
	@sed -e 's|@LIBS@|$(subst $(eval) ,$(comma) ,$(EQUIV_LIBS))|' -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(THREADS)|' \
	  -e 's|@BUDGET@|$(EQUIV_BUDGET)|' tools/equiv.yaml > $(GATE_TRIAL)/equiv/job.yaml
	@sed -n 's/^# the job needs //p' $(GATE_TRIAL_SYNTH)/hints/hints.lec >> $(GATE_TRIAL)/equiv/job.yaml
	@start=$$(date +%s); status=0; \
	cd $$(realpath $(GATE_TRIAL))/equiv && eqcheck --config job.yaml > ../logs/equiv.log 2>&1 || status=$$?; \
	echo "gate trial: eqcheck exit $$status after $$(( $$(date +%s) - start )) s"; \
	test ! -f eqcheck_report.json || python3 -c 'import json; print("gate trial: hints:", json.load(open("eqcheck_report.json"))["hints"][:200])'; \
	grep -h "Verdict" ../logs/equiv.log || tail -5 ../logs/equiv.log; \
	exit $$status
