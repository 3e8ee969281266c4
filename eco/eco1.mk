# METAL-ONLY ECO 1 (RELEASE 1.1)
# The RTL and bench patches of eco/ go onto a copy of rtl/, tb/ and model/,
# the patched RTL is synthesised for the equivalence proof, and the ECO stage
# rewires spare cells on the released routed database, which the base flow
# rebuilds unchanged.
ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_FLOW := $(ECO1)/flow
ECO1_FINAL := $(ECO1_FLOW)/final
ECO1_PATCHES := eco/eco1_rtl.patch eco/eco1_tb.patch
ECO1_RUNS := +test=rolechange
ECO1_NETLIST := $(ECO1_FLOW)/synth/$(TOP).v
ECO1_THREADS ?= 4

# A make that runs inside the ECO's folder (its synthesis and own checks)
# takes the base rules only.
ifneq ($(abspath $(BUILD)),$(abspath $(ECO1_FLOW)))

include eco/eco1_bench.mk

# PATCHED SOURCES
inputs_eco1_src := $(RTL) $(wildcard tb/*) $(wildcard model/*) $(ECO1_PATCHES) design.json scripts/eco_design.py
$(ECO1)/design.json: $(STAMPS)/eco1_src.md5
	@echo "eco1: patched sources"
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	@cp -r rtl tb model $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1_SRC) < $$patch || exit 1; done
	@python3 scripts/eco_design.py design.json --src $(ECO1_SRC) $(addprefix --run ,$(ECO1_RUNS)) --out $@

# SYNTHESIS OF THE PATCHED RTL
inputs_eco1_synth := $(ECO1)/design.json $(SYNTH_SCRIPT) $(SDC)
$(ECO1_NETLIST): $(STAMPS)/eco1_synth.md5
	@$(MAKE) --no-print-directory synth BUILD=$(ECO1_FLOW) RTL="$$(echo $(ECO1_SRC)/rtl/*.sv)"

# ECO STAGE
inputs_eco1 := $(ROUTE_COMMON) flow/metal_eco.tcl flow/settings/route.tcl flow/settings/eco.tcl eco/eco1.tcl \
  $(BUILD)/eco.odb
$(ECO1_FLOW)/eco.odb: $(STAMPS)/eco1.md5
	@mkdir -p $(ECO1_FLOW)/logs
	@echo "eco1: spare cells rewired on the released layout"
	@ECO_SETTINGS=eco/eco1.tcl ECO_START=$(BUILD)/eco.odb FLOW_DIR=$(ECO1_FLOW) $(LAYOUT) flow/metal_eco.tcl \
	  > $(ECO1_FLOW)/logs/metal_eco.log 2>&1 || (tail -20 $(ECO1_FLOW)/logs/metal_eco.log; exit 1)
	@grep "^METAL ECO" $(ECO1_FLOW)/logs/metal_eco.log

$(ECO1_FINAL)/$(TOP).def: $(ECO1_FLOW)/eco.odb

# GDS
inputs_eco1_gds := flow/stream.py flow/fill.py $(ECO1_FINAL)/$(TOP).def $(CELL_LAYOUTS)
$(ECO1_FINAL)/$(TOP).gds: $(STAMPS)/eco1_gds.md5
	@echo "eco1: stream, seal ring and fill"
	$(call stream_gds,$(ECO1_FINAL),$(ECO1_FLOW)/logs/gds.log)

.PHONY: eco1 eco1-signoff eco1-own-checks eco1-spares eco1-masks eco1-masks-bad
eco1: $(ECO1_FINAL)/$(TOP).gds $(ECO1_NETLIST) $(ECO1)/design.json

eco1-signoff: eco1
	signoff run signoff/$(TOP)_eco1.toml -j $(ECO1_THREADS) -D build=$(BUILD) -D eco=$(ECO1_FLOW)

# OWN CHECKS
# The scan chains are the release's and the shift runs through the ECO's
# netlist, the reset check reads the patched RTL, and the used spares must
# have left their ties.
ECO1_CHECKS := check-reset-x check-scan-shift check-utilization check-decap check-spares check-spares-used-bad \
  check-pinout check-tm2 check-current check-clock-tree report-ports
ECO1_CHECK_VARS := BUILD=$(ECO1_FLOW) CHECKS_OUT=build/checks-eco1 SIGNOFF_OUT=build/signoff/$(TOP)_eco1 \
  RESET_X_RTL="$$(echo $(ECO1_SRC)/rtl/*.sv)" SYNTH_NETLIST=$(ECO1_NETLIST) STITCHED_NETLIST=$(ECO1_FINAL)/$(TOP).v \
  CHAIN_LIST=$(BUILD)/scan_chains.txt SPARE_LIST=$(BUILD)/spare_cells.txt SPARES_USED=$(ECO1_FLOW)/spares_used.txt \
  TM2_LAYOUT=$(ECO1_FINAL)/$(TOP).def

eco1-own-checks:
	@$(MAKE) -k --no-print-directory $(ECO1_CHECKS) $(ECO1_CHECK_VARS)

# VIEWS
# The 1.1 views come from the ECO's database by the base views target, whose
# spare map marks the used cells.
.PHONY: eco1-views
views: eco1-views

eco1-views:
	@$(MAKE) --no-print-directory layout-views BUILD=$(ECO1_FLOW) VIEWS=$(ECO1)/views

# SPARE CHOICE
# The groups nearest the loopback register and the return receiver's
# signal-low gates, queried from the released spare map that make views
# writes.
eco1-spares:
	@PYTHONPATH=scripts PYTHONDONTWRITEBYTECODE=1 python3 scripts/eco_spares.py --map $(VIEWS)/spare_map.csv \
	  --def $(FINAL)/$(TOP).def --lef $(TECH_LEF) $(CELL_LEFS) \
	  --anchor 'loopback register=u_core.u_bypass.loopback$$_DFF_P_,_44712_' \
	  --anchor 'return receiver=_34843_,_34857_,_43110_,_44767_,u_core.u_rx_ret.state[1]$$_DFFE_PN0P_'

# MASKS
# Against the released GDS, only the ECO's metal masks may differ, and every
# cell must stand as released. With Metal3 taken off the list the comparison
# must fail.
ECO1_MASKS := Metal1 Via1 Metal2 Via2 Metal3
COMPARE_MASKS = klayout -b -r scripts/compare_masks.py -rd start=$(FINAL)/$(TOP).gds -rd final=$(ECO1_FINAL)/$(TOP).gds \
  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map

# PICTURE
# The Metal2 and Metal3 wires and vias that the ECO adds and takes away, for
# the integration notes (doc/eco1_wires.png is this target's output).
.PHONY: eco1-picture
eco1-picture: $(FINAL)/$(TOP).gds $(ECO1_FINAL)/$(TOP).gds
	@QT_QPA_PLATFORM=offscreen klayout -zz -r flow/eco_picture.py -rd start=$(FINAL)/$(TOP).gds \
	  -rd final=$(ECO1_FINAL)/$(TOP).gds -rd png=doc/eco1_wires.png -rd size=900

eco1-masks:
	@mkdir -p build/checks-eco1
	@$(COMPARE_MASKS) -rd allowed="$(ECO1_MASKS)" > build/checks-eco1/masks.log 2>&1 || (cat build/checks-eco1/masks.log; exit 1)
	@grep "^changed\|^MASKS" build/checks-eco1/masks.log

eco1-masks-bad:
	$(call expect_fail,$@,$(COMPARE_MASKS) -rd allowed="$(filter-out Metal3,$(ECO1_MASKS))")

endif
