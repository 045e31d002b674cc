# -----------------------------------------------------------------------------
# Makefile : implementation flow of Epernay-TKS
# -----------------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

# Each stage runs through scripts/stage.py, which reruns it only when the
# content of its inputs, or its command, has changed since the stamp.
STAGE     := python3 scripts/stage.py
OPENROAD  := openroad -no_init -no_splash -threads 4 -exit
YOSYS     := yosys -c

.PHONY: all ci ci-flow tile tile-synth tile-floorplan tile-pins tile-tapcell tile-pdn tile-spares tile-scan-replace \
        tile-global-place tile-scan-stitch tile-place tile-image tile-check-floorplan \
        tile-cts tile-global-route tile-route tile-final tile-vt tile-final-outputs tile-final-image tile-gds tile-views \
        tile-check-floorplan-fails top top-views top-synth top-floorplan top-pins top-tapcell top-pdn top-spares \
        top-scan-replace top-global-place top-scan-stitch top-place top-image top-tile-latency top-cts \
        top-global-route top-route top-final top-final-outputs top-vt top-eco top-net-names top-last-eco top-final-image top-gds clean-tile clean-top

all: tile

# ---------------------------------------------------------------- CI
ci:
	bash scripts/ci.sh

ci-flow: tile-place tile-check-floorplan tile-check-floorplan-fails

# ---------------------------------------------------------------- sign-off
# Both levels from their committed sources to GDS, the sign-off command on
# each, then the scan flush, the reset X check and flat timing on the final
# netlists. It takes hours and runs outside CI.
.PHONY: signoff flat-timing

signoff:
	bash scripts/signoff.sh

# ---------------------------------------------------------------- tks_tile
TILE          := build/tks_tile
TILE_ENV      := env LEVEL=tks_tile
TILE_SETTINGS := flow/settings/tks_tile.tcl
TILE_SDC      := constraints/tks_tile.func.sdc constraints/tks_tile.sdc
TILE_COMMON   := flow/common.tcl $(TILE_SETTINGS) $(TILE_SDC)

tile: tile-place tile-image tile-check-floorplan tile-gds tile-views tile-final-image

tile-synth:
	$(STAGE) $(TILE)/1_synth.stamp --log $(TILE)/logs/1_synth.log \
	    --inputs @flow/tks_tile.f flow/synth.tcl $(TILE_SETTINGS) \
	    --outputs $(TILE)/1_synth.v \
	    -- $(TILE_ENV) $(YOSYS) flow/synth.tcl

tile-floorplan: tile-synth
	$(STAGE) $(TILE)/2_floorplan.stamp --log $(TILE)/logs/2_floorplan.log \
	    --inputs $(TILE)/1_synth.v flow/floorplan.tcl $(TILE_COMMON) \
	    --outputs $(TILE)/2_floorplan.odb \
	    -- $(TILE_ENV) $(OPENROAD) flow/floorplan.tcl

tile-pins: tile-floorplan
	$(STAGE) $(TILE)/3_pins.stamp --log $(TILE)/logs/3_pins.log \
	    --inputs $(TILE)/2_floorplan.odb flow/pins.tcl floorplan/tks_tile.pins $(TILE_COMMON) \
	    --outputs $(TILE)/3_pins.odb \
	    -- $(TILE_ENV) $(OPENROAD) flow/pins.tcl

tile-tapcell: tile-pins
	$(STAGE) $(TILE)/4_tapcell.stamp --log $(TILE)/logs/4_tapcell.log \
	    --inputs $(TILE)/3_pins.odb flow/tapcell.tcl $(TILE_COMMON) \
	    --outputs $(TILE)/4_tapcell.odb \
	    -- $(TILE_ENV) $(OPENROAD) flow/tapcell.tcl

tile-pdn: tile-tapcell
	$(STAGE) $(TILE)/5_pdn.stamp --log $(TILE)/logs/5_pdn.log \
	    --inputs $(TILE)/4_tapcell.odb flow/pdn_tile.tcl $(TILE_COMMON) \
	    --outputs $(TILE)/5_pdn.odb \
	    -- $(TILE_ENV) $(OPENROAD) flow/pdn_tile.tcl

# Spare cell groups, placed and locked before global placement
tile-spares: tile-pdn
	$(STAGE) $(TILE)/5_spares.stamp --log $(TILE)/logs/5_spares.log \
	    --inputs $(TILE)/5_pdn.odb flow/spares.tcl $(TILE_COMMON) \
	    --outputs $(TILE)/5_spares.odb $(TILE)/reports/5_spares.rpt \
	    -- $(TILE_ENV) $(OPENROAD) flow/spares.tcl

