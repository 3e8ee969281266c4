# RELEASE 1.2 BENCH AND PORT CHECKS
# Since release 1.2 mii_rx_clk leads mii_tx_clk by one ring clock. The MII
# outputs still launch where mii_tx_clk rises, and the host takes them at the
# next rising mii_rx_clk edge: setup over 30 ns, hold at -10 ns.
MULTICYCLE_ECO2_OUT := build/checks-eco2/multicycle
MULTICYCLE_ECO2_NETLIST ?= $(ECO2_FINAL)/$(TOP).v
MULTICYCLE_ECO2_DEF ?= $(ECO2_FINAL)/$(TOP).def
MULTICYCLE_ECO2_SPEF_DIR ?= build/signoff/$(TOP)_eco2/parasitics
MULTICYCLE_ECO2_PHASES := 0 1 2 3
ECO2_BENCH_RUNS = $(ECO1_BENCH_RUNS)

# The lines of the MII output exceptions in the ECO's constraints
MULTICYCLE_ECO2_MII_LINES = mii_ports.sdc:$(shell grep -n '^set_multicycle_path.*-to \[get_clocks mii_rx_clk\]' \
  $(ECO2_SDC_DIR)/mii_ports.sdc | cut -d: -f1 | paste -sd, -)

# A line break between recipe lines
define newline


endef

# PORT PHASES IN SIMULATION
MULTICYCLE_ECO2_PHASE = --mii-rx-lead 1 --mii-output-lines $(MULTICYCLE_ECO2_MII_LINES)
MULTICYCLE_ECO2_PORTS = $(CHECK_PYTHON) scripts/check_multicycle_ports.py --out $(MULTICYCLE_ECO2_OUT)
MULTICYCLE_ECO2_RTL = $(MULTICYCLE_ECO2_PORTS) --simulator '$(SIM_BENCH)' --models $(MULTICYCLE_SRAM_MODELS)
MULTICYCLE_ECO2_ROUTED = $(MULTICYCLE_ECO2_PORTS) --simulator '$(SIM4)' --models $(CHECK_MODELS) \
  --netlist $(MULTICYCLE_ECO2_NETLIST) --design $(ECO2)/design.json $(MULTICYCLE_ECO2_PHASE)

MULTICYCLE_ECO2_RTL_RUN = $(MULTICYCLE_ECO2_RTL) $(MULTICYCLE_ECO2_PHASE) --design $(ECO2)/design.json --label rtl \
  --tests $(ECO2_BENCH_RUNS)
MULTICYCLE_ECO2_ROUTED_RUN = $(MULTICYCLE_ECO2_ROUTED) --label routed --tests $(MULTICYCLE_NETLIST_TESTS)

# $(1): design description, $(2): label, $(3): phase, $(4): MII phase options
MULTICYCLE_ECO2_PROBE = $(MULTICYCLE_ECO2_RTL) $(4) --design $(1) --label $(2) --tests $(MULTICYCLE_PROBE_TESTS) \
  --probe tests/multicycle/dp_reset_probe.sv --probe-phase $(3)

# In the routed netlist the probe holds the D pin of the datapath reset flop
# low, where the RTL probe forces the register bit that drives it.
MULTICYCLE_ECO2_ROUTED_PROBE = $(MULTICYCLE_ECO2_ROUTED) --label routed_dp_reset_$(1) --tests $(MULTICYCLE_PROBE_TESTS) \
  --probe tests/multicycle/dp_reset_probe_netlist.sv --probe-phase $(1)

# PORT AND SYNCHRONIZER TIMING
# The sessions of tests/multicycle.mk on the 1.2 layout at both corners, with
# the ECO's constraints and the release's MII output spans.
MULTICYCLE_ECO2_TIMING = MULTICYCLE_CORNER=$(1) MULTICYCLE_LIBS="$(clock_libs_$(1))" \
  MULTICYCLE_SPEF=$(abspath $(MULTICYCLE_ECO2_SPEF_DIR)/$(1).spef) MULTICYCLE_DEF=$(abspath $(MULTICYCLE_ECO2_DEF)) \
  MULTICYCLE_LEFS="$(CHECK_LEFS)"

