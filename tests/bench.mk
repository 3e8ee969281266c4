# CHIP TESTBENCH IN THE TEAM SIMULATOR
# Every run of design.json, one at a time, with the SRAMs' behavioural models;
# sign-off runs the same bench in its own simulator.
BENCH_OUT ?= build/checks/bench
BENCH_RUNS := $(shell sed -n 's/^ *"+test=\([a-z_]*\)",*$$/\1/p' design.json)
BENCH_MODELS = $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/verilog/$(sram).v) \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
BENCH = PYTHONPATH=scripts PYTHONDONTWRITEBYTECODE=1 python3 scripts/run_bench.py --simulator '$(SIM_BENCH)' \
  --models $(BENCH_MODELS)

.PHONY: bench
bench:
	@test -n "$(BENCH_RUNS)" || { echo "bench: no runs in design.json"; exit 1; }
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	  $(BENCH) --source . --test $$run --out $(BENCH_OUT)/$$run || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "bench: failed:$$failed"; exit 1; fi

# DATAPATH RESET UNDER TRAFFIC
# The dpreset run must fail with the TDM outputs cleared by the raw datapath
# reset at any ring clock, with no retiming flop, and with the datapath reset
# on the reset pins of the TDM and MII output flops. The phase check binds a monitor
# into the RTL and asks that the run's resets land at all eight ring clocks of
# a TDM bit; the resets run, which has one, fails it.
BENCH_DP_RESET_BAD := tests/multicycle/cases/tdm_clear_raw_reset.patch tests/cases/bench/output_clear_direct.patch
DP_RESET_PHASES = $(BENCH) --test $(1) --extra tests/bench/dp_reset_phases.sv --out $(BENCH_OUT)/phases_$(1) > /dev/null; \
  python3 scripts/check_dp_reset_phases.py --log $(BENCH_OUT)/phases_$(1)/simulation.log

.PHONY: bench-dpreset-bad check-dpreset-phases check-dpreset-phases-bad

bench-dpreset-bad:
	@status=0; \
	for patch in $(BENCH_DP_RESET_BAD); do \
	  $(BENCH) --source . --test dpreset --patch $$patch --expect-fail --out $(BENCH_OUT)/bad_$$(basename $$patch .patch) || status=1; \
	done; \
	exit $$status

check-dpreset-phases:
	@$(call DP_RESET_PHASES,dpreset)

check-dpreset-phases-bad:
	$(call expect_fail,$@,$(call DP_RESET_PHASES,resets))

# BODIES OF RELEASE 3.1
# The stream run goes on to the lane body and the ctrl run to the counter
# body. With a partial source word of port 3 that also writes lane 3, the
# stream run must fail at the lane 3 position of each of the lane body's five
# partial words. With mutant 28 of the sign-off's draw, which swaps the clear
# and the count of COUNT[18], the ctrl run must fail on the counter body's
# first read after its clear. A failure without these messages does not
# count, since a run that stops early, or a run name that no longer exists,
# also fails. With the ring receiver's bypass mend taken out, the packet
# run must fail on the first cut's count.
BENCH_LANE3_POSITIONS := 207 211 215 223 227

.PHONY: bench-tdmlanes-bad bench-ctlcount-bad bench-bypasscut-bad

bench-tdmlanes-bad:
	@$(BENCH) --source . --test stream --patch tests/cases/bench/tdmlanes_lane3_mask.patch \
	  $(foreach position,$(BENCH_LANE3_POSITIONS),--expect-message 'direction forward, position $(position) ') \
	  --out $(BENCH_OUT)/bad_tdmlanes_lane3_mask

bench-ctlcount-bad:
	@$(BENCH) --source . --test ctrl --patch tests/cases/bench/ctlcount_mutant_28.patch \
	  --expect-message 'COUNT[18] = 1, expected 0 to 0' --out $(BENCH_OUT)/bad_ctlcount_mutant_28

bench-bypasscut-bad:
	@$(BENCH) --source . --test packet --patch tests/cases/bench/bypasscut_unmended.patch \
	  --expect-message 'COUNT[13] = 0, expected 1 to 1' --expect-message 'cut 1: IRQ_STATUS 00, expected the error bit' \
	  --out $(BENCH_OUT)/bad_bypasscut_unmended

# ROUTED NETLIST
# Every run on the routed netlist in the team simulator, watched by the
# multicycle check's port monitor; sign-off's gate-level runs use its own
# simulator.
.PHONY: bench-netlist
bench-netlist:
	@test -n "$(BENCH_RUNS)" || { echo "bench: no runs in design.json"; exit 1; }
	@$(MULTICYCLE_ROUTED) --label routed_all --tests $(BENCH_RUNS)
