# OUTPUT UNITS AGAINST RELEASE 2.0
# The MII transmitter and the stream mapper clear their outputs in the data
# in 3.0 and through the reset pins in 2.0, so each is proved alone, 3.0's
# RTL against 2.0's. The checker reads word-level cells in the golden only,
# so 3.0's RTL enters the proof as generic gates, which a first job proves
# equal to it with every input free. Both jobs start with the chip and
# datapath resets asserted together for eight clocks. The second job, 2.0's
# RTL against those gates, also holds scan_en and 2.0's test_mode low.
#
# 2.0's output flops leave their clear at the edge where out_rst_q rises, and
# that edge can also load them. The job takes the clear as holding through
# the edge (race: hold), as the sign-off's recovery check times it. Without
# the key the checker finds a difference whose witness rests on that race.
OUTPUTS_RELEASE := 25d3e41
OUTPUTS_DIR := $(BUILD)/equiv_chain_outputs
OUTPUTS_UNITS := mii_tx stream_mapper
OUTPUTS_LIB = $(firstword $(SLOW_LIBS))
OUTPUTS_THREADS := 4
OUTPUTS_RTL_BUDGET ?= 600
OUTPUTS_BUDGET ?= 1800
OUTPUTS_WRITE_LIMIT := 600

# unit resets, each held low in the first eight clocks
outputs_resets_mii_tx := rst_n: 0, rst_chip_n: 0
outputs_resets_stream_mapper := rst_dp_n: 0, rst_chip_n: 0

# bad inputs, applied to a copy of 2.0's RTL
outputs_bad_mii_tx := tests/cases/equiv/mii_clear_late.patch
outputs_bad_stream_mapper := tests/cases/equiv/tdm_clear_late.patch

outputs_start = start=$$(date +%s.%N)
outputs_seconds = $$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }')

# $(1) unit, $(2) log name, $(3) step, $(4) command
outputs_write = $(outputs_start); timeout $(OUTPUTS_WRITE_LIMIT) $(4) > $(OUTPUTS_DIR)/$(1)/$(2).log 2>&1; status=$$?; \
  echo "equiv-outputs-$(1): $(3): exit $$status in $(outputs_seconds) s" | tee -a $(OUTPUTS_DIR)/$(1)/summary.txt; \
  test $$status = 0 || { tail -20 $(OUTPUTS_DIR)/$(1)/$(2).log; exit 1; }

# $(1) unit, $(2) template, $(3) budget, $(4) job and golden name
outputs_job = sed -e 's|@TOP@|equiv_$(1)|g' -e 's|@LIBS@|$(OUTPUTS_LIB)|g' -e 's|@THREADS@|$(OUTPUTS_THREADS)|g' \
  -e 's|@BUDGET@|$(3)|g' -e 's|@GOLDEN@|$(4)|g' -e 's|@RESETS@|$(outputs_resets_$(1))|g' $(2) > $(OUTPUTS_DIR)/$(1)/$(4).yaml

# $(1) unit, $(2) job, $(3) verdict that passes, $(4) its exit code, $(5) step
# The time-out stops a checker that overruns its own budget, and ends the
# step without a verdict.
outputs_prove = cd -P $(OUTPUTS_DIR)/$(1) && $(outputs_start); \
  timeout $$(( $(OUTPUTS_BUDGET) + 300 )) eqcheck --config $(2).yaml > $(2).log 2>&1; status=$$?; \
  verdict=$$(sed -n 's/.*Verdict: \([A-Z-]*\).*/\1/p' $(2).log | tail -1); \
  echo "equiv-outputs-$(1): $(5): $${verdict:-no verdict} (exit $$status) in $(outputs_seconds) s" | tee -a summary.txt; \
  test "$$verdict" = $(3) && test $$status = $(4) || { tail -5 $(2).log; exit 1; }

