include tools/bench_tools.mk

MULTICYCLE_OUT ?= $(CHECKS_OUT)/multicycle
MULTICYCLE_NETLIST ?= $(BUILD)/final/$(TOP).v
MULTICYCLE_CORNERS := slow_1p08V_125C fast_1p32V_m40C
MULTICYCLE_RTL_TESTS := relay lastnode master lock stream packet ctrl spi resets workload rolechange dpreset
MULTICYCLE_NETLIST_TESTS := packet stream
MULTICYCLE_PROBE_TESTS := packet stream
MULTICYCLE_PROBE_PHASES := 0 1 2 3
MULTICYCLE_SRAM_MODELS = $(foreach sram,$(CHECK_SRAMS),$(KIT)/sg13g2_sram/verilog/$(sram).v) \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# PORT PHASES IN SIMULATION
# The chip testbench runs with a monitor bound into the chip. MII and TDM
# samplers may load only at the edge where their divided clock rises. The
# MII outputs may change only at the edge where mii_tx_clk rises, one ring
# clock after the rising mii_rx_clk edge, and the TDM outputs where tdm_bclk
# falls. The RTL runs in the chip bench's simulator setting, the routed
# netlist from an unknown state with the kit's cell models.
MULTICYCLE_MII_LINES = mii_ports.sdc:$(shell grep -n '^set_multicycle_path.*-to \[get_clocks mii_rx_clk\]' \
  constraints/mii_ports.sdc | cut -d: -f1 | paste -sd, -)
MULTICYCLE_PHASE = --mii-rx-lead 1 --mii-output-lines $(MULTICYCLE_MII_LINES)
MULTICYCLE_PORTS = $(CHECK_PYTHON) scripts/check_multicycle_ports.py --out $(MULTICYCLE_OUT)
MULTICYCLE_RTL = $(MULTICYCLE_PORTS) --simulator '$(SIM_BENCH)' --models $(MULTICYCLE_SRAM_MODELS) $(MULTICYCLE_PHASE)
MULTICYCLE_ROUTED = $(MULTICYCLE_PORTS) --simulator '$(SIM4)' --models $(CHECK_MODELS) --netlist $(MULTICYCLE_NETLIST) \
  $(MULTICYCLE_PHASE)

# PORT AND SYNCHRONIZER TIMING
# Both on the routed DEF with the sign-off run's parasitics, at the slow and
# fast corners. The MII outputs are timed over 30 ns for setup and at -10 ns
# for hold. The synchronizer check reads the functional constraints with the
# exception's line left out. us_sd, ds_sd and rst_n are asynchronous in
# Easelo-RNC interface, section Ports.
SYNC_SDC ?= constraints/crossings.sdc
SYNC_LINE = $(shell grep -n '^set_false_path -hold -to \$$sync_data_pins$$' $(SYNC_SDC) | cut -d: -f1)
MULTICYCLE_TIMING = MULTICYCLE_CORNER=$(1) MULTICYCLE_LIBS="$(clock_libs_$(1))" MULTICYCLE_SPEF=$(CLOCK_SPEF_DIR)/$(1).spef \
  MULTICYCLE_DEF=$(CLOCK_DEF) MULTICYCLE_LEFS="$(CHECK_LEFS)" MULTICYCLE_SDC=$(2) \
  MULTICYCLE_MII_SETUP_SPAN=30 MULTICYCLE_MII_HOLD_RELATION=-10 MULTICYCLE_MII_OUTPUT_LINES=$(MULTICYCLE_MII_LINES) \
  SYNC_SDC=$(3) SYNC_LINE=$(SYNC_LINE) SYNC_MODE_SDC=constraints/func.sdc SYNC_COPY=$(MULTICYCLE_OUT)/sync_$(1) \
  SYNC_ASYNC_PORTS="us_sd ds_sd rst_n" $(5) openroad -exit -no_splash -threads 4 $(4)

# $(1): corner, $(2): constraints, $(3): the synchronizer exception's file,
# $(4): script, $(5): further settings
# One session for each corner, whose result lines are shown; a failure, or a
# session without its end line, sets status.
define multicycle_sessions
$(foreach corner,$(MULTICYCLE_CORNERS),$(call MULTICYCLE_TIMING,$(corner),$(2),$(3),$(4)) \
  > $(MULTICYCLE_OUT)/$(1)_$(corner).log 2>&1 || status=1; \
  grep "^PORT_SETTINGS\|^PORT_PATHS\|^SYNC_HOLD\|^CHECK" $(MULTICYCLE_OUT)/$(1)_$(corner).log || \
  { echo "CHECK $(1) $(corner) FAIL: cannot run, see $(MULTICYCLE_OUT)/$(1)_$(corner).log"; status=1; };)
endef

MULTICYCLE_RTL_RUN = $(MULTICYCLE_RTL) --label rtl --tests $(MULTICYCLE_RTL_TESTS)
MULTICYCLE_ROUTED_RUN = $(MULTICYCLE_ROUTED) --label routed --tests $(MULTICYCLE_NETLIST_TESTS)
MULTICYCLE_PORT_SESSIONS = $(call multicycle_sessions,port_timing,constraints/func.sdc,$(SYNC_SDC),scripts/check_port_timing.tcl)
MULTICYCLE_SYNC_SESSIONS = $(call multicycle_sessions,sync_hold,constraints/func.sdc,$(SYNC_SDC),scripts/check_sync_hold.tcl)