tile-scan-replace: tile-spares
	$(STAGE) $(TILE)/6_scan_replace.stamp --log $(TILE)/logs/6_scan_replace.log \
	    --inputs $(TILE)/5_spares.odb flow/scan_replace.tcl $(TILE_COMMON) \
	    --outputs $(TILE)/6_scan_replace.odb \
	    -- $(TILE_ENV) $(OPENROAD) flow/scan_replace.tcl

tile-global-place: tile-scan-replace
	$(STAGE) $(TILE)/7_global_place.stamp --log $(TILE)/logs/7_global_place.log \
	    --inputs $(TILE)/6_scan_replace.odb flow/global_place.tcl $(TILE_COMMON) \
	    --outputs $(TILE)/7_global_place.odb \
	    -- $(TILE_ENV) $(OPENROAD) flow/global_place.tcl

tile-scan-stitch: tile-global-place
	$(STAGE) $(TILE)/8_scan_stitch.stamp --log $(TILE)/logs/8_scan_stitch.log \
	    --inputs $(TILE)/7_global_place.odb flow/scan_stitch.tcl $(TILE_COMMON) \
	    --outputs $(TILE)/8_scan_stitch.odb $(TILE)/8_scan_chains.txt \
	    -- $(TILE_ENV) $(OPENROAD) flow/scan_stitch.tcl

tile-place: tile-scan-stitch
	$(STAGE) $(TILE)/9_place.stamp --log $(TILE)/logs/9_place.log \
	    --inputs $(TILE)/8_scan_stitch.odb flow/place.tcl $(TILE_COMMON) \
	    --outputs $(TILE)/9_place.odb $(TILE)/9_place.v \
	    -- $(TILE_ENV) $(OPENROAD) flow/place.tcl

tile-image: tile-place
	$(STAGE) $(TILE)/9_place_image.stamp --log $(TILE)/logs/9_place_image.log \
	    --inputs $(TILE)/9_place.odb flow/image.tcl $(TILE_SETTINGS) \
	    --outputs $(TILE)/9_place.png \
	    -- $(TILE_ENV) STAGE=9_place RESOLUTION=0.04 $(OPENROAD) flow/image.tcl

tile-cts: tile-place
	$(STAGE) $(TILE)/10_cts.stamp --log $(TILE)/logs/10_cts.log \
	    --inputs $(TILE)/9_place.odb flow/cts.tcl $(TILE_COMMON) \
	    --outputs $(TILE)/10_cts.odb \
	    -- $(TILE_ENV) $(OPENROAD) flow/cts.tcl

tile-global-route: tile-cts
	$(STAGE) $(TILE)/11_global_route.stamp --log $(TILE)/logs/11_global_route.log \
	    --inputs $(TILE)/10_cts.odb flow/global_route.tcl $(TILE_COMMON) \
	    --outputs $(TILE)/11_global_route.odb \
	    -- $(TILE_ENV) $(OPENROAD) flow/global_route.tcl

tile-route: tile-global-route
	$(STAGE) $(TILE)/12_route.stamp --log $(TILE)/logs/12_route.log \
	    --inputs $(TILE)/11_global_route.odb flow/detailed_route.tcl $(TILE_COMMON) \
	    --outputs $(TILE)/12_route.odb \
	    -- $(TILE_ENV) $(OPENROAD) flow/detailed_route.tcl

tile-final: tile-route
	$(STAGE) $(TILE)/13_final.stamp --log $(TILE)/logs/13_final.log \
	    --inputs $(TILE)/12_route.odb flow/final.tcl $(TILE_COMMON) \
	    --outputs $(TILE)/13_final.odb $(TILE)/13_final.spef \
	    -- $(TILE_ENV) $(OPENROAD) flow/final.tcl

# Leakage recovery on the routed tile
tile-vt: tile-final
	$(STAGE) $(TILE)/14_vt.stamp --log $(TILE)/logs/14_vt.log \
	    --inputs $(TILE)/13_final.odb $(TILE)/13_final.spef flow/vt_recover.tcl $(TILE_COMMON) \
	    --outputs $(TILE)/14_vt.odb $(TILE)/reports/14_vt.rpt \
	    -- $(TILE_ENV) $(OPENROAD) flow/vt_recover.tcl

# Final outputs
TILE_LAST := 14_vt

tile-final-outputs: tile-vt
	$(STAGE) $(TILE)/final.stamp --log $(TILE)/logs/final.log \
	    --inputs $(TILE)/$(TILE_LAST).odb flow/final_outputs.tcl $(TILE_COMMON) \
	    --outputs $(TILE)/final.odb $(TILE)/final.def $(TILE)/final.v $(TILE)/final.spef $(TILE)/reports/final.rpt \
	    -- $(TILE_ENV) STAGE=$(TILE_LAST) $(OPENROAD) flow/final_outputs.tcl