define multicycle_eco2_ports
$(foreach corner,$(MULTICYCLE_CORNERS),$(call MULTICYCLE_ECO2_TIMING,$(corner)) MULTICYCLE_SDC=$(ECO2_SDC_DIR)/func.sdc \
  MULTICYCLE_MII_SETUP_SPAN=30 MULTICYCLE_MII_HOLD_RELATION=-10 MULTICYCLE_MII_OUTPUT_LINES=$(MULTICYCLE_ECO2_MII_LINES) \
  openroad -exit -no_splash -threads 4 scripts/check_port_timing.tcl > $(MULTICYCLE_ECO2_OUT)/port_timing_$(corner).log 2>&1 \
  || status=1; \
  grep "^PORT_SETTINGS\|^PORT_PATHS\|^CHECK" $(MULTICYCLE_ECO2_OUT)/port_timing_$(corner).log || \
  { echo "CHECK port_timing $(corner) FAIL: cannot run, see $(MULTICYCLE_ECO2_OUT)/port_timing_$(corner).log"; status=1; };)
endef

# The synchronizer script copies constraints/ of its working folder and takes
# the exception's pins from one bracketed command. It runs in a folder of its
# own that holds the ECO's constraints, where the exception's $sync_data_pins
# is written [set sync_data_pins], the same list.
MULTICYCLE_ECO2_SYNC_DIR := $(MULTICYCLE_ECO2_OUT)/sync_constraints
MULTICYCLE_ECO2_SYNC_LINE := set_false_path -hold -to [set sync_data_pins]

define multicycle_eco2_sync
rm -rf $(MULTICYCLE_ECO2_SYNC_DIR); mkdir -p $(MULTICYCLE_ECO2_SYNC_DIR)/constraints; \
cp $(ECO2_SDC) $(MULTICYCLE_ECO2_SYNC_DIR)/constraints/; \
sed -i 's/^set_false_path -hold -to \$$sync_data_pins$$/$(MULTICYCLE_ECO2_SYNC_LINE)/' \
  $(MULTICYCLE_ECO2_SYNC_DIR)/constraints/crossings.sdc; \
line=$$(grep -nxF '$(MULTICYCLE_ECO2_SYNC_LINE)' $(MULTICYCLE_ECO2_SYNC_DIR)/constraints/crossings.sdc | cut -d: -f1); \
if [ -z "$$line" ]; then echo "CHECK sync_hold FAIL: cannot run, no synchronizer exception in $(ECO2_SDC_DIR)/crossings.sdc"; \
  status=1; fi; \
$(foreach corner,$(MULTICYCLE_CORNERS),[ -z "$$line" ] || (cd $(MULTICYCLE_ECO2_SYNC_DIR) && $(call MULTICYCLE_ECO2_TIMING,$(corner)) \
  SYNC_SDC=constraints/crossings.sdc SYNC_LINE=$$line SYNC_MODE_SDC=constraints/func.sdc \
  SYNC_COPY=$(abspath $(MULTICYCLE_ECO2_OUT))/sync_$(corner) SYNC_ASYNC_PORTS="us_sd ds_sd rst_n" \
  openroad -exit -no_splash -threads 4 $(abspath scripts/check_sync_hold.tcl)) \
  > $(MULTICYCLE_ECO2_OUT)/sync_hold_$(corner).log 2>&1 || status=1; \
  [ -z "$$line" ] || grep "^SYNC_HOLD\|^CHECK" $(MULTICYCLE_ECO2_OUT)/sync_hold_$(corner).log || \
  { echo "CHECK sync_hold $(corner) FAIL: cannot run, see $(MULTICYCLE_ECO2_OUT)/sync_hold_$(corner).log"; status=1; };)
endef