# DATAPATH RESET PROBE
# A datapath reset set at each ring clock edge of an MII period, while a
# frame leaves on MII (packet) or a high bit on TDM (stream). The outputs must
# clear only at their launch edges. In the routed netlist the probe holds the
# D pin of the datapath reset flop low, where the RTL probe forces the
# register bit that drives it.
MULTICYCLE_PROBE = $(MULTICYCLE_RTL) --label dp_reset_$(1) --tests $(MULTICYCLE_PROBE_TESTS) \
  --probe tests/multicycle/dp_reset_probe.sv --probe-phase $(1)
MULTICYCLE_ROUTED_PROBE = $(MULTICYCLE_ROUTED) --label routed_dp_reset_$(1) --tests $(MULTICYCLE_PROBE_TESTS) \
  --probe tests/multicycle/dp_reset_probe_netlist.sv --probe-phase $(1)
MULTICYCLE_PROBES = $(foreach phase,$(MULTICYCLE_PROBE_PHASES),$(call MULTICYCLE_PROBE,$(phase)) || status=1;)
MULTICYCLE_ROUTED_PROBES = $(foreach phase,$(MULTICYCLE_PROBE_PHASES),$(call MULTICYCLE_ROUTED_PROBE,$(phase)) || status=1;)

.PHONY: check-multicycle check-multicycle-bad check-multicycle-rtl check-multicycle-routed check-multicycle-ports \
  check-multicycle-sync check-multicycle-probe check-multicycle-routed-probe

check-multicycle-rtl:
	@$(MULTICYCLE_RTL_RUN)

check-multicycle-routed:
	@$(MULTICYCLE_ROUTED_RUN)

check-multicycle-probe:
	@status=0; $(MULTICYCLE_PROBES) exit $$status

check-multicycle-routed-probe:
	@status=0; $(MULTICYCLE_ROUTED_PROBES) exit $$status

check-multicycle-ports:
	@mkdir -p $(MULTICYCLE_OUT)
	@status=0; $(MULTICYCLE_PORT_SESSIONS) exit $$status

check-multicycle-sync:
	@mkdir -p $(MULTICYCLE_OUT)
	@status=0; $(MULTICYCLE_SYNC_SESSIONS) exit $$status

# All ten exceptions and the probe; every part runs, and any failure fails
# the target.
check-multicycle:
	@mkdir -p $(MULTICYCLE_OUT)
	@status=0; \
	$(MULTICYCLE_RTL_RUN) || status=1; \
	$(MULTICYCLE_ROUTED_RUN) || status=1; \
	$(MULTICYCLE_PROBES) \
	$(MULTICYCLE_ROUTED_PROBES) \
	$(MULTICYCLE_PORT_SESSIONS) \
	$(MULTICYCLE_SYNC_SESSIONS) \
	exit $$status

# Bad inputs: the RTL with each sampler or output enable one clock late, the
# TDM outputs cleared by the raw datapath reset at any ring clock, the netlist
# with an MII sampler past its enable, the constraints with the MII input
# setup at five clocks, the MII outputs timed over 40 ns from the launch, and
# the synchronizer exception on the data pins of both stages; each must fail.
# The clear case runs the probe at phase 1, because at phase 0 the reset
# reaches the clear one ring clock before a falling tdm_bclk edge, where a
# clear at any ring clock still lands on the edge.
MULTICYCLE_PATCH = $(MULTICYCLE_RTL) --label $(1) --tests $(2) --patch tests/multicycle/cases/$(1).patch

check-multicycle-bad:
	$(call expect_fail,$@-mii-sample,$(call MULTICYCLE_PATCH,mii_sample_late,packet))
	$(call expect_fail,$@-mii-output,$(call MULTICYCLE_PATCH,mii_output_late,packet))
	$(call expect_fail,$@-tdm-sample,$(call MULTICYCLE_PATCH,tdm_sample_late,stream))
	$(call expect_fail,$@-tdm-output,$(call MULTICYCLE_PATCH,tdm_output_late,stream))
	$(call expect_fail,$@-tdm-clear,$(MULTICYCLE_RTL) --label tdm_clear_raw_reset --tests stream \
	  --probe tests/multicycle/dp_reset_probe.sv --probe-phase 1 --patch tests/multicycle/cases/tdm_clear_raw_reset.patch)
	@grep -q "misses in tdm_outputs" $(CHECKS_OUT)/$@-tdm-clear.log || \
	  { echo "$@-tdm-clear: failed without a TDM output miss"; exit 1; }
	$(call expect_fail,$@-routed,$(MULTICYCLE_ROUTED) --label routed_every_edge --tests packet \
	  --tie tests/multicycle/cases/mii_sampler_every_edge.txt)
	@mkdir -p $(MULTICYCLE_OUT)
	$(call expect_fail,$@-ports,$(call MULTICYCLE_TIMING,slow_1p08V_125C,tests/multicycle/cases/mii_setup_five.sdc,$(SYNC_SDC),scripts/check_port_timing.tcl))
	$(call expect_fail,$@-mii-span,$(call MULTICYCLE_TIMING,slow_1p08V_125C,constraints/func.sdc,$(SYNC_SDC),scripts/check_port_timing.tcl,\
	  MULTICYCLE_MII_SETUP_SPAN=40 MULTICYCLE_MII_HOLD_RELATION=0))
	$(call expect_fail,$@-sync,$(call MULTICYCLE_TIMING,fast_1p32V_m40C,constraints/func.sdc,tests/multicycle/cases/second_stages.sdc,scripts/check_sync_hold.tcl,\
	  SYNC_LINE=$(shell grep -n '^set_false_path -hold -to \[get_pins' tests/multicycle/cases/second_stages.sdc | cut -d: -f1)))
