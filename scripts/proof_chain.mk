# PROOF CHAIN AGAINST RELEASE 2.0
# 3.0's RTL is proved against 2.0's RTL unit by unit, and then at the top
# with those units as compared blocks (doc/proof_chain.rst). The steps run in
# tools/equiv_chain.mk; this file holds what they are made of.
CHAIN_RELEASE := 25d3e41
CHAIN := $(BUILD)/chain
CHAIN_INVENTORY := doc/proof_chain.rst

# Each unit with the reset pins that are held low for eight clocks, its
# clocks and its wall budget. A dash means no reset pin.
CHAIN_UNITS := \
  host               rnc_host               rst_chip_n,rst_spi_n,rst_xfer_n  clk,spi_clk  900 \
  ctrl_rx            rnc_ctrl_rx            rst_n                            clk          600 \
  ctrl_tx            rnc_ctrl_tx            rst_n                            clk          600 \
  packet_mii_rx      rnc_packet_mii_rx      rst_n                            clk          600 \
  packet_ring_rx     rnc_packet_ring_rx     rst_n                            clk          600 \
  packet_ring_tx     rnc_packet_ring_tx     rst_n                            clk          600 \
  route_init         rnc_route_init         rst_chip_n                       clk          600 \
  route_rm_port      rnc_route_rm_port      rst_chip_n                       clk          600 \
  route_sb_port      rnc_route_sb_port      rst_chip_n,rst_dp_n              clk          600 \
  route_write_queue  rnc_route_write_queue  rst_n                            clk          600 \
  sram_1p_256x32     rnc_sram_1p_256x32     -                                clk          600 \
  sram_2p_1024x32    rnc_sram_2p_1024x32    -                                clk          600 \
  sram_2p_512x32     rnc_sram_2p_512x32     -                                clk          600 \
  stream_lookup      rnc_stream_lookup      rst_n                            clk          600 \
  stream_request     rnc_stream_request     rst_n                            clk          600

# The output steps prove these two units; the top compares them as blocks.
CHAIN_OUTPUT_UNITS := rnc_packet_mii_tx rnc_stream_mapper

# Units whose 2.0 pins differ from 3.0's, driven by the document's port map
CHAIN_MAPPED := rnc_host rnc_packet_mii_tx rnc_stream_mapper

# The top: the chip reset pin and both clocks at the pads
CHAIN_TOP_RESETS := rst_n
CHAIN_TOP_CLOCKS := ring_clk,spi_sck
CHAIN_TOP_BUDGET := 1800
CHAIN_TOP_BOXES := $(foreach index,$(shell seq 2 5 $(words $(CHAIN_UNITS))),$(word $(index),$(CHAIN_UNITS))) $(CHAIN_OUTPUT_UNITS)
CHAIN_STEPS := $(foreach index,$(shell seq 1 5 $(words $(CHAIN_UNITS))),$(word $(index),$(CHAIN_UNITS))) top outputs

# Bad inputs: patch, release patched (old or new), step
CHAIN_BAD := \
  chain_gate_enable     new  packet_mii_rx \
  chain_paired_unit     new  route_rm_port \
  chain_top_wiring      new  top \
  chain_reserved_event  old  top \
  chain_unmended_abort  new  packet_ring_rx

# MENDS
# Each patch puts into 2.0's RTL a mend that a later release made to its
# function, so that every step holds today's RTL to 2.0's with exactly these
# changes (doc/proof_chain.rst, section Mends).
CHAIN_MENDS := tests/equiv/ring_rx_bypass_abort.patch

# RELEASE TREE
# 2.0's RTL is extracted into the build folder and mended. The stamp holds
# the mends' digest, so a changed mend extracts the tree again.
CHAIN_MENDS_DIGEST = $(shell cat $(CHAIN_MENDS) | sha256sum | cut -c1-16)

.PHONY: chain-release
chain-release:
	@if [ "$$(cat $(CHAIN)/release/extracted 2>/dev/null)" != "$(CHAIN_MENDS_DIGEST)" ]; then \
	  rm -rf $(CHAIN)/release && mkdir -p $(CHAIN)/release && \
	  git archive $(CHAIN_RELEASE) rtl | tar -x -C $(CHAIN)/release && \
	  for mend in $(CHAIN_MENDS); do \
	    patch -p1 -s --fuzz=0 -d $(CHAIN)/release < $$mend || { echo "chain-release: $$mend does not apply to 2.0's RTL"; exit 1; }; \
	  done && \
	  echo "$(CHAIN_MENDS_DIGEST)" > $(CHAIN)/release/extracted; \
	fi

# UNIT INVENTORY
UNIT_CHANGES_OUT := $(CHECKS_OUT)/unit_changes
UNIT_CHANGES = $(CHECK_PYTHON) scripts/unit_changes.py --old $(CHAIN)/release/rtl --steps $(CHAIN_STEPS)

.PHONY: check-unit-changes check-unit-changes-bad
check-unit-changes: chain-release
	@mkdir -p $(CHECKS_OUT)
	@$(UNIT_CHANGES) --new rtl --inventory $(CHAIN_INVENTORY) > $(CHECKS_OUT)/unit_changes.log; status=$$?; \
	grep -E "FAIL|PASS:" $(CHECKS_OUT)/unit_changes.log; exit $$status

# Three bad inputs: the row of a changed module dropped, an unchanged module
# listed as changed, and a change in a module that the inventory lists as
# unchanged.
check-unit-changes-bad: chain-release
	@rm -rf $(UNIT_CHANGES_OUT)
	@mkdir -p $(UNIT_CHANGES_OUT)
	@grep -v '^rnc_host_regs ' $(CHAIN_INVENTORY) > $(UNIT_CHANGES_OUT)/missing_row.rst
	@sed -E 's/^(rnc_ring_rx .*)unchanged  /\1paired     /' $(CHAIN_INVENTORY) > $(UNIT_CHANGES_OUT)/unchanged_listed.rst
	@cmp -s $(CHAIN_INVENTORY) $(UNIT_CHANGES_OUT)/unchanged_listed.rst && { echo "check-unit-changes-bad: the row of rnc_ring_rx was not changed"; exit 1; } || true
	@cp -r rtl $(UNIT_CHANGES_OUT)/rtl
	@patch -p1 -s --fuzz=0 -d $(UNIT_CHANGES_OUT) < tests/cases/unit_changes/crc8_changed.patch
	$(call expect_fail,$@-missing-row,$(UNIT_CHANGES) --new rtl --inventory $(UNIT_CHANGES_OUT)/missing_row.rst)
	$(call expect_fail,$@-unchanged-listed,$(UNIT_CHANGES) --new rtl --inventory $(UNIT_CHANGES_OUT)/unchanged_listed.rst)
	$(call expect_fail,$@-changed-rtl,$(UNIT_CHANGES) --new $(UNIT_CHANGES_OUT)/rtl --inventory $(CHAIN_INVENTORY))
