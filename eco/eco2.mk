# METAL-ONLY ECO 2 (RELEASE 1.2)
# Stacked on ECO 1: the RTL and bench patches of both go onto a copy of rtl/,
# tb/ and model/, the constraint patches onto a copy of constraints/, the
# patched RTL is synthesised for the equivalence proof, and the ECO stage
# rewires spare cells on the 1.1 routed database, which eco/eco1.mk rebuilds
# unchanged.
ECO2 := build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_SDC_DIR := $(ECO2)/constraints
ECO2_FLOW := $(ECO2)/flow
ECO2_FINAL := $(ECO2_FLOW)/final
ECO2_PATCHES := $(ECO1_PATCHES) eco/eco2_rtl.patch eco/eco2_tb.patch
ECO2_RUNS := $(ECO1_RUNS)
ECO2_NETLIST := $(ECO2_FLOW)/synth/$(TOP).v
ECO2_THREADS ?= 4

# The corrected MII clock definitions alone, and with the 1.2 port phase and
# the narrowed synchronizer exception.
ECO2_CLOCK_PATCHES := eco/eco2_clocks.patch
ECO2_SDC_PATCHES := $(ECO2_CLOCK_PATCHES) eco/eco2_ports.patch
ECO2_SDC := $(addprefix $(ECO2_SDC_DIR)/,$(notdir $(SDC)))

# A make that runs inside the ECO's folder (its synthesis and own checks)
# takes the base rules only.
ifeq ($(filter $(abspath $(BUILD)),$(abspath $(ECO1_FLOW)) $(abspath $(ECO2_FLOW))),)

