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
