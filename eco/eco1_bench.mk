include tools/bench_tools.mk

ECO1_SRC ?= build/eco1/src
ECO1_OUT ?= build/eco1/bench
ECO1_PATCHES ?= eco/eco1_rtl.patch eco/eco1_tb.patch
ECO1_MODELS = $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/verilog/$(sram).v) \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
ECO1_BENCH = PYTHONPATH=scripts PYTHONDONTWRITEBYTECODE=1 python3 scripts/run_bench.py --simulator '$(SIM_BENCH)' --models $(ECO1_MODELS)

# The role-change run first, then the released runs on the same sources
ECO1_BENCH_RUNS := rolechange relay lastnode master lock stream packet ctrl spi resets workload

.PHONY: eco1-src eco1-bench eco1-bench-base

# RELEASE 1.1 SOURCES
# The patched copy is the one that eco/eco1.mk writes.
eco1-src: $(ECO1)/design.json

# BENCH ON RELEASE 1.1
eco1-bench: eco1-src
	@failed=""; \
	for run in $(ECO1_BENCH_RUNS); do \
	  $(ECO1_BENCH) --source $(ECO1_SRC) --test $$run --out $(ECO1_OUT)/eco1/$$run || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco1-bench: failed:$$failed"; exit 1; fi

# BENCH ON RELEASE 1.0
# The role-change run must catch the stale lock of the released RTL.
eco1-bench-base: eco/eco1_tb.patch
	@$(ECO1_BENCH) --patch eco/eco1_tb.patch --test rolechange --out $(ECO1_OUT)/base --expect-fail
