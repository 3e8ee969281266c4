include tools/units_tools.mk

UNITS_OUT ?= build/units
UNIT_PYTHON := PYTHONDONTWRITEBYTECODE=1 python3

# CONTROL DIRECTION
# The unit bench of the mutant review on rnc_ctrl_direction alone, for the
# RTL and for mutants 92 and 99 applied to a copy of it, with the host free
# and held off, two seeds each. Each run is 4,000,000 clocks. The clock gates
# run on the bench's model of the kit gate.
UNIT_SRAM_MODELS := tb/kit_cell_models.sv $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: unit-ctrl-direction
unit-ctrl-direction:
	@$(UNIT_PYTHON) tests/units/ctrl_direction.py --build '$(UNIT_BUILD)' --run '$(UNIT_RUN)' \
	  --models $(UNIT_SRAM_MODELS) --jobs 4 --out $(UNITS_OUT)/ctrl_direction
