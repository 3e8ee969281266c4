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
