# KIT SRAM MARKERS
# The kit's DRC deck reports metal1_pin_Offgrid markers inside the 256x32
# SRAM. The whole deck runs on the kit's layout of that macro alone and the
# offgrid table on the final GDS, and the chip's markers must be exactly the
# macro's own. About 12 minutes on three threads, so make signoff leaves it
# out.
KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
SRAM_DRC_CELL := RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_DRC_OUT := $(BUILD)/sram_drc
SRAM_DRC_GDS := $(BUILD)/final/$(TOP).gds
SRAM_DRC_COMPARE = $(CHECK_PYTHON) scripts/drc_markers.py --cell $(SRAM_DRC_CELL) --category metal1_pin_Offgrid \
  --macro $(SRAM_DRC_OUT)/macro/$(SRAM_DRC_CELL)_$(SRAM_DRC_CELL)_full.lyrdb

.PHONY: report-sram-drc report-sram-drc-bad
report-sram-drc:
	@test -f $(SRAM_DRC_GDS) || { echo "SRAM_DRC FAIL: cannot run: no $(SRAM_DRC_GDS)"; exit 1; }
	@rm -rf $(SRAM_DRC_OUT)
	@mkdir -p $(SRAM_DRC_OUT)
	@echo "kit DRC deck on $(SRAM_DRC_CELL) alone"
	@python3 $(KIT_DRC) --path=$(KIT)/sg13g2_sram/gds/$(SRAM_DRC_CELL).gds --topcell=$(SRAM_DRC_CELL) \
	  --run_dir=$(SRAM_DRC_OUT)/macro --mp=3 --disable_extra_rules > $(SRAM_DRC_OUT)/macro.log 2>&1; \
	  grep -q "Total DRC Run time" $(SRAM_DRC_OUT)/macro.log || { tail -5 $(SRAM_DRC_OUT)/macro.log; exit 1; }
	@echo "kit DRC offgrid table on $(SRAM_DRC_GDS)"
	@python3 $(KIT_DRC) --path=$(SRAM_DRC_GDS) --run_dir=$(SRAM_DRC_OUT)/chip --table=offgrid --mp=3 \
	  --disable_extra_rules > $(SRAM_DRC_OUT)/chip.log 2>&1; \
	  grep -q "Total DRC Run time" $(SRAM_DRC_OUT)/chip.log || { tail -5 $(SRAM_DRC_OUT)/chip.log; exit 1; }
	@$(SRAM_DRC_COMPARE) --chip $(SRAM_DRC_OUT)/chip/$(TOP)_$(TOP)_offgrid.lyrdb

# The first chip marker moved by 1 nm inside the macro, as an instance placed
# off the grid would move it, and the last one reported in the top cell.
report-sram-drc-bad:
	@python3 -c 'import sys, re; text = open(sys.argv[1]).read(); \
	  text = re.sub(r"\((\d+\.\d+),", lambda match: "(%.3f," % (float(match.group(1)) + 0.001), text, count=1); \
	  head, cell, tail = text.rpartition("<cell>$(SRAM_DRC_CELL)</cell>"); text = head + "<cell>$(TOP)</cell>" + tail; \
	  open(sys.argv[2], "w").write(text)' $(SRAM_DRC_OUT)/chip/$(TOP)_$(TOP)_offgrid.lyrdb $(SRAM_DRC_OUT)/moved.lyrdb
	$(call expect_fail,$@,$(SRAM_DRC_COMPARE) --chip $(SRAM_DRC_OUT)/moved.lyrdb)
