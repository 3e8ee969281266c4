include tools/checks_tools.mk

CHECKS_OUT := build/checks
RESET_X_RTL = $(sort $(wildcard rtl/*.sv))
# The folder of the constraints that the clock tree and port reports read
CHECK_SDC_DIR := constraints
SPARES_USED :=
CHECK_PYTHON := PYTHONPATH=scripts PYTHONDONTWRITEBYTECODE=1 python3

# INPUTS
PLACED_DEF := $(BUILD)/detail_place.def
ROUTED_DEF := $(BUILD)/final/$(TOP).def
STITCHED_NETLIST := $(BUILD)/scan_stitch.v
CHAIN_LIST := $(BUILD)/scan_chains.txt
SPARE_LIST := $(BUILD)/spare_cells.txt
SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v
SIGNOFF_OUT := build/signoff/$(TOP)
TM2_LAYOUT ?= $(PLACED_DEF)
CHECK_LEFS := $(TECH_LEF) $(CELL_LEFS)

# The kit's cell, pad and SRAM models; the UDPs must come first.
CHECK_SRAMS := RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
CHECK_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(foreach sram,$(CHECK_SRAMS),$(KIT)/sg13g2_sram/verilog/$(sram).v) \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

RESET_X = $(CHECK_PYTHON) scripts/check_reset_x.py --simulator '$(SIM4)' --models $(CHECK_MODELS)
SCAN_SHIFT = $(CHECK_PYTHON) scripts/check_scan_shift.py --simulator '$(SIM4)' --models $(CHECK_MODELS) \
  --netlist $(STITCHED_NETLIST) --chains $(CHAIN_LIST)

# A bad input must give a measured miss: a pass, or a failure to run, fails
# the target.
define expect_fail
@mkdir -p $(CHECKS_OUT); \
if $(2) > $(CHECKS_OUT)/$(1).log 2>&1; then cat $(CHECKS_OUT)/$(1).log; echo "$(1): the bad input passed"; exit 1; fi; \
if grep -q "FAIL: cannot run" $(CHECKS_OUT)/$(1).log; then cat $(CHECKS_OUT)/$(1).log; echo "$(1): the check could not run"; exit 1; fi; \
grep " FAIL: " $(CHECKS_OUT)/$(1).log; echo "$(1): fails on its bad input, as it must"
endef

OWN_CHECKS := check-reset-x check-scan-shift check-utilization check-decap check-spares check-pinout check-tm2 check-transitions
.PHONY: check-spares-used-bad own-checks $(OWN_CHECKS) $(addsuffix -bad,$(OWN_CHECKS)) check-current check-current-bad

# Everything that the placed design allows, with each bad case; the current
# density waits for a whole sign-off run.
own-checks: $(OWN_CHECKS) $(addsuffix -bad,$(OWN_CHECKS)) check-current-bad

# RESET FROM AN UNKNOWN STATE
check-reset-x:
	@$(RESET_X) --label rtl --design $(RESET_X_RTL)
	@$(RESET_X) --label netlist --design $(SYNTH_NETLIST)

check-reset-x-bad:
	$(call expect_fail,$@,$(RESET_X) --label lost_reset --design $(SYNTH_NETLIST) --patch tests/cases/reset_x/lost_reset.txt)

# SCAN SHIFT
check-scan-shift:
	@$(SCAN_SHIFT) --label placed

check-scan-shift-bad:
	$(call expect_fail,$@,$(SCAN_SHIFT) --label cut --cut tests/cases/scan_shift/cut_chain.txt)

# AREA
# The specification's 53% holds on the routed layout, to half a point either
# way; decap and spares are counted where the layout is released.
check-utilization:
	@$(CHECK_PYTHON) scripts/check_area.py utilization --def $(ROUTED_DEF) --lef $(CHECK_LEFS) --target 53 --tolerance 0.5

check-utilization-bad:
	$(call expect_fail,$@,$(CHECK_PYTHON) scripts/check_area.py utilization --def tests/cases/utilization/sparse_core.def --lef $(CHECK_LEFS))

check-decap:
	@$(CHECK_PYTHON) scripts/check_area.py decap --def $(ROUTED_DEF) --lef $(CHECK_LEFS) --decap-share 8

check-decap-bad:
	$(call expect_fail,$@,$(CHECK_PYTHON) scripts/check_area.py decap --def tests/cases/decap/short_decap.def --lef $(CHECK_LEFS))

# SPARE CELLS
check-spares:
	@$(CHECK_PYTHON) scripts/check_spares.py --def $(ROUTED_DEF) --lef $(CHECK_LEFS) --spares $(SPARE_LIST) \
	  $(if $(SPARES_USED),--used $(SPARES_USED)) --out $(CHECKS_OUT)/spares

check-spares-bad:
	$(call expect_fail,$@,$(CHECK_PYTHON) scripts/check_spares.py --def tests/cases/spares/far_groups.def --lef $(CHECK_LEFS) --spares tests/cases/spares/far_groups.txt --out $(CHECKS_OUT)/spares_bad)

# On an ECO layout, a used list that names a spare the ECO left on its tie
# must fail.
check-spares-used-bad:
	$(call expect_fail,$@,$(CHECK_PYTHON) scripts/check_spares.py --def $(ROUTED_DEF) --lef $(CHECK_LEFS) --spares $(SPARE_LIST) --used tests/cases/spares/still_tied.txt --out $(CHECKS_OUT)/spares_used_bad)

# PINOUT
# The released layout against the pinout file and the generated pinout page:
# side, order, port, cell, direction and both centres of every pad.
PINOUT_DEF := $(BUILD)/final/$(TOP).def
PINOUT_CHECK = $(CHECK_PYTHON) scripts/check_pinout.py --def $(PINOUT_DEF) --lef $(CHECK_LEFS)

check-pinout:
	@$(PINOUT_CHECK) --pinout doc/pinout.csv --page doc/pinout.rst

# Two bits swapped in the pinout file, two pads swapped on the page and one
# centre moved on it; each must fail.
check-pinout-bad:
	$(call expect_fail,$@-bits,$(PINOUT_CHECK) --pinout tests/cases/pinout/swapped_bits.csv)
	$(call expect_fail,$@-pads,$(PINOUT_CHECK) --page-edit tests/cases/pinout/swapped_pads.txt)
	$(call expect_fail,$@-centre,$(PINOUT_CHECK) --page-edit tests/cases/pinout/moved_centre.txt)

# WIDE TOPMETAL2 SPACING
# TM2_LAYOUT can name the final GDS instead of the placed DEF.
check-tm2:
	@$(CHECK_PYTHON) scripts/check_tm2.py $(TM2_LAYOUT) --lef $(CHECK_LEFS) --report $(CHECKS_OUT)/tm2/violations.txt

check-tm2-bad:
	$(call expect_fail,$@,$(CHECK_PYTHON) scripts/check_tm2.py tests/cases/tm2/close_strap.def --lef $(TECH_LEF) --report $(CHECKS_OUT)/tm2_bad/violations.txt)

# CURRENT DENSITY
# Wire widths and via cuts come from the routed DEF that the sign-off run read,
# and supply pin shapes from the cell, pad and SRAM views.
CURRENT_DEF ?= $(BUILD)/final/$(TOP).def
CURRENT_CHECK = $(CHECK_PYTHON) scripts/check_current.py --tech-lef $(TECH_LEF) --lef $(CELL_LEFS)

check-current:
	@$(CURRENT_CHECK) --def $(CURRENT_DEF) --current $(wildcard $(SIGNOFF_OUT)/ir/*.current.csv)

# The hand-made case within the limit must pass before the one over it counts.
check-current-bad:
	@$(CURRENT_CHECK) --def tests/cases/current/grid.def --current tests/cases/current/within_limit/VDD.current.csv
	$(call expect_fail,$@,$(CURRENT_CHECK) --def tests/cases/current/grid.def --current tests/cases/current/over_limit/VDD.current.csv)

# TRANSITIONS
# Every clock pin of the core against the clock-path limit of the
# constraints, every other pin of a standard cell or SRAM against the core's
# data limit, and each pad's core-side pins against the tighter of their
# Liberty limit and the core's, in each mode at each corner, on the routed
# DEF with the sign-off run's parasitics. Only the pads' board-side pins and
# the bond pads are left out.
# The sign-off's timer holds every pin to the one data limit of the
# constraints, which must stay above the 1.56 ns that the output bond pads
# see into the board load, so the core's tighter limit is held here.
# The core's figure is the one that the layout's repairs work to.
CORE_DATA_TRANSITION := $(word 2,$(shell grep '^set_max_transition' $(LAYOUT_LIMITS_SDC)))
PAD_CORE_PINS := c2p c2p_en p2c
TRANSITION_DEF := $(BUILD)/final/$(TOP).def
TRANSITION_CHECK = SLEW_OUT=$(CHECKS_OUT) SLEW_MODE=$(1) SLEW_CORNER=$(2) SLEW_SDC="$(3)" SLEW_LIBS="$(clock_libs_$(2))" \
  SLEW_SPEF=$(CLOCK_SPEF_DIR)/$(2).spef SLEW_DEF=$(TRANSITION_DEF) SLEW_LEFS="$(CHECK_LEFS)" \
  SLEW_CORE_DATA=$(CORE_DATA_TRANSITION) SLEW_PAD_CORE_PINS="$(or $(4),$(PAD_CORE_PINS))" \
  $(LAYOUT) scripts/check_transitions.tcl

check-transitions:
	@$(if $(CORE_DATA_TRANSITION),,echo "CHECK transitions FAIL: no core data limit in $(LAYOUT_LIMITS_SDC)"; exit 1)
	@mkdir -p $(CHECKS_OUT)
	@status=0; \
	$(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),\
	  $(call TRANSITION_CHECK,$(mode),$(corner),$(CHECK_SDC_DIR)/$(mode).sdc $(TRANSITION_SDC)) \
	    > $(CHECKS_OUT)/transitions_$(mode)_$(corner).log 2>&1 || status=1; \
	  grep "^CHECK transitions" $(CHECKS_OUT)/transitions_$(mode)_$(corner).log || \
	  { echo "CHECK transitions $(mode) $(corner) FAIL: cannot run, see $(CHECKS_OUT)/transitions_$(mode)_$(corner).log"; status=1; };)) \
	exit $$status

# A bad input must fail for its own reason, so its log must also hold the
# given line.
define expect_message
@mkdir -p $(CHECKS_OUT); \
if $(2) > $(CHECKS_OUT)/$(1).log 2>&1; then cat $(CHECKS_OUT)/$(1).log; echo "$(1): the bad input passed"; exit 1; fi; \
if grep -q "FAIL: cannot run" $(CHECKS_OUT)/$(1).log; then cat $(CHECKS_OUT)/$(1).log; echo "$(1): the check could not run"; exit 1; fi; \
grep " FAIL: " $(CHECKS_OUT)/$(1).log; \
if ! grep -qF -e '$(3)' $(CHECKS_OUT)/$(1).log; then echo "$(1): failed without '$(3)'"; exit 1; fi; \
grep -F -e '$(3)' $(CHECKS_OUT)/$(1).log | grep -v " FAIL: "; echo "$(1): fails on its bad input, as it must"
endef

# Each in the functional mode at the slow corner: a clock-path limit below
# the tree's slowest clock pin, a register output loaded until its net is over
# the core's limit, an input pad's core-side pin loaded until it is over its
# own figure while the core pins on its net stay within theirs, and a pad pin
# left out of the list of core-side pins.
TRANSITION_BAD_SDC = $(CHECK_SDC_DIR)/func.sdc $(TRANSITION_SDC)
check-transitions-bad:
	$(call expect_message,$@-clock,$(call TRANSITION_CHECK,tight_clock,slow_1p08V_125C,$(TRANSITION_BAD_SDC) tests/cases/transitions/tight_clock.sdc),clock pins over 0.150 ns)
	$(call expect_message,$@-core,$(call TRANSITION_CHECK,loaded_core,slow_1p08V_125C,$(TRANSITION_BAD_SDC) tests/cases/transitions/loaded_core.sdc),OVER core data u_core.u_bypass.master)
	$(call expect_message,$@-pad,$(call TRANSITION_CHECK,loaded_pad,slow_1p08V_125C,$(TRANSITION_BAD_SDC) tests/cases/transitions/loaded_pad.sdc),OVER pad core side g_us_rxd[0].u_pad/p2c)
	$(call expect_message,$@-class,$(call TRANSITION_CHECK,unknown_pin,slow_1p08V_125C,$(TRANSITION_BAD_SDC),c2p c2p_en),35 pins of no known class)

# CLOCK TREE
# Insertion from the ring_clk pad and skew over every sink, in each mode at
# each corner, on the routed DEF with the sign-off run's extracted parasitics.
CLOCK_TREE = openroad -exit -no_splash -threads 4 scripts/check_clock_tree.tcl
CLOCK_DEF := $(BUILD)/final/$(TOP).def
CLOCK_MODES := func shift capture
CLOCK_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
clock_libs_slow_1p08V_125C := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach sram,$(CHECK_SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
clock_libs_typ_1p20V_25C := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach sram,$(CHECK_SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)
clock_libs_fast_1p32V_m40C := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(foreach sram,$(CHECK_SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib)

# One session for each mode and corner; every one is run, and any failure
# fails the target.
define clock_tree_sessions
status=0; \
for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
  case $$corner in \
    slow*) libs="$(clock_libs_slow_1p08V_125C)";; \
    typ*) libs="$(clock_libs_typ_1p20V_25C)";; \
    *) libs="$(clock_libs_fast_1p32V_m40C)";; \
  esac; \
  CLOCK_OUT=$(CHECKS_OUT) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_SDC=$(CHECK_SDC_DIR)/$$mode.sdc CLOCK_LIBS="$$libs" \
    CLOCK_SPEF=$(1)/$$corner.spef CLOCK_DEF=$(CLOCK_DEF) CLOCK_LEFS="$(CHECK_LEFS)" CLOCK_LIMITS=$(2) \
    $(CLOCK_TREE) > $(CHECKS_OUT)/clock_tree_$${mode}_$${corner}.log 2>&1 || status=1; \
  grep "^CHECK clock_tree" $(CHECKS_OUT)/clock_tree_$${mode}_$${corner}.log || \
    { echo "CHECK clock_tree $$mode $$corner FAIL: cannot run, see $(CHECKS_OUT)/clock_tree_$${mode}_$${corner}.log"; status=1; }; \
done; done; exit $$status
endef

CLOCK_SPEF_DIR := $(SIGNOFF_OUT)/parasitics
.PHONY: check-clock-tree check-clock-tree-bad
check-clock-tree:
	@mkdir -p $(CHECKS_OUT)
	@$(call clock_tree_sessions,$(CLOCK_SPEF_DIR),scripts/clock_tree_limits.tcl)

check-clock-tree-bad:
	$(call expect_fail,$@,$(MAKE) --no-print-directory check-clock-tree-tight)

.PHONY: check-clock-tree-tight
check-clock-tree-tight:
	@mkdir -p $(CHECKS_OUT)
	@$(call clock_tree_sessions,$(CLOCK_SPEF_DIR),tests/cases/clock_tree/tight_limits.tcl)

# PORT BUDGETS BY INTERFACE
# The sign-off slack check judges every port path; this report splits the
# worst setup and hold slack of func by interface, at each corner.
.PHONY: report-ports
report-ports:
	@mkdir -p $(CHECKS_OUT)
	@status=0; for corner in $(CLOCK_CORNERS); do \
	  case $$corner in \
	    slow*) libs="$(clock_libs_slow_1p08V_125C)";; \
	    typ*) libs="$(clock_libs_typ_1p20V_25C)";; \
	    *) libs="$(clock_libs_fast_1p32V_m40C)";; \
	  esac; \
	  PORT_SDC=$(CHECK_SDC_DIR)/func.sdc PORT_CORNER=$$corner PORT_LIBS="$$libs" PORT_SPEF=$(CLOCK_SPEF_DIR)/$$corner.spef PORT_DEF=$(CLOCK_DEF) \
	    PORT_LEFS="$(CHECK_LEFS)" openroad -exit -no_splash -threads 4 scripts/report_ports.tcl \
	    > $(CHECKS_OUT)/ports_$$corner.log 2>&1 || status=1; \
	  grep "^PORTS" $(CHECKS_OUT)/ports_$$corner.log || { echo "PORTS FAIL: cannot run, see $(CHECKS_OUT)/ports_$$corner.log"; status=1; }; \
	done; exit $$status

# FAULTS THAT SCAN CANNOT TEST
# Both counts are reports on the final netlist, listed in signoff/pending.
# A bad input must be counted exactly: another count, or a failure to run,
# fails its target.
define expect_count
@mkdir -p $(CHECKS_OUT); \
if ! $(2) > $(CHECKS_OUT)/$(1).log 2>&1; then cat $(CHECKS_OUT)/$(1).log; echo "$(1): the bad input could not be counted"; exit 1; fi; \
if ! grep -qxF "$(3)" $(CHECKS_OUT)/$(1).log; then cat $(CHECKS_OUT)/$(1).log; echo "$(1): the bad input was not counted as $(3)"; exit 1; fi; \
grep -xF "$(3)" $(CHECKS_OUT)/$(1).log; echo "$(1): counts its bad input, as it must"
endef

.PHONY: report-reset-mux-faults report-reset-mux-faults-bad report-gate-faults report-gate-faults-bad

# Every mux on test_mode, with the logic and input pads that reach only its
# unselected input: test mode never observes that branch.
report-reset-mux-faults:
	@$(CHECK_PYTHON) scripts/reset_mux_faults.py $(BUILD)/final/$(TOP).v

# A branch from a flop and one from a gate on pins, a gate cone from a pad,
# and a clock mux ahead of clock pins.
report-reset-mux-faults-bad:
	$(call expect_count,$@,$(CHECK_PYTHON) scripts/reset_mux_faults.py tests/cases/faults/retimed_clear.v,RESET_MUX_FAULTS total 16 untestable faults at 2 muxes)
	$(call expect_count,$@-gate,$(CHECK_PYTHON) scripts/reset_mux_faults.py tests/cases/faults/gated_branch.v,RESET_MUX_FAULTS total 21 untestable faults at 1 muxes)
	$(call expect_count,$@-clock,$(CHECK_PYTHON) scripts/reset_mux_faults.py tests/cases/faults/clock_branch.v,RESET_MUX_FAULTS total 9 untestable faults at 1 muxes)

# Clock gates whose every flop holds its value with the gate's enable low,
# so that the enable and test enable stuck at 1 are redundant. The
# connection table's gates and the forwarded clock gates are not counted.
report-gate-faults:
	@$(CHECK_PYTHON) scripts/gate_faults.py $(BUILD)/final/$(TOP).v --free 'u_core.u_stream.u_table.*' 'u_core.u_clkrst.*'

# A held flop behind one gate and a loading flop behind another; a netlist
# without a gate must fail.
report-gate-faults-bad:
	$(call expect_count,$@,$(CHECK_PYTHON) scripts/gate_faults.py tests/cases/faults/held_gate.v,GATE_FAULTS 2 redundant faults at 1 of 2 clock gates)
	$(call expect_fail,$@-no-gate,$(CHECK_PYTHON) scripts/gate_faults.py tests/cases/faults/retimed_clear.v)

# CLOCK GATE ENABLES
# Setup and hold of every clock gate's enable in func, at the slow and the
# fast corner, on the routed DEF with the sign-off run's parasitics. The bad
# input adds setup uncertainty that the enables do not have to spare.
GATE_TIMING_CORNERS := slow_1p08V_125C fast_1p32V_m40C
GATE_OPEN := u_core.u_clkrst.u_us_tx_clk_gate.u_cell/GATE u_core.u_clkrst.u_ds_tx_clk_gate.u_cell/GATE
GATE_TIMING = GATE_SDC=$(2) GATE_CORNER=$(1) GATE_LIBS="$(clock_libs_$(1))" GATE_SPEF=$(CLOCK_SPEF_DIR)/$(1).spef \
  GATE_DEF=$(CLOCK_DEF) GATE_LEFS="$(CHECK_LEFS)" GATE_OPEN="$(GATE_OPEN)" \
  openroad -exit -no_splash -threads 4 scripts/report_gate_timing.tcl

.PHONY: report-gate-timing report-gate-timing-bad
report-gate-timing:
	@mkdir -p $(CHECKS_OUT)
	@status=0; \
	$(foreach corner,$(GATE_TIMING_CORNERS),$(call GATE_TIMING,$(corner),$(CHECK_SDC_DIR)/func.sdc) \
	  > $(CHECKS_OUT)/gate_timing_$(corner).log 2>&1 || status=1; \
	  grep "^GATE_TIMING" $(CHECKS_OUT)/gate_timing_$(corner).log || \
	  { echo "GATE_TIMING $(corner) FAIL: cannot run, see $(CHECKS_OUT)/gate_timing_$(corner).log"; status=1; };) \
	exit $$status

report-gate-timing-bad:
	$(call expect_fail,$@,$(call GATE_TIMING,slow_1p08V_125C,tests/cases/gate_timing/late_enables.sdc))

# MASKS
# The mask layers that differ from an earlier release's merged GDS, by
# flattened shapes; MASKS_START names that GDS.
.PHONY: report-masks
report-masks: $(BUILD)/final/$(TOP).gds
	@test -n "$(MASKS_START)" || { echo "report-masks: MASKS_START names no GDS"; exit 1; }
	@mkdir -p $(CHECKS_OUT)
	@klayout -b -r scripts/changed_masks.py -rd start=$(MASKS_START) -rd final=$(BUILD)/final/$(TOP).gds \
	  -rd layer_props=$(KIT_KLAYOUT)/tech/sg13g2.lyp > $(CHECKS_OUT)/masks.log 2>&1 \
	  || { tail -5 $(CHECKS_OUT)/masks.log; exit 1; }
	@grep "^MASKS" $(CHECKS_OUT)/masks.log