tile-final-image: tile-final-outputs
	$(STAGE) $(TILE)/final_image.stamp --log $(TILE)/logs/final_image.log \
	    --inputs $(TILE)/final.odb flow/image.tcl $(TILE_SETTINGS) \
	    --outputs $(TILE)/final.png \
	    -- $(TILE_ENV) STAGE=final RESOLUTION=0.1 $(OPENROAD) flow/image.tcl

# GDS from the final DEF, with the platform's layer map and cell layouts
KIT       := $(FLOW_HOME)/platforms/asap7
KIT_LEF   := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS   := $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE ?= /opt/eda/bin/python3

tile-gds: tile-final-outputs
	$(STAGE) $(TILE)/final_gds.stamp --log $(TILE)/logs/final_gds.log \
	    --inputs $(TILE)/final.def flow/stream.py \
	    --outputs $(TILE)/final.gds \
	    -- $(PYTHON_EXE) flow/stream.py --def $(TILE)/final.def --top tks_tile \
	       --tech $(KIT)/KLayout/asap7.lyt --lef $(KIT_LEF) --gds $(KIT_GDS) --out $(TILE)/final.gds

# Hand-off views for the top, one corner a session, from the SDC without
# driving cells and port delays that handoff_sdc.tcl writes
TILE_VIEWS       := $(TILE)/views
TILE_VIEW_SDC    := $(TILE_VIEWS)/tks_tile_views.sdc
TILE_VIEW_INPUTS := $(TILE)/final.odb $(TILE)/final.spef $(TILE)/final.v $(TILE_VIEW_SDC) flow/views.tcl $(TILE_COMMON)
TILE_VIEW_ENV    := $(TILE_ENV) VIEW_SDC=$(TILE_VIEW_SDC)

tile-views: tile-final-outputs
	mkdir -p $(TILE_VIEWS)
	$(STAGE) $(TILE_VIEWS)/sdc.stamp --log $(TILE)/logs/views_sdc.log \
	    --inputs $(TILE)/final.odb $(TILE)/final.spef flow/handoff_sdc.tcl $(TILE_COMMON) \
	    --outputs $(TILE_VIEW_SDC) \
	    -- $(TILE_ENV) MODE=views DATABASE=$(TILE)/final.odb SPEF=$(TILE)/final.spef OUTPUT=$(TILE_VIEW_SDC) \
	       $(OPENROAD) flow/handoff_sdc.tcl
	$(STAGE) $(TILE_VIEWS)/SS.stamp --log $(TILE)/logs/views_SS.log \
	    --inputs $(TILE_VIEW_INPUTS) \
	    --outputs $(TILE_VIEWS)/tks_tile.lef $(TILE_VIEWS)/tks_tile_SS.lib $(TILE_VIEWS)/tks_tile.v \
	    -- $(TILE_VIEW_ENV) CORNER=SS $(OPENROAD) flow/views.tcl
	$(STAGE) $(TILE_VIEWS)/FF.stamp --log $(TILE)/logs/views_FF.log \
	    --inputs $(TILE_VIEW_INPUTS) \
	    --outputs $(TILE_VIEWS)/tks_tile_FF.lib \
	    -- $(TILE_VIEW_ENV) CORNER=FF $(OPENROAD) flow/views.tcl
	$(STAGE) $(TILE_VIEWS)/TT.stamp --log $(TILE)/logs/views_TT.log \
	    --inputs $(TILE_VIEW_INPUTS) \
	    --outputs $(TILE_VIEWS)/tks_tile_TT.lib \
	    -- $(TILE_VIEW_ENV) CORNER=TT $(OPENROAD) flow/views.tcl

# Floorplan and scan targets on the placed tile
TILE_CHECK := openroad -python -exit scripts/check_floorplan.py --db $(TILE)/9_place.odb \
              --settings $(TILE_SETTINGS) --limits signoff/tks_tile.limits.toml

tile-check-floorplan: tile-place
	$(TILE_CHECK) --pins floorplan/tks_tile.pins

# The same check must reject a pin file that puts in_valid on the north edge
tile-check-floorplan-fails: tile-place
	@if $(TILE_CHECK) --pins tests/cases/tks_tile_pin_north.pins > $(TILE)/reports/check_floorplan_fails.log 2>&1; then \
	    echo "check_floorplan passed a pin on the wrong edge"; exit 1; fi
	grep "^FAIL  pin sides .*in_valid on south, file says north" $(TILE)/reports/check_floorplan_fails.log

clean-tile:
	rm -rf $(TILE)