.PHONY: eco2-bench eco2-bench-base check-multicycle-eco2 check-multicycle-eco2-on-1.1 check-multicycle-eco2-rtl \
  check-multicycle-eco2-routed check-multicycle-eco2-probe check-multicycle-eco2-routed-probe check-multicycle-eco2-ports \
  check-multicycle-eco2-sync

# BENCH ON RELEASE 1.2
eco2-bench: $(ECO2)/design.json
	@failed=""; \
	for run in $(ECO2_BENCH_RUNS); do \
	  $(ECO1_BENCH) --source $(ECO2_SRC) --test $$run --out $(MULTICYCLE_ECO2_OUT)/bench/$$run || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco2-bench: failed:$$failed"; exit 1; fi

# The 1.2 bench on the 1.1 sources: every run must stop at the MII clock
# phase assertion.
eco2-bench-base: CHECKS_OUT := $(MULTICYCLE_ECO2_OUT)
eco2-bench-base: $(ECO1)/design.json
	$(foreach run,$(ECO2_BENCH_RUNS),$(call expect_fail,$@-$(run),$(ECO1_BENCH) --source $(ECO1_SRC) \
	  --patch eco/eco2_tb.patch --test $(run) --out $(MULTICYCLE_ECO2_OUT)/bench_base/$(run))$(newline) \
	  @grep -q "does not follow mii_rx_clk" $(MULTICYCLE_ECO2_OUT)/$@-$(run).log || \
	  { echo "$@-$(run): failed without the MII clock phase assertion"; exit 1; }$(newline))

# MONITOR, PROBE AND TIMING ON RELEASE 1.2
check-multicycle-eco2-rtl: $(ECO2)/design.json $(ECO2_SDC_DIR)/func.sdc
	@$(MULTICYCLE_ECO2_RTL_RUN)

check-multicycle-eco2-routed: $(ECO2)/design.json $(ECO2_SDC_DIR)/func.sdc
	@$(MULTICYCLE_ECO2_ROUTED_RUN)

# The datapath reset at each ring clock edge of an MII period
check-multicycle-eco2-probe: $(ECO2)/design.json $(ECO2_SDC_DIR)/func.sdc
	@status=0; \
	$(foreach phase,$(MULTICYCLE_ECO2_PHASES),$(call MULTICYCLE_ECO2_PROBE,$(ECO2)/design.json,dp_reset_$(phase),$(phase),$(MULTICYCLE_ECO2_PHASE)) \
	  || status=1;) \
	exit $$status

check-multicycle-eco2-routed-probe: $(ECO2)/design.json $(ECO2_SDC_DIR)/func.sdc
	@status=0; \
	$(foreach phase,$(MULTICYCLE_ECO2_PHASES),$(call MULTICYCLE_ECO2_ROUTED_PROBE,$(phase)) || status=1;) \
	exit $$status

check-multicycle-eco2-ports: $(ECO2_SDC_DIR)/func.sdc
	@mkdir -p $(MULTICYCLE_ECO2_OUT)
	@status=0; $(multicycle_eco2_ports) exit $$status

check-multicycle-eco2-sync: $(ECO2_SDC_DIR)/func.sdc
	@mkdir -p $(MULTICYCLE_ECO2_OUT)
	@status=0; $(multicycle_eco2_sync) exit $$status

# Every part runs, and any failure fails the target.
check-multicycle-eco2: $(ECO2)/design.json $(ECO2_SDC_DIR)/func.sdc
	@mkdir -p $(MULTICYCLE_ECO2_OUT)
	@status=0; \
	$(MULTICYCLE_ECO2_RTL_RUN) || status=1; \
	$(MULTICYCLE_ECO2_ROUTED_RUN) || status=1; \
	$(foreach phase,$(MULTICYCLE_ECO2_PHASES),$(call MULTICYCLE_ECO2_PROBE,$(ECO2)/design.json,dp_reset_$(phase),$(phase),$(MULTICYCLE_ECO2_PHASE)) \
	  || status=1;) \
	$(foreach phase,$(MULTICYCLE_ECO2_PHASES),$(call MULTICYCLE_ECO2_ROUTED_PROBE,$(phase)) || status=1;) \
	$(multicycle_eco2_ports) \
	$(multicycle_eco2_sync) \
	exit $$status

