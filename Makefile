TOP := easelo_rnc
THREADS ?= 8
BUILD ?= build/flow
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

# KIT
# Cells, pads and the technology come from the flow platform's views, which
# sign-off reads too; the SRAMs come from the PDK.
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAMS := RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
# The kit's own technology LEF, whose cut resistances the routed design's
# extraction takes
export KIT_TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_DIR)/lef/sg13g2_io.lef \
  $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
  $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(sram).lef)
SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib)

# DESIGN
RTL := $(sort $(wildcard rtl/*.sv))
SDC := $(sort $(wildcard constraints/*.sdc))
MODES := func shift capture
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs

export TOP THREADS PLATFORM_DIR TECH_LEF CELL_LEFS SLOW_LIBS FAST_LIBS SYNTH_DIR NETLIST
export RTL_FILES := $(RTL)
export FLOW_DIR := $(BUILD)
export FLOW_SDC := constraints/func.sdc
export SYNTH_SDC := constraints/func.sdc
export LAYOUT_SDC := constraints/layout.sdc
# The core's data limit, for the layout's repairs alone: the placement repair
# reads it, and the tree and routing stages once the tree is built.
export LAYOUT_LIMITS_SDC := constraints/layout_limits.sdc
MODE_SDC := $(filter-out $(LAYOUT_LIMITS_SDC),$(SDC))
# Sign-off and check-transitions add the transition limits of sign-off to
# every mode. The layout leaves them out, because the tree builder would take
# the clock limit as a looser aim than its own.
TRANSITION_SDC := constraints/transitions.sdc

OPEN_LAYOUT := openroad -exit -no_splash -threads $(THREADS)

include tools/tools.mk
include tools/gate_trial.mk
include tools/equiv_outputs.mk
include scripts/checks.mk
include scripts/proof_chain.mk
include tools/equiv_chain.mk
include tests/capture.mk
include tests/units.mk
include tests/multicycle.mk
include tests/bench.mk
include tests/tb_tests.mk
include tests/gate_duty.mk
include scripts/power.mk
include released/released.mk
include scripts/sram_drc.mk

.PHONY: all synth floorplan place route gds views signoff ci ci-flow early early-signoff equiv picture final-picture check-floorplan check-floorplan-bad check-constraints-bad clean FORCE
.SECONDEXPANSION:

all: place

# CONTENT STAMPS
# A stage runs again only when the content of one of its inputs changes.
$(STAMPS)/%.md5: $$(inputs_$$*) FORCE
	@mkdir -p $(@D)
	@md5sum $(inputs_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
inputs_synth := $(RTL) $(MODE_SDC) $(SYNTH_SCRIPT) $(SLOW_LIBS) $(TECH_LEF)
synth: $(NETLIST)

# LAYOUT STAGES
LAYOUT_COMMON := flow/common.tcl
inputs_floorplan := $(LAYOUT_COMMON) flow/floorplan.tcl flow/settings/floorplan.tcl flow/settings/scan.tcl $(MODE_SDC) $(NETLIST) $(TECH_LEF) $(CELL_LEFS)
inputs_macros := $(LAYOUT_COMMON) flow/macros.tcl flow/settings/macros.tcl $(BUILD)/floorplan.odb
inputs_grid := $(LAYOUT_COMMON) flow/grid.tcl flow/settings/grid.tcl $(BUILD)/macros.odb
inputs_scan_swap := $(LAYOUT_COMMON) flow/scan_swap.tcl flow/settings/scan.tcl $(BUILD)/grid.odb
inputs_global_place := $(LAYOUT_COMMON) flow/global_place.tcl flow/settings/place.tcl $(MODE_SDC) $(BUILD)/scan_swap.odb
inputs_scan_stitch := $(LAYOUT_COMMON) flow/scan_stitch.tcl flow/settings/scan.tcl $(MODE_SDC) $(BUILD)/global_place.odb
inputs_spares := $(LAYOUT_COMMON) flow/spares.tcl flow/settings/spares.tcl $(SDC) $(BUILD)/scan_stitch.odb
inputs_detail_place := $(LAYOUT_COMMON) flow/detail_place.tcl flow/settings/place.tcl $(SDC) $(BUILD)/spares.odb

# From the clock tree on, the stages time the slow and fast corners together.
ROUTE_COMMON := $(LAYOUT_COMMON) flow/corners.tcl flow/settings/place.tcl flow/settings/cts.tcl $(SDC) $(FAST_LIBS) $(KIT_TECH_LEF)
inputs_cts := $(ROUTE_COMMON) flow/cts.tcl $(BUILD)/detail_place.odb
inputs_global_route := $(ROUTE_COMMON) flow/global_route.tcl flow/settings/route.tcl $(BUILD)/cts.odb
inputs_detail_route := $(ROUTE_COMMON) flow/detail_route.tcl flow/settings/route.tcl $(BUILD)/global_route.odb
inputs_eco := $(ROUTE_COMMON) flow/eco.tcl flow/settings/route.tcl flow/settings/eco.tcl $(BUILD)/detail_route.odb

STAGES := floorplan macros grid scan_swap global_place scan_stitch spares detail_place cts global_route detail_route eco
$(foreach stage,$(STAGES),$(BUILD)/$(stage).odb): $(BUILD)/%.odb: $(STAMPS)/%.md5
	@mkdir -p $(LOGS)
	@echo "layout: $*"
	@$(LAYOUT) flow/$*.tcl > $(LOGS)/$*.log 2>&1 || (tail -20 $(LOGS)/$*.log; exit 1)

floorplan: $(BUILD)/macros.odb
place: $(BUILD)/detail_place.odb $(BUILD)/checks/placed.ok picture
route: $(BUILD)/eco.odb

# The ECO stage writes the final DEF and netlist beside its database.
FINAL := $(BUILD)/final
$(FINAL)/$(TOP).def: $(BUILD)/eco.odb

# GDS
# The routed DEF is streamed with the kit's cell, pad and SRAM layouts, the
# kit's seal ring is added around the die, and our own fill goes on every
# layer, all in the design's top cell.
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
CELL_LAYOUTS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_io/gds/sg13g2_io.gds \
  $(PLATFORM_DIR)/gds/bondpad_70x70.gds $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/gds/$(sram).gds)
inputs_gds := flow/stream.py flow/fill.py $(FINAL)/$(TOP).def $(CELL_LAYOUTS)

# Stream, seal ring and fill of the routed DEF in folder $(1), with the log $(2).
define stream_gds
@mkdir -p $(dir $(2))
@klayout -zz -r flow/stream.py -rd design_def=$(1)/$(TOP).def -rd lefs="$(TECH_LEF) $(CELL_LEFS)" \
  -rd cell_layouts="$(CELL_LAYOUTS)" -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd output=$(1)/stream.gds \
  > $(2) 2>&1 || (tail -20 $(2); exit 1)
@die=$$(awk '/^DIEAREA/ {print ($$7 - $$3) / 1000.0; exit}' $(1)/$(TOP).def); \
  PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
  -rd input=$(1)/stream.gds -rd width=$$die -rd height=$$die -rd output=$(1)/sealed.gds \
  >> $(2) 2>&1 || (tail -20 $(2); exit 1)
@klayout -zz -r flow/fill.py -rd design_gds=$(1)/sealed.gds -rd output=$(1)/$(TOP).gds \
  >> $(2) 2>&1 || (tail -20 $(2); exit 1)
@grep "^STREAM\|^FILL" $(2)
endef

$(FINAL)/$(TOP).gds: $(STAMPS)/gds.md5
	@echo "gds: stream, seal ring and fill"
	$(call stream_gds,$(FINAL),$(LOGS)/gds.log)

gds: $(FINAL)/$(TOP).gds

# FILL REPORT
# Global density and the lowest and highest window of each layer, on the
# windows of the kit's density rules; the kit's deck judges them in sign-off.
FILL_GDS ?= $(FINAL)/$(TOP).gds
.PHONY: fill-report
fill-report:
	@python3 scripts/fill_report.py $(FILL_GDS) --rules $(KIT_KLAYOUT)/python/sg13g2_pycell_lib/sg13g2_tech_mod.json \
	  --out $(basename $(FILL_GDS)).density.txt

# SIGN-OFF
# The sign-off run on the merged GDS, then our own checks and reports on the
# same layout; each failure is reported and the target fails at the end.
signoff: $(FINAL)/$(TOP).gds
	@status=0; \
	signoff run signoff/$(TOP).toml -j $(THREADS) -D build=$(BUILD) > $(BUILD)/signoff.log 2>&1 || status=1; \
	cat $(BUILD)/signoff.log; \
	$(MAKE) -k --no-print-directory own-checks check-current check-clock-tree check-clock-tree-bad \
	  check-capture check-capture-bad check-capture-timing check-capture-timing-bad \
	  check-multicycle check-multicycle-bad report-ports fill-report equiv equiv-chain report-gate-timing report-gate-timing-bad \
	  report-gate-faults report-gate-faults-bad report-reset-mux-faults report-reset-mux-faults-bad bench-netlist \
	  || status=1; \
	exit $$status

# CONSTRAINT AND SUPPLY CHECKS
# Each mode's constraints are read on the stitched placement; a name that
# matches nothing, an unconstrained endpoint, an unclocked register, an
# illegal placement or a supply net in pieces stops the flow.
inputs_checks := $(LAYOUT_COMMON) flow/checks.tcl $(MODE_SDC) $(CHECK_HOOK) $(BUILD)/scan_stitch.odb
$(foreach mode,$(MODES),$(BUILD)/checks/$(mode).ok): $(BUILD)/checks/%.ok: $(STAMPS)/checks.md5
	@mkdir -p $(@D) $(LOGS)
	@echo "check: $* constraints"
	@rm -f $@
	@CHECK_SDC=constraints/$*.sdc $(call CHECK_LAYOUT,$*) flow/checks.tcl > $(LOGS)/checks_$*.log 2>&1 || (tail -20 $(LOGS)/checks_$*.log; exit 1)
	@touch $@

# Two bad cases, a name that matches nothing and an interface left without
# constraints, must stop the same check.
BAD_CONSTRAINTS := unmatched_name missing_mii
check-constraints-bad: flow/checks.tcl $(BUILD)/scan_stitch.odb $(foreach case,$(BAD_CONSTRAINTS),tests/cases/$(case).sdc)
	@mkdir -p $(BUILD)/checks $(LOGS)
	@for case in $(BAD_CONSTRAINTS); do \
	  echo "check: the constraint case $$case must fail"; \
	  if CHECK_SDC=tests/cases/$$case.sdc $(call CHECK_LAYOUT,$$case) flow/checks.tcl > $(LOGS)/checks_$$case.log 2>&1; then \
	    echo "the checks passed the bad case $$case"; exit 1; \
	  fi; \
	done

# FLOORPLAN AND SCAN CHECK
FLOORPLAN_CHECK = $(OPEN_LAYOUT) scripts/check_floorplan.tcl
inputs_floorplan_check := scripts/check_floorplan.tcl $(wildcard flow/settings/*.tcl) $(wildcard doc/pinout.csv) $(BUILD)/scan_stitch.odb
$(BUILD)/checks/floorplan.ok: $(STAMPS)/floorplan_check.md5
	@mkdir -p $(@D) $(LOGS)
	@echo "check: floorplan and scan"
	@rm -f $@
	@CHECK_DEF=$(BUILD)/scan_stitch.def CHECK_SETTINGS=flow/settings CHECK_PINOUT=doc/pinout.csv \
	  $(FLOORPLAN_CHECK) > $(LOGS)/check_floorplan.log 2>&1 || (cat $(LOGS)/check_floorplan.log; exit 1)
	@grep "^CHECK" $(LOGS)/check_floorplan.log
	@touch $@

check-floorplan: $(BUILD)/checks/floorplan.ok

# The same check on the detailed placement adds the spare reach and the decap.
inputs_placed_check := scripts/check_floorplan.tcl $(wildcard flow/settings/*.tcl) $(BUILD)/detail_place.odb
$(BUILD)/checks/placed.ok: $(STAMPS)/placed_check.md5
	@mkdir -p $(@D) $(LOGS)
	@echo "check: placed floorplan, scan, spares and decap"
	@rm -f $@
	@CHECK_DEF=$(BUILD)/detail_place.def CHECK_SETTINGS=flow/settings \
	  $(FLOORPLAN_CHECK) > $(LOGS)/check_placed.log 2>&1 || (cat $(LOGS)/check_placed.log; exit 1)
	@grep "^CHECK \(utilization\|spare_reach\|decap\|summary\)" $(LOGS)/check_placed.log
	@touch $@

# The bad case turns a macro's pin side, widens the packet channels and lifts
# the signal layers; the check must fail on it.
check-floorplan-bad: scripts/check_floorplan.tcl tests/cases/bad_floorplan.tcl $(BUILD)/scan_stitch.odb
	@mkdir -p $(LOGS)
	@echo "check: the bad floorplan case must fail"
	@if CHECK_DEF=$(BUILD)/scan_stitch.def CHECK_SETTINGS=flow/settings CHECK_OVERRIDE=tests/cases/bad_floorplan.tcl \
	  $(FLOORPLAN_CHECK) > $(LOGS)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	else grep "^CHECK.*FAIL" $(LOGS)/check_floorplan_bad.log; fi

# CI
ci-flow: $(foreach mode,$(MODES),$(BUILD)/checks/$(mode).ok) check-constraints-bad $(BUILD)/checks/floorplan.ok check-floorplan-bad early

early: $(BUILD)/scan_stitch.odb
	@echo "placed DEF: $(BUILD)/scan_stitch.def"

# The sign-off command's early run holds each mode's constraints to the
# specification's limits on the stitched placement.
early-signoff: early
	signoff run signoff/$(TOP).toml --early $(BUILD)/scan_stitch.def --out $(BUILD)/signoff-early

ci: ci-flow equiv equiv-chain check-unit-changes-bad early-signoff check-tb-tests check-tb-tests-bad bench-dpreset-bad \
  check-dpreset-phases check-dpreset-phases-bad bench-tdmlanes-bad bench-ctlcount-bad bench-bypasscut-bad
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci -j $(THREADS)

# PICTURE
picture: doc/placed.png
inputs_picture := flow/picture.tcl $(BUILD)/detail_place.odb
doc/placed.png: $(STAMPS)/picture.md5
	@mkdir -p $(BUILD)/picture
	@PICTURE_DEF=$(BUILD)/detail_place.def PICTURE_PNG=$(BUILD)/picture/placed.png PICTURE_RESOLUTION=3.77 \
	  QT_QPA_PLATFORM=offscreen $(OPEN_LAYOUT) flow/picture.tcl > $(LOGS)/picture.log 2>&1
	@cp $(BUILD)/picture/placed.png $@

# HAND-OFF VIEWS
# The views are written from the layout that the build holds, which make gds
# builds; a missing file stops the target, and nothing in the build is
# rebuilt or changed. Each corner's Liberty model and SPEF come from a layout
# session of its own, with the pads timed from the kit's pad views as at
# sign-off.
VIEWS ?= $(BUILD)/views
VIEW_INPUTS = $(BUILD)/eco.odb $(FINAL)/$(TOP).def $(FINAL)/$(TOP).gds
VIEW_MODES := func shift capture
VIEW_SDC_DIR := constraints
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MAIN_CORNER := typ_1p20V_25C
view_libs_slow_1p08V_125C := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
view_libs_typ_1p20V_25C := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)
view_libs_fast_1p32V_m40C := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib)
view_scale_slow_1p08V_125C := 1.12
view_scale_typ_1p20V_25C := 1
view_scale_fast_1p32V_m40C := 0.88
PAD_LEFS := $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef
PINOUT_PAGE = PYTHONPATH=scripts PYTHONDONTWRITEBYTECODE=1 python3 scripts/pinout_page.py \
  --pinout doc/pinout.csv --settings flow/settings/floorplan.tcl --def $(FINAL)/$(TOP).def --lef $(PAD_LEFS)

.PHONY: pinout-page views layout-views
views: layout-views

layout-views:
	@for file in $(VIEW_INPUTS); do \
	  test -f $$file || { echo "views: $$file is missing, make gds builds it"; exit 1; }; \
	done
	@mkdir -p $(VIEWS)/logs
	@echo "views: GDS"
	@cp $(FINAL)/$(TOP).gds $(VIEWS)/$(TOP).gds
	@$(foreach corner,$(VIEW_CORNERS),echo "views: Liberty and SPEF, $(corner)"; \
	  VIEW_CORNER=$(corner) VIEW_LIBS="$(view_libs_$(corner))" VIEW_C_SCALE=$(view_scale_$(corner)) \
	  VIEW_MAIN_CORNER=$(VIEW_MAIN_CORNER) VIEW_MODES="$(VIEW_MODES)" VIEW_SDC_DIR=$(VIEW_SDC_DIR) VIEW_DIR=$(VIEWS) \
	  $(LAYOUT) flow/views.tcl > $(VIEWS)/logs/views_$(corner).log 2>&1 \
	  || { tail -20 $(VIEWS)/logs/views_$(corner).log; exit 1; };)
	@echo "views: spare map"
	@SPARE_DIR=$(VIEWS) $(LAYOUT) flow/spare_map.tcl > $(VIEWS)/logs/spare_map.log 2>&1 \
	  || { tail -20 $(VIEWS)/logs/spare_map.log; exit 1; }
	@klayout -zz -r flow/spare_picture.py -rd design_def=$(FINAL)/$(TOP).def -rd lefs="$(TECH_LEF) $(CELL_LEFS)" \
	  -rd spares=$(VIEWS)/spare_map.csv -rd settings=flow/settings/spares.tcl -rd png=$(VIEWS)/spare_map.png \
	  > $(VIEWS)/logs/spare_picture.log 2>&1 \
	  || { tail -20 $(VIEWS)/logs/spare_picture.log; exit 1; }
	@echo "views: pinout page"
	@$(PINOUT_PAGE) --out $(VIEWS)/pinout.rst
	@ls $(VIEWS)

# The pinout page in doc/ is generated from the same sources.
pinout-page:
	@$(PINOUT_PAGE) --out doc/pinout.rst

# The merged GDS with pads, seal ring and fill, as a small picture for the README.
final-picture: $(FINAL)/$(TOP).gds
	@mkdir -p $(BUILD)/picture
	@QT_QPA_PLATFORM=offscreen klayout -zz -r flow/gds_picture.py -rd gds=$(FINAL)/$(TOP).gds \
	  -rd lyp=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp -rd png=$(BUILD)/picture/final.png -rd size=700 \
	  > $(LOGS)/final_picture.log 2>&1
	@cp $(BUILD)/picture/final.png doc/final.png

clean:
	rm -rf $(BUILD)