# ---------------------------------------------------------------- tks_top
# The top reads the routed tile's views. Before those exist, it runs on trial
# views of the placed tile, written one corner a session, when make is given
# TOP_VIEWS=$(TOP)/tile_views.
TOP          := build/tks_top
TRIAL_VIEWS  := $(TOP)/tile_views
TOP_VIEWS    ?= $(TILE_VIEWS)
TOP_ENV      := env LEVEL=tks_top TILE_VIEWS=$(TOP_VIEWS)
TOP_SETTINGS := flow/settings/tks_top.tcl
TOP_SDC      := constraints/tks_top.func.sdc constraints/tks_top.sdc
TOP_TILE     := $(TOP_VIEWS)/tks_tile.lef $(TOP_VIEWS)/tks_tile_SS.lib $(TOP_VIEWS)/tks_tile_FF.lib
TOP_COMMON   := flow/common.tcl $(TOP_SETTINGS) $(TOP_SDC) $(TOP_TILE)
VIEW_INPUTS  := $(TILE)/9_place.odb flow/abstract.tcl flow/common.tcl $(TILE_SETTINGS) $(TILE_SDC)

top: top-place top-image top-gds top-final-image

top-views: tile-place
	$(STAGE) $(TRIAL_VIEWS)/SS.stamp --log $(TOP)/logs/0_views_SS.log \
	    --inputs $(VIEW_INPUTS) \
	    --outputs $(TRIAL_VIEWS)/tks_tile.lef $(TRIAL_VIEWS)/tks_tile_SS.lib \
	    -- $(TILE_ENV) CORNER=SS VIEW_DIR=$(TRIAL_VIEWS) $(OPENROAD) flow/abstract.tcl
	$(STAGE) $(TRIAL_VIEWS)/FF.stamp --log $(TOP)/logs/0_views_FF.log \
	    --inputs $(VIEW_INPUTS) \
	    --outputs $(TRIAL_VIEWS)/tks_tile_FF.lib \
	    -- $(TILE_ENV) CORNER=FF VIEW_DIR=$(TRIAL_VIEWS) $(OPENROAD) flow/abstract.tcl
	$(STAGE) $(TRIAL_VIEWS)/TT.stamp --log $(TOP)/logs/0_views_TT.log \
	    --inputs $(VIEW_INPUTS) \
	    --outputs $(TRIAL_VIEWS)/tks_tile_TT.lib \
	    -- $(TILE_ENV) CORNER=TT VIEW_DIR=$(TRIAL_VIEWS) $(OPENROAD) flow/abstract.tcl

# The routed tile's views come from the tile's own flow, which the top leaves
# to its owner
ifeq ($(TOP_VIEWS),$(TRIAL_VIEWS))
top-synth: top-views
endif

top-synth:
	$(STAGE) $(TOP)/1_synth.stamp --log $(TOP)/logs/1_synth.log \
	    --inputs @flow/tks_top.f flow/synth.tcl $(TOP_SETTINGS) $(TOP_VIEWS)/tks_tile_SS.lib \
	    --outputs $(TOP)/1_synth.v \
	    -- $(TOP_ENV) $(YOSYS) flow/synth.tcl

top-floorplan: top-synth
	$(STAGE) $(TOP)/2_floorplan.stamp --log $(TOP)/logs/2_floorplan.log \
	    --inputs $(TOP)/1_synth.v flow/floorplan.tcl flow/macros.tcl $(TOP_COMMON) \
	    --outputs $(TOP)/2_floorplan.odb \
	    -- $(TOP_ENV) $(OPENROAD) flow/floorplan.tcl

top-pins: top-floorplan
	$(STAGE) $(TOP)/3_pins.stamp --log $(TOP)/logs/3_pins.log \
	    --inputs $(TOP)/2_floorplan.odb flow/pins.tcl floorplan/tks_top.pins $(TOP_COMMON) \
	    --outputs $(TOP)/3_pins.odb \
	    -- $(TOP_ENV) $(OPENROAD) flow/pins.tcl

top-tapcell: top-pins
	$(STAGE) $(TOP)/4_tapcell.stamp --log $(TOP)/logs/4_tapcell.log \
	    --inputs $(TOP)/3_pins.odb flow/tapcell.tcl $(TOP_COMMON) \
	    --outputs $(TOP)/4_tapcell.odb \
	    -- $(TOP_ENV) $(OPENROAD) flow/tapcell.tcl

top-pdn: top-tapcell
	$(STAGE) $(TOP)/5_pdn.stamp --log $(TOP)/logs/5_pdn.log \
	    --inputs $(TOP)/4_tapcell.odb flow/pdn_top.tcl floorplan/tks_top.supply $(TOP_COMMON) \
	    --outputs $(TOP)/5_pdn.odb \
	    -- $(TOP_ENV) $(OPENROAD) flow/pdn_top.tcl

# Every feeder bank register lies within its tile's span in the final
# database, and the same database checked against spans one tile east fails
.PHONY: top-check-banks top-check-banks-fails
BANK_STAGE ?= final

