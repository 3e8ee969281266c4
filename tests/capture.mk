# CAPTURE OUTPUTS
# The capture constraints give the test outputs five ring clock periods after
# the capture edge. The bench runs capture cycles at the tester's timing on
# the routed netlist, and every output must change only at a rising ring_clk
# edge and still hold the capture edge's value at the first shift strobe.
CAPTURE_NETLIST ?= $(BUILD)/final/$(TOP).v
CAPTURE_OUT ?= $(CHECKS_OUT)/capture
CAPTURE = $(CHECK_PYTHON) scripts/check_capture.py --simulator '$(SIM4)' --models $(CHECK_MODELS) \
  --netlist $(CAPTURE_NETLIST) --chains $(CHAIN_LIST) --out $(CAPTURE_OUT)

.PHONY: check-capture check-capture-bad
check-capture:
	@$(CAPTURE) --label routed

# One netlist with an input on a scan output mux, and one stimulus with a
# second ring_clk pulse 10 ns after the capture edge; each must fail.
check-capture-bad:
	$(call expect_fail,$@-netlist,$(CAPTURE) --label input_path --patch tests/cases/capture/input_on_scan_mux.txt)
	$(call expect_fail,$@-pulse,$(CAPTURE) --label second_pulse --second-pulse 10)

# CAPTURE TIMING
# Arrival at every test output after the capture edge, at the slow and fast
# corners, on the routed DEF with the sign-off run's parasitics. The tester's
# first strobe after the capture edge is that of the first shift cycle, a
# fifth of the 50 ns shift period ahead of the first shift edge.
CAPTURE_STROBE_NS := 40
CAPTURE_CORNERS := slow_1p08V_125C fast_1p32V_m40C
CAPTURE_TIMING = CAPTURE_SDC=$(2) CAPTURE_CORNER=$(1) CAPTURE_LIBS="$(clock_libs_$(1))" CAPTURE_SPEF=$(CLOCK_SPEF_DIR)/$(1).spef \
  CAPTURE_DEF=$(CLOCK_DEF) CAPTURE_LEFS="$(CHECK_LEFS)" CAPTURE_STROBE_NS=$(3) \
  openroad -exit -no_splash -threads 4 scripts/check_capture_timing.tcl

.PHONY: check-capture-timing check-capture-timing-bad
check-capture-timing:
	@mkdir -p $(CAPTURE_OUT)
	@status=0; \
	$(foreach corner,$(CAPTURE_CORNERS),$(call CAPTURE_TIMING,$(corner),constraints/capture.sdc,$(CAPTURE_STROBE_NS)) \
	  > $(CAPTURE_OUT)/timing_$(corner).log 2>&1 || status=1; \
	  grep "^CAPTURE_PATHS\|^CHECK capture_timing" $(CAPTURE_OUT)/timing_$(corner).log || \
	  { echo "CHECK capture_timing $(corner) FAIL: cannot run, see $(CAPTURE_OUT)/timing_$(corner).log"; status=1; };) \
	exit $$status

# A strobe 5 ns after the capture edge, and test_mode left free; each must fail.
check-capture-timing-bad:
	@mkdir -p $(CAPTURE_OUT)
	$(call expect_fail,$@-strobe,$(call CAPTURE_TIMING,slow_1p08V_125C,constraints/capture.sdc,5))
	$(call expect_fail,$@-mode,$(call CAPTURE_TIMING,slow_1p08V_125C,tests/cases/capture/free_test_mode.sdc,$(CAPTURE_STROBE_NS)))