# THE SAME SETTINGS ON RELEASE 1.1
# The monitor and the probe in the 1.2 phase must fail on the 1.1 RTL. The
# probe must also fail there in the 1.1 phase, through the output changes
# alone, at every phase, and the routed probe on the 1.1 routed netlist at
# one. The port timing with the 1.2 spans must fail on the 1.1 layout and
# constraints, whose MII outputs are timed over 40 ns.
MULTICYCLE_ECO1_SPEF_DIR ?= build/signoff/$(TOP)_eco1/parasitics

check-multicycle-eco2-on-1.1: CHECKS_OUT := $(MULTICYCLE_ECO2_OUT)
check-multicycle-eco2-on-1.1: $(ECO1)/design.json $(ECO2_SDC_DIR)/func.sdc
	@mkdir -p $(MULTICYCLE_ECO2_OUT)
	$(call expect_fail,$@-ports,MULTICYCLE_CORNER=slow_1p08V_125C MULTICYCLE_LIBS="$(clock_libs_slow_1p08V_125C)" \
	  MULTICYCLE_SPEF=$(MULTICYCLE_ECO1_SPEF_DIR)/slow_1p08V_125C.spef MULTICYCLE_DEF=$(ECO1_FINAL)/$(TOP).def \
	  MULTICYCLE_LEFS="$(CHECK_LEFS)" MULTICYCLE_SDC=constraints/func.sdc MULTICYCLE_MII_SETUP_SPAN=30 \
	  MULTICYCLE_MII_HOLD_RELATION=-10 openroad -exit -no_splash -threads 4 scripts/check_port_timing.tcl)
	$(call expect_fail,$@-monitor,$(MULTICYCLE_ECO2_RTL) $(MULTICYCLE_ECO2_PHASE) --design $(ECO1)/design.json \
	  --label on_1.1 --tests $(MULTICYCLE_NETLIST_TESTS))
	$(foreach phase,$(MULTICYCLE_ECO2_PHASES),$(call expect_fail,$@-probe-$(phase),$(call MULTICYCLE_ECO2_PROBE,$(ECO1)/design.json,on_1.1_dp_reset_$(phase),$(phase),$(MULTICYCLE_ECO2_PHASE)))$(newline))
	$(foreach phase,$(MULTICYCLE_ECO2_PHASES),$(call expect_fail,$@-probe-own-phase-$(phase),$(call MULTICYCLE_ECO2_PROBE,$(ECO1)/design.json,on_1.1_own_phase_dp_reset_$(phase),$(phase),--mii-rx-lead 0))$(newline) \
	  @grep -q "^CHECK multicycle_ports .*misses in .*_outputs" $(MULTICYCLE_ECO2_OUT)/$@-probe-own-phase-$(phase).log || \
	  { echo "$@-probe-own-phase-$(phase): failed without an output miss"; exit 1; }$(newline))
	$(call expect_fail,$@-routed-probe-own-phase-0,$(MULTICYCLE_ECO2_PORTS) --simulator '$(SIM4)' --models $(CHECK_MODELS) \
	  --netlist $(ECO1_FINAL)/$(TOP).v --design $(ECO1)/design.json --label on_1.1_routed_own_phase_dp_reset_0 \
	  --tests $(MULTICYCLE_PROBE_TESTS) --probe tests/multicycle/dp_reset_probe_netlist.sv --probe-phase 0)
	@grep -q "^CHECK multicycle_ports .*misses in .*_outputs" $(MULTICYCLE_ECO2_OUT)/$@-routed-probe-own-phase-0.log || \
	  { echo "$@-routed-probe-own-phase-0: failed without an output miss"; exit 1; }