top-check-banks:
	$(TOP_ENV) STAGE=$(BANK_STAGE) $(OPENROAD) flow/check_banks.tcl

top-check-banks-fails:
	@if $(TOP_ENV) STAGE=$(BANK_STAGE) SHIFT=1 $(OPENROAD) flow/check_banks.tcl > $(TOP)/reports/check_banks_fails.log 2>&1; then \
	    echo "check_banks passed spans shifted by one tile"; exit 1; fi
	grep "bank registers lie outside their spans" $(TOP)/reports/check_banks_fails.log

# Every bump feed point lies on an M9 strap of its rail, and a point off its
# strap is rejected
.PHONY: top-check-bumps top-check-bumps-fails
top-check-bumps: top-pdn
	$(TOP_ENV) $(OPENROAD) flow/check_bumps.tcl

top-check-bumps-fails: top-pdn
	@if $(TOP_ENV) BUMPS=tests/cases/tks_top_bump_off.bumps $(OPENROAD) flow/check_bumps.tcl > $(TOP)/reports/check_bumps_fails.log 2>&1; then \
	    echo "check_bumps passed a point off its strap"; exit 1; fi
	grep "lies on no M9 strap of VDD" $(TOP)/reports/check_bumps_fails.log

# Spare cell groups, placed and locked before global placement
top-spares: top-pdn
	$(STAGE) $(TOP)/5_spares.stamp --log $(TOP)/logs/5_spares.log \
	    --inputs $(TOP)/5_pdn.odb flow/spares.tcl $(TOP_COMMON) \
	    --outputs $(TOP)/5_spares.odb $(TOP)/reports/5_spares.rpt \
	    -- $(TOP_ENV) $(OPENROAD) flow/spares.tcl

top-scan-replace: top-spares
	$(STAGE) $(TOP)/6_scan_replace.stamp --log $(TOP)/logs/6_scan_replace.log \
	    --inputs $(TOP)/5_spares.odb flow/scan_replace.tcl $(TOP_COMMON) \
	    --outputs $(TOP)/6_scan_replace.odb \
	    -- $(TOP_ENV) $(OPENROAD) flow/scan_replace.tcl

top-global-place: top-scan-replace
	$(STAGE) $(TOP)/7_global_place.stamp --log $(TOP)/logs/7_global_place.log \
	    --inputs $(TOP)/6_scan_replace.odb flow/global_place.tcl flow/bank_sets.tcl $(TOP_COMMON) \
	    --outputs $(TOP)/7_global_place.odb \
	    -- $(TOP_ENV) $(OPENROAD) flow/global_place.tcl

top-scan-stitch: top-global-place
	$(STAGE) $(TOP)/8_scan_stitch.stamp --log $(TOP)/logs/8_scan_stitch.log \
	    --inputs $(TOP)/7_global_place.odb flow/scan_stitch_top.tcl $(TOP_COMMON) \
	    --outputs $(TOP)/8_scan_stitch.odb $(TOP)/8_scan_chains.txt \
	    -- $(TOP_ENV) $(OPENROAD) flow/scan_stitch_top.tcl

top-place: top-scan-stitch
	$(STAGE) $(TOP)/9_place.stamp --log $(TOP)/logs/9_place.log \
	    --inputs $(TOP)/8_scan_stitch.odb flow/place.tcl flow/bank_sets.tcl $(TOP_COMMON) \
	    --outputs $(TOP)/9_place.odb $(TOP)/9_place.v \
	    -- $(TOP_ENV) $(OPENROAD) flow/place.tcl

top-image: top-place
	$(STAGE) $(TOP)/9_place_image.stamp --log $(TOP)/logs/9_place_image.log \
	    --inputs $(TOP)/9_place.odb flow/image.tcl $(TOP_SETTINGS) \
	    --outputs $(TOP)/9_place.png \
	    -- $(TOP_ENV) STAGE=9_place RESOLUTION=0.04 $(OPENROAD) flow/image.tcl

# Picture of the routed top, small enough for the README
top-final-image: top-final-outputs
	$(STAGE) $(TOP)/final_image.stamp --log $(TOP)/logs/final_image.log \
	    --inputs $(TOP)/final.odb flow/image.tcl $(TOP_SETTINGS) \
	    --outputs $(TOP)/final.png \
	    -- $(TOP_ENV) STAGE=final RESOLUTION=0.25 $(OPENROAD) flow/image.tcl

# Tile clock insertion for the top's tree, from the tile's final database or,
# while the tile is not routed yet, an earlier one with its tree
TILE_CLOCK_STAGE ?= final
TILE_CLOCK_INPUTS := $(TILE)/$(TILE_CLOCK_STAGE).odb $(if $(filter final,$(TILE_CLOCK_STAGE)),$(TILE)/final.spef)

