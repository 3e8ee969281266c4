# POWER BREAKDOWN
# The layout's power at the sign-off's power corner, with the parasitics and
# activity of a sign-off run, split into pads, SRAMs, clock network,
# registers and logic by top unit.
POWER_LAYOUT ?= $(FINAL)
POWER_SIGNOFF ?= build/signoff/$(TOP)
POWER_SPEF ?= $(POWER_SIGNOFF)/parasitics/slow_1p08V_125C.spef
POWER_ACTIVITY ?= $(POWER_SIGNOFF)/activity/activity.tcl
POWER_OUT ?= build/power
POWER_REFERENCE_MW ?=
POWER_TOLERANCE_PCT ?= 0.1

# The layout tool gave the registers' input pins half the internal power that
# the sign-off's timer gives them (9 mW less on 1.2), so the open timer runs
# the script.
.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(POWER_OUT)
	@echo "power: $(POWER_LAYOUT) with $(POWER_ACTIVITY)"
	@POWER_DIR=$(POWER_OUT) POWER_DEF=$(POWER_LAYOUT)/$(TOP).def POWER_SPEF=$(POWER_SPEF) \
	  POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_SDC=constraints/board.sdc \
	  POWER_LIBS="$(SLOW_LIBS) flow/views/bondpad_70x70.lib" POWER_REGISTERS='sg13g2_*df*' POWER_CLOCK_PIN=CLK \
	  $(OPEN_LAYOUT) flow/power_breakdown.tcl > $(POWER_OUT)/power.log 2>&1 || (tail -20 $(POWER_OUT)/power.log; exit 1)
	@python3 scripts/power_groups.py $(POWER_OUT) --csv $(POWER_OUT)/breakdown.csv --report $(POWER_OUT)/breakdown.txt \
	  $(if $(POWER_REFERENCE_MW),--reference-mw $(POWER_REFERENCE_MW) --tolerance-pct $(POWER_TOLERANCE_PCT))

# IDLE POWER
# The sign-off's power check over a window of the workload run's
# configuration phase, as long as the workload window: the ring relays in
# forced bypass with no packet, message or TDM traffic while the host writes
# the routing memories over SPI. The configuration is a copy of the
# project's with the window replaced; for information only.
POWER_IDLE_FROM_NS ?= 500000
POWER_IDLE_TO_NS ?= 712920
POWER_IDLE_OUT ?= build/signoff/idle

.PHONY: power-idle
power-idle:
	@mkdir -p $(BUILD)/idle
	@sed -e 's/^from_ns = "workload_start_ns"$$/from_ns = $(POWER_IDLE_FROM_NS)/' \
	  -e 's/^to_ns = "workload_end_ns"$$/to_ns = $(POWER_IDLE_TO_NS)/' signoff/$(TOP).toml > $(BUILD)/idle/$(TOP).toml
	@grep -q "^from_ns = $(POWER_IDLE_FROM_NS)$$" $(BUILD)/idle/$(TOP).toml && grep -q "^to_ns = $(POWER_IDLE_TO_NS)$$" $(BUILD)/idle/$(TOP).toml \
	  || { echo "power-idle: the window was not replaced"; exit 1; }
	@signoff run $(BUILD)/idle/$(TOP).toml --only power -j $(THREADS) -D build=$(BUILD) --out $(POWER_IDLE_OUT) \
	  > $(BUILD)/idle/signoff.log 2>&1; grep -E "^(PASS|FAIL)  power|power_mw" $(BUILD)/idle/signoff.log