# CONSTRAINTS
# A copy of constraints/ with the patches applied, whose files source each
# other from their own folder. The copy is emptied first, so a folder outside
# the ECO's stops the rule.
# $(1): folder, $(2): patches
define patched_constraints
@case "$(abspath $(1))" in $(abspath $(ECO2))/*) ;; *) echo "eco2: $(1) is outside $(ECO2)"; exit 1;; esac
@rm -rf $(1)
@mkdir -p $(1)
@cp $(SDC) $(1)/
@for patch in $(2); do patch -p2 -s -d $(1) < $$patch || exit 1; done
@sed -i 's|^source constraints/|source [file dirname [info script]]/|' $(1)/*.sdc
endef

inputs_eco2_sdc := $(SDC) $(ECO2_SDC_PATCHES)
$(ECO2_SDC_DIR)/func.sdc: $(STAMPS)/eco2_sdc.md5
	@echo "eco2: patched constraints"
	$(call patched_constraints,$(ECO2_SDC_DIR),$(ECO2_SDC_PATCHES))

$(filter-out %/func.sdc,$(ECO2_SDC)): $(ECO2_SDC_DIR)/func.sdc

# The same with the clock patch alone, for the 1.1 layout.
ECO2_CLOCKS_SDC_DIR := $(ECO2)/constraints_1.1
inputs_eco2_clocks_sdc := $(SDC) $(ECO2_CLOCK_PATCHES)
$(ECO2_CLOCKS_SDC_DIR)/func.sdc: $(STAMPS)/eco2_clocks_sdc.md5
	$(call patched_constraints,$(ECO2_CLOCKS_SDC_DIR),$(ECO2_CLOCK_PATCHES))

# PATCHED SOURCES
inputs_eco2_src := $(RTL) $(wildcard tb/*) $(wildcard model/*) $(ECO2_PATCHES) design.json scripts/eco_design.py
$(ECO2)/design.json: $(STAMPS)/eco2_src.md5
	@echo "eco2: patched sources"
	@rm -rf $(ECO2_SRC)
	@mkdir -p $(ECO2_SRC)
	@cp -r rtl tb model $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do patch -p1 -s -d $(ECO2_SRC) < $$patch || exit 1; done
	@python3 scripts/eco_design.py design.json --src $(ECO2_SRC) $(addprefix --run ,$(ECO2_RUNS)) --out $@

# SYNTHESIS OF THE PATCHED RTL
inputs_eco2_synth := $(ECO2)/design.json $(SYNTH_SCRIPT) $(SDC)
$(ECO2_NETLIST): $(STAMPS)/eco2_synth.md5
	@$(MAKE) --no-print-directory synth BUILD=$(ECO2_FLOW) RTL="$$(echo $(ECO2_SRC)/rtl/*.sv)"

# ECO STAGE
# On the 1.1 routed database, timed with the ECO's constraints.
inputs_eco2 := $(ROUTE_COMMON) flow/metal_eco.tcl flow/settings/route.tcl flow/settings/eco.tcl eco/eco2.tcl \
  $(ECO2_SDC) $(ECO1_FLOW)/eco.odb
$(ECO2_FLOW)/eco.odb: $(STAMPS)/eco2.md5
	@mkdir -p $(ECO2_FLOW)/logs
	@echo "eco2: spare cells rewired on the 1.1 layout"
	@ECO_SETTINGS=eco/eco2.tcl ECO_START=$(ECO1_FLOW)/eco.odb FLOW_DIR=$(ECO2_FLOW) LAYOUT_SDC=$(ECO2_SDC_DIR)/layout.sdc \
	  $(LAYOUT) flow/metal_eco.tcl > $(ECO2_FLOW)/logs/metal_eco.log 2>&1 || (tail -20 $(ECO2_FLOW)/logs/metal_eco.log; exit 1)
	@grep "^METAL ECO" $(ECO2_FLOW)/logs/metal_eco.log

$(ECO2_FINAL)/$(TOP).def: $(ECO2_FLOW)/eco.odb

# GDS
inputs_eco2_gds := flow/stream.py flow/fill.py $(ECO2_FINAL)/$(TOP).def $(CELL_LAYOUTS)
$(ECO2_FINAL)/$(TOP).gds: $(STAMPS)/eco2_gds.md5
	@echo "eco2: stream, seal ring and fill"
	$(call stream_gds,$(ECO2_FINAL),$(ECO2_FLOW)/logs/gds.log)

.PHONY: eco2 eco2-signoff eco2-release eco2-own-checks eco2-spares eco2-masks eco2-masks-bad eco2-views eco2-picture
eco2: $(ECO2_FINAL)/$(TOP).gds $(ECO2_NETLIST) $(ECO2)/design.json $(ECO2_SDC)

ECO2_SIGNOFF = signoff run signoff/$(TOP)_eco2.toml -j $(ECO2_THREADS) -D build=$(BUILD) -D eco1=$(ECO1_FLOW) \
  -D eco=$(ECO2_FLOW) -D eco2=$(ECO2)

eco2-signoff: eco2
	$(ECO2_SIGNOFF)

eco2-release: eco2
	$(ECO2_SIGNOFF) --release --out build/signoff/$(TOP)_eco2_release

include tests/multicycle_eco2.mk

# MII CLOCKS AT THEIR PADS ON 1.1
# The sign-off's slack check on the 1.1 layout with each MII clock generated
# at its own pad must fail, and on the receive outputs' hold: the miss that
# the released constraints hid.
ECO2_CLOCKS_ON_11 = signoff run tests/mii_clocks/$(TOP)_eco1.toml --only slack -j $(ECO2_THREADS) -D build=$(BUILD) \
  -D eco=$(ECO1_FLOW) -D clocks=$(ECO2_CLOCKS_SDC_DIR) --out build/signoff/mii_clocks_1.1

.PHONY: eco2-clocks-on-1.1
eco2-clocks-on-1.1: $(ECO2_CLOCKS_SDC_DIR)/func.sdc $(ECO1)/design.json
	@mkdir -p build/checks-eco2
	@if $(ECO2_CLOCKS_ON_11) > build/checks-eco2/mii_clocks_1.1.log 2>&1; then \
	  echo "eco2-clocks-on-1.1: the 1.1 layout passed with each MII clock at its pad"; exit 1; fi
	@grep -q "mii_r" build/checks-eco2/mii_clocks_1.1.log || \
	  { tail -20 build/checks-eco2/mii_clocks_1.1.log; echo "eco2-clocks-on-1.1: failed, but not on the MII receive outputs"; exit 1; }
	@grep "FAIL\|mii_r" build/checks-eco2/mii_clocks_1.1.log | head -20

# OWN CHECKS
# The scan chains are the release's and the shift runs through the ECO's
# netlist, the reset check reads the patched RTL, the used spares of both
# ECOs must have left their ties, and the ports are reported with the ECO's
# constraints.
ECO2_CHECKS := check-reset-x check-scan-shift check-utilization check-decap check-spares check-spares-used-bad \
  check-pinout check-tm2 check-current check-clock-tree report-ports
ECO2_CHECK_VARS := BUILD=$(ECO2_FLOW) CHECKS_OUT=build/checks-eco2 SIGNOFF_OUT=build/signoff/$(TOP)_eco2 \
  RESET_X_RTL="$$(echo $(ECO2_SRC)/rtl/*.sv)" SYNTH_NETLIST=$(ECO2_NETLIST) STITCHED_NETLIST=$(ECO2_FINAL)/$(TOP).v \
  CHAIN_LIST=$(BUILD)/scan_chains.txt SPARE_LIST=$(BUILD)/spare_cells.txt \
  SPARES_USED=$(ECO2_FLOW)/spares_used_since_1.0.txt \
  TM2_LAYOUT=$(ECO2_FINAL)/$(TOP).def CHECK_SDC_DIR=$(ECO2_SDC_DIR)

$(ECO2_FLOW)/spares_used_since_1.0.txt: $(ECO1_FLOW)/spares_used.txt $(ECO2_FLOW)/eco.odb
	@cat $(ECO1_FLOW)/spares_used.txt $(ECO2_FLOW)/spares_used.txt > $@

eco2-own-checks: $(ECO2_FLOW)/spares_used_since_1.0.txt
	@$(MAKE) -k --no-print-directory $(ECO2_CHECKS) $(ECO2_CHECK_VARS)

# VIEWS
# The 1.2 views come from the ECO's database by the base views target, whose
# spare map marks the used cells of both ECOs.
views: eco2-views

eco2-views:
	@$(MAKE) --no-print-directory layout-views BUILD=$(ECO2_FLOW) VIEWS=$(ECO2)/views \
	  VIEW_SDC_DIR=$(ECO2_SDC_DIR)

# SPARE CHOICE
# The groups nearest the mii_rx_clk forward buffer, the MII receive output
# flops and the TDM output flops, queried from the 1.1 spare map that make
# views writes.
ECO2_MII_OUTPUTS := $(foreach bit,0 1 2 3,u_core.u_packet.u_mii_tx.mii_rxd[$(bit)]$$_DFFE_PN0P_) \
  u_core.u_packet.u_mii_tx.mii_rx_dv$$_DFFE_PN0P_
ECO2_TDM_OUTPUTS := $(foreach bit,0 1 2 3,u_core.u_stream.tdm_dout[$(bit)]$$_DFFE_PN0P_) \
  u_core.u_stream.tdm_fsync$$_DFFE_PN0P_
eco2-spares:
	@PYTHONPATH=scripts PYTHONDONTWRITEBYTECODE=1 python3 scripts/eco_spares.py --map $(ECO1)/views/spare_map.csv \
	  --def $(ECO1_FINAL)/$(TOP).def --lef $(TECH_LEF) $(CELL_LEFS) --cells "sg13g2_sdfrbpq_1 sg13g2_mux2_1" \
	  --anchor 'mii_rx_clk forward buffer=forward_mii_rx_clk10475' \
	  --anchor 'MII receive output flops=$(subst $(eval) ,$(comma),$(strip $(ECO2_MII_OUTPUTS)))' \
	  --anchor 'TDM output flops=$(subst $(eval) ,$(comma),$(strip $(ECO2_TDM_OUTPUTS)))'

# MASKS
# Against the 1.1 GDS, only the ECO's metal masks may differ, and every cell
# must stand as in 1.1. Metal4, Metal5 and their vias change only where
# rerouted nets leave them (eco/eco2.tcl). With Metal3 taken off the list the
# comparison must fail.
ECO2_MASKS := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
COMPARE_MASKS_ECO2 = klayout -b -r scripts/compare_masks.py -rd start=$(ECO1_FINAL)/$(TOP).gds \
  -rd final=$(ECO2_FINAL)/$(TOP).gds -rd layer_map=$(PLATFORM_DIR)/sg13g2.map

eco2-masks:
	@mkdir -p build/checks-eco2
	@$(COMPARE_MASKS_ECO2) -rd allowed="$(ECO2_MASKS)" > build/checks-eco2/masks.log 2>&1 || (cat build/checks-eco2/masks.log; exit 1)
	@grep "^changed\|^MASKS" build/checks-eco2/masks.log

eco2-masks-bad:
	$(call expect_fail,$@,$(COMPARE_MASKS_ECO2) -rd allowed="$(filter-out Metal3,$(ECO2_MASKS))")

# PICTURE
# The Metal2 and Metal3 wires and vias that ECO 2 adds and takes away
# (doc/eco2_wires.png is this target's output).
eco2-picture: $(ECO1_FINAL)/$(TOP).gds $(ECO2_FINAL)/$(TOP).gds
	@QT_QPA_PLATFORM=offscreen klayout -zz -r flow/eco_picture.py -rd start=$(ECO1_FINAL)/$(TOP).gds \
	  -rd final=$(ECO2_FINAL)/$(TOP).gds -rd png=doc/eco2_wires.png -rd size=900

endif