top-tile-latency:
	$(STAGE) $(TOP)/tile_latency.stamp --log $(TOP)/logs/tile_latency.log \
	    --inputs $(TILE_CLOCK_INPUTS) flow/tile_latency.tcl $(TILE_COMMON) \
	    --outputs $(TOP)/tile_latency.tcl \
	    -- $(TILE_ENV) STAGE=$(TILE_CLOCK_STAGE) OUTPUT=$(TOP)/tile_latency.tcl $(OPENROAD) flow/tile_latency.tcl

top-cts: top-place top-tile-latency
	$(STAGE) $(TOP)/10_cts.stamp --log $(TOP)/logs/10_cts.log \
	    --inputs $(TOP)/9_place.odb $(TOP)/tile_latency.tcl flow/cts_top.tcl flow/clock_skew.tcl flow/feeder_leaves.tcl flow/hold_repair.tcl $(TOP_COMMON) \
	    --outputs $(TOP)/10_cts.odb \
	    -- $(TOP_ENV) $(OPENROAD) flow/cts_top.tcl

top-global-route: top-cts
	$(STAGE) $(TOP)/11_global_route.stamp --log $(TOP)/logs/11_global_route.log \
	    --inputs $(TOP)/10_cts.odb flow/global_route.tcl $(TOP_COMMON) \
	    --outputs $(TOP)/11_global_route.odb \
	    -- $(TOP_ENV) $(OPENROAD) flow/global_route.tcl

top-route: top-global-route
	$(STAGE) $(TOP)/12_route.stamp --log $(TOP)/logs/12_route.log \
	    --inputs $(TOP)/11_global_route.odb flow/detailed_route.tcl $(TOP_COMMON) \
	    --outputs $(TOP)/12_route.odb \
	    -- $(TOP_ENV) THREADS=8 $(OPENROAD) flow/detailed_route.tcl

top-final: top-route
	$(STAGE) $(TOP)/13_final.stamp --log $(TOP)/logs/13_final.log \
	    --inputs $(TOP)/12_route.odb flow/final.tcl $(TOP_COMMON) \
	    --outputs $(TOP)/13_final.odb $(TOP)/13_final.spef \
	    -- $(TOP_ENV) $(OPENROAD) flow/final.tcl

# Timing ECO on the routed database after Vt recovery, with the routed
# extraction; only nets whose pins change are routed again
top-eco: top-vt
	$(STAGE) $(TOP)/15_eco.stamp --log $(TOP)/logs/15_eco.log \
	    --inputs $(TOP)/14_vt.odb $(TOP)/13_final.spef flow/eco_top.tcl flow/feeder_leaves.tcl flow/hold_repair.tcl $(TOP_COMMON) \
	    --outputs $(TOP)/15_eco.odb $(TOP)/reports/15_eco.rpt \
	    -- $(TOP_ENV) THREADS=8 $(OPENROAD) flow/eco_top.tcl

top-net-names: top-eco
	$(STAGE) $(TOP)/16_net_names.stamp --log $(TOP)/logs/16_net_names.log \
	    --inputs $(TOP)/15_eco.odb flow/net_names.tcl $(TOP_COMMON) \
	    --outputs $(TOP)/16_net_names.odb $(TOP)/reports/16_net_names.rpt \
	    -- $(TOP_ENV) STAGE=15_eco $(OPENROAD) flow/net_names.tcl

# The last setup, slew and hold misses are mended on the routed database in
# two rounds, each from an extraction written in a session of its own
LAST_ECO_ENV := $(TOP_ENV) THREADS=8

# One round: the extraction of database $(1), then the last ECO from it into $(2)
define last_eco_round
	$(STAGE) $(TOP)/$(1)_extract.stamp --log $(TOP)/logs/$(1)_extract.log \
	    --inputs $(TOP)/$(1).odb flow/extract.tcl $(TOP_COMMON) \
	    --outputs $(TOP)/$(1).spef \
	    -- $(TOP_ENV) STAGE=$(1) SPEF=$(TOP)/$(1).spef $(OPENROAD) flow/extract.tcl
	$(STAGE) $(TOP)/$(2).stamp --log $(TOP)/logs/$(2).log \
	    --inputs $(TOP)/$(1).odb $(TOP)/$(1).spef flow/last_eco_top.tcl flow/hold_repair.tcl $(TOP_COMMON) \
	    --outputs $(TOP)/$(2).odb $(TOP)/reports/$(2).rpt \
	    -- $(LAST_ECO_ENV) STAGE=$(1) SPEF=$(TOP)/$(1).spef OUT=$(2) $(OPENROAD) flow/last_eco_top.tcl
endef

top-last-eco: top-net-names
	$(call last_eco_round,16_net_names,17_last_eco_1)
	$(call last_eco_round,17_last_eco_1,17_last_eco_2)

TOP_LAST := 17_last_eco_2