OUTPUTS_GOOD := $(addprefix equiv-outputs-,$(OUTPUTS_UNITS))
OUTPUTS_BAD := $(addsuffix -bad,$(OUTPUTS_GOOD))

.PHONY: equiv-chain-outputs equiv-chain-outputs-bad $(OUTPUTS_GOOD) $(OUTPUTS_BAD)
.NOTPARALLEL: equiv-chain-outputs equiv-chain-outputs-bad

equiv-chain-outputs: $(OUTPUTS_GOOD)
	@echo "equiv-chain-outputs: both units of 3.0 are equivalent to 2.0 from reset"

# A moved clear in 2.0's copy of each unit must end NOT-EQUIVALENT, and
# counts only after the unit's own proof has passed.
equiv-chain-outputs-bad: $(OUTPUTS_BAD)
	@echo "equiv-chain-outputs-bad: both moved output clears fail, as they must"

$(OUTPUTS_GOOD): equiv-outputs-%:
	@rm -rf $(OUTPUTS_DIR)/$*
	@mkdir -p $(OUTPUTS_DIR)/$*/in $(OUTPUTS_DIR)/$*/release
	@git archive $(OUTPUTS_RELEASE) rtl | tar -x -C $(OUTPUTS_DIR)/$*/release
	@$(call outputs_write,$*,ref_release,2.0 reference,gatesyn ref --threads $(OUTPUTS_THREADS) --top equiv_$* --lib $(OUTPUTS_LIB) \
	  -o $(OUTPUTS_DIR)/$*/in/release.v $(OUTPUTS_DIR)/$*/release/rtl/*.sv tests/equiv/$*_2_0.sv)
	@$(call outputs_write,$*,ref_rtl,3.0 reference,gatesyn ref --threads $(OUTPUTS_THREADS) --top equiv_$* --lib $(OUTPUTS_LIB) \
	  -o $(OUTPUTS_DIR)/$*/in/rtl.v $(RTL) tests/equiv/$*_3_0.sv)
	@$(call outputs_write,$*,gates,3.0 generic gates,gatesyn tools/equiv_outputs.tcl equiv_$* $(OUTPUTS_LIB) \
	  $(OUTPUTS_DIR)/$*/in/rtl.gates.v $(RTL) tests/equiv/$*_3_0.sv)
	@$(call outputs_job,$*,tools/equiv_outputs_rtl.yaml,$(OUTPUTS_RTL_BUDGET),rtl)
	@$(call outputs_prove,$*,rtl,EQUIVALENT,0,3.0 RTL against its gates)
	@$(call outputs_job,$*,tools/equiv_outputs.yaml,$(OUTPUTS_BUDGET),release)
	@$(call outputs_prove,$*,release,EQUIVALENT,0,2.0 RTL against 3.0 from reset)

$(OUTPUTS_BAD): equiv-outputs-%-bad: equiv-outputs-%
	@rm -rf $(OUTPUTS_DIR)/$*/bad
	@mkdir -p $(OUTPUTS_DIR)/$*/bad
	@git archive $(OUTPUTS_RELEASE) rtl | tar -x -C $(OUTPUTS_DIR)/$*/bad
	@patch -p1 -s -d $(OUTPUTS_DIR)/$*/bad < $(outputs_bad_$*)
	@$(call outputs_write,$*,ref_bad,2.0 reference with $(notdir $(outputs_bad_$*)),gatesyn ref --threads $(OUTPUTS_THREADS) \
	  --top equiv_$* --lib $(OUTPUTS_LIB) -o $(OUTPUTS_DIR)/$*/in/bad.v $(OUTPUTS_DIR)/$*/bad/rtl/*.sv tests/equiv/$*_2_0.sv)
	@$(call outputs_job,$*,tools/equiv_outputs.yaml,$(OUTPUTS_BUDGET),bad)
	@$(call outputs_prove,$*,bad,NOT-EQUIVALENT,1,2.0 RTL with $(notdir $(outputs_bad_$*)) against 3.0)