top-final-outputs: top-last-eco
	$(STAGE) $(TOP)/final.stamp --log $(TOP)/logs/final.log \
	    --inputs $(TOP)/$(TOP_LAST).odb flow/final_outputs.tcl $(TOP_COMMON) \
	    --outputs $(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef $(TOP)/reports/final.rpt \
	    -- $(TOP_ENV) STAGE=$(TOP_LAST) $(OPENROAD) flow/final_outputs.tcl

top-vt: top-final
	$(STAGE) $(TOP)/14_vt.stamp --log $(TOP)/logs/14_vt.log \
	    --inputs $(TOP)/13_final.odb $(TOP)/13_final.spef flow/vt_recover.tcl $(TOP_COMMON) \
	    --outputs $(TOP)/14_vt.odb $(TOP)/reports/14_vt.rpt \
	    -- $(TOP_ENV) $(OPENROAD) flow/vt_recover.tcl

# The tiles' GDS is copied in under their instances. The register-file SRAMs
# have no layout, so their cells stay empty and the decks take them as black
# boxes.
top-gds: top-final-outputs
	$(STAGE) $(TOP)/final_gds.stamp --log $(TOP)/logs/final_gds.log \
	    --inputs $(TOP)/final.def $(TOP_VIEWS)/tks_tile.lef $(TILE)/final.gds flow/stream.py \
	    --outputs $(TOP)/final.gds \
	    -- $(PYTHON_EXE) flow/stream.py --def $(TOP)/final.def --top tks_top \
	       --tech $(KIT)/KLayout/asap7.lyt \
	       --lef $(KIT_LEF) $(TOP_VIEWS)/tks_tile.lef $(foreach master,32x46 64x64 128x64,$(KIT)/lef/fakeregfile_$(master).lef) \
	       --gds $(KIT_GDS) --blocks $(TILE)/final.gds --empty 'fakeregfile_*' --out $(TOP)/final.gds

clean-top:
	rm -rf $(TOP)

# Bump feed points, the sign-off's power sources and the integration notes'
# bump table, all from the supply mesh file; the outputs are committed
.PHONY: supply-bumps
supply-bumps:
	python3 scripts/supply_bumps.py --supply floorplan/tks_top.supply --core 1.08 1.08 352.08 116.64 \
	    --toml signoff/tks_top.toml --rst doc/integration.rst --points floorplan/tks_top.bumps

# Flat timing of both levels at one corner, from the sign-off command's
# final netlists and extractions
CORNER      ?= SS
MODE        ?= func
TILE_SIGNOFF ?= build/signoff/tks_tile
TOP_SIGNOFF  ?= build/signoff/tks_top

flat-timing:
	mkdir -p build/flat_timing
	env CORNER=$(CORNER) MODE=$(MODE) TILE_OUT=$(TILE_SIGNOFF) TOP_OUT=$(TOP_SIGNOFF) \
	    REPORT=build/flat_timing/$(MODE)_$(CORNER).rpt \
	    sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl > build/flat_timing/$(MODE)_$(CORNER).log 2>&1 || \
	    { tail -n 5 build/flat_timing/$(MODE)_$(CORNER).log; exit 1; }
	head -n 5 build/flat_timing/$(MODE)_$(CORNER).rpt

# Threshold-voltage mix of both final netlists, and a netlist with too few
# RVT cells that the same check must reject
.PHONY: vt-mix vt-mix-fails vt-recovery-report
# Slack of the named paths and leakage before and after the recovery
RECOVERY := build/signoff/own/recovery
VT_MIX := python3 scripts/vt_mix.py \
          --tile-before $(RECOVERY)/tks_tile_13_final.txt --tile-after $(RECOVERY)/tks_tile_final.txt \
          --top-before $(RECOVERY)/tks_top_13_final.txt --top-after $(RECOVERY)/tks_top_final.txt

vt-recovery-report:
	mkdir -p $(RECOVERY)
	for level in tks_tile tks_top; do \
	    for stage in 13_final final; do \
	        env LEVEL=$$level TILE_VIEWS=$(TILE_VIEWS) STAGE=$$stage SPEF=build/$$level/$$stage.spef \
	            OUT=$(RECOVERY)/$${level}_$$stage.txt \
	            openroad -no_init -no_splash -threads 4 -exit scripts/recovery_report.tcl \
	            > $(RECOVERY)/$${level}_$$stage.log 2>&1 || { tail -n 20 $(RECOVERY)/$${level}_$$stage.log; exit 1; }; \
	    done; \
	done

vt-mix: vt-recovery-report
	mkdir -p build/signoff/own
	$(VT_MIX) --tile $(TILE)/final.v --top $(TOP)/final.v --report build/signoff/own/vt_mix.rpt

vt-mix-fails:
	mkdir -p build/signoff/own
	@if $(VT_MIX) --tile tests/cases/vt_mix_low_rvt.v --top $(TOP)/final.v \
	    --report build/signoff/own/vt_mix_bad_netlist.rpt > build/signoff/own/vt_mix_bad_netlist.log 2>&1; then \
	    echo "vt_mix passed a netlist with too few RVT cells"; exit 1; fi
	grep "vt_mix: FAIL tks_tile: RVT" build/signoff/own/vt_mix_bad_netlist.log

# ---------------------------------------------------------------- scan flush and reset X check
# Both levels are simulated from their netlists, the top with the tile's own
# netlist in each tile instance. Pass TILE_NETLIST and TOP_NETLIST to check
# the final netlists.
TILE_NETLIST   ?= $(TILE)/9_place.v
TOP_NETLIST    ?= $(TOP)/9_place.v
SRAM_MODELS    := tb/models/fakeregfile_32x46.v tb/models/fakeregfile_64x64.v tb/models/fakeregfile_128x64.v
TILE_FLUSH     := python3 scripts/scan_flush.py --top tks_tile --chains $(TILE)/8_scan_chains.txt
TILE_XCHECK    := python3 scripts/reset_xcheck.py --top tks_tile
TOP_BLOCK      := tks_tile $(TILE_NETLIST)
TILE_NEGATIVE  := $(TILE)/negative

.PHONY: tile-scan-flush top-scan-flush tile-scan-flush-fails \
        tile-reset-xcheck top-reset-xcheck tile-reset-xcheck-fails

tile-scan-flush: tile-place
	$(TILE_FLUSH) --netlist $(TILE_NETLIST) --work $(TILE)/scan_flush

# Verilator for the top: Icarus took 10 minutes over its 1,400 shifts, Verilator one
top-scan-flush: top-place
	python3 scripts/scan_flush.py --top tks_top --netlist $(TOP_NETLIST) --chains $(TOP)/8_scan_chains.txt \
	    --block $(TOP_BLOCK) $(TILE)/8_scan_chains.txt --models $(SRAM_MODELS) \
	    --clocks core_clk cfg_clk --simulator verilator --work $(TOP)/scan_flush

tile-reset-xcheck: tile-place
	$(TILE_XCHECK) --rtl flow/tks_tile.f --work $(TILE)/reset_xcheck_rtl
	$(TILE_XCHECK) --netlist $(TILE_NETLIST) --work $(TILE)/reset_xcheck

top-reset-xcheck: top-place
	python3 scripts/reset_xcheck.py --top tks_top --rtl flow/tks_top.f --block tks_tile flow/tks_tile.f \
	    --models $(SRAM_MODELS) --work $(TOP)/reset_xcheck_rtl
	python3 scripts/reset_xcheck.py --top tks_top --netlist $(TOP_NETLIST) --block $(TOP_BLOCK) \
	    --models $(SRAM_MODELS) --work $(TOP)/reset_xcheck

# The flush must reject a tile whose chain 1 is cut from its scan input
tile-scan-flush-fails: tile-place
	mkdir -p $(TILE_NEGATIVE)
	sed "s/(scan_in\[1\])/(1'b0)/" $(TILE_NETLIST) > $(TILE_NEGATIVE)/scan_in_cut.v
	@if $(TILE_FLUSH) --netlist $(TILE_NEGATIVE)/scan_in_cut.v --work $(TILE_NEGATIVE)/scan_flush > $(TILE_NEGATIVE)/scan_flush.log 2>&1; then \
	    echo "scan_flush passed a cut chain"; exit 1; fi
	grep "^FAIL  chain  1 .* pattern never returns" $(TILE_NEGATIVE)/scan_flush.log

# The X check must reject a tile RTL whose out_valid has no reset
tile-reset-xcheck-fails:
	mkdir -p $(TILE_NEGATIVE)
	sed "s/out_valid <= 1'b0;/out_valid <= out_valid;/" rtl/tks_tile_output.sv > $(TILE_NEGATIVE)/tks_tile_output.sv
	sed "s|^rtl/tks_tile_output.sv|$(TILE_NEGATIVE)/tks_tile_output.sv|" flow/tks_tile.f > $(TILE_NEGATIVE)/tks_tile.f
	@if $(TILE_XCHECK) --rtl $(TILE_NEGATIVE)/tks_tile.f --work $(TILE_NEGATIVE)/reset_xcheck > $(TILE_NEGATIVE)/reset_xcheck.log 2>&1; then \
	    echo "reset_xcheck passed an out_valid without reset"; exit 1; fi
	grep "^FAIL  out_valid .* unknown" $(TILE_NEGATIVE)/reset_xcheck.log

# ---------------------------------------------------------------- hand-off
include flow/handoff.mk
include flow/agreement.mk
