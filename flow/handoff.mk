# -----------------------------------------------------------------------------
# handoff.mk : hand-off views of both levels, each read back once
# -----------------------------------------------------------------------------

# The inputs are what make signoff leaves: the final databases, the sign-off
# command's reports, flat timing and the Vt mix. A trial names other inputs
# and a HANDOFF folder under build/handoff_dev.
.PHONY: handoff handoff-tile handoff-top handoff-top-views handoff-check handoff-check-fails

HANDOFF             ?= build/handoff
HANDOFF_WORK        := $(HANDOFF)/work
HANDOFF_TILE_DB     ?= $(TILE)/final.odb
HANDOFF_TILE_SPEF   ?= $(TILE)/final.spef
HANDOFF_TILE_GDS    ?= $(TILE)/final.gds
HANDOFF_TILE_VIEWS  ?= $(TILE_VIEWS)
HANDOFF_TOP_DB      ?= $(TOP)/final.odb
HANDOFF_TOP_SPEF    ?= $(TOP)/final.spef
HANDOFF_TOP_NETLIST ?= $(TOP)/final.v
HANDOFF_TOP_GDS     ?= $(TOP)/final.gds
HANDOFF_FLAT        ?= build/flat_timing
HANDOFF_VT_MIX      ?= build/signoff/own/vt_mix.rpt

HANDOFF_TILE_ENV    := env LEVEL=tks_tile
HANDOFF_TOP_ENV     := env LEVEL=tks_top TILE_VIEWS=$(HANDOFF_TILE_VIEWS)
HANDOFF_CORNERS     := SS TT FF
HANDOFF_MODES       := func shift

handoff: handoff-check

# ---------------------------------------------------------------- both levels
# Files that both levels hand off alike, with the level ($1), its environment
# ($2), database ($3), SPEF ($4), GDS ($5) and sign-off folder ($6). The kit
# has one set of extraction rules (rcx_patterns.rules, a single corner), so
# each corner's SPEF is that one extraction under the corner's name.
define handoff_level
	mkdir -p $(HANDOFF)/$(1)/timing $(HANDOFF_WORK)/$(1)
	cp $(5) $(HANDOFF)/$(1)/$(1).gds
	cp floorplan/$(1).pins $(HANDOFF)/$(1)/$(1).pins
	for corner in $(HANDOFF_CORNERS); do cp $(4) $(HANDOFF)/$(1)/$(1)_$$corner.spef || exit 1; done
	$(STAGE) $(HANDOFF_WORK)/$(1)/physical.stamp --log $(HANDOFF_WORK)/$(1)/physical.log \
	    --inputs $(3) flow/handoff_netlist.tcl \
	    --outputs $(HANDOFF)/$(1)/$(1)_physical.v \
	    -- env DATABASE=$(3) OUTPUT=$(HANDOFF)/$(1)/$(1)_physical.v $(OPENROAD) flow/handoff_netlist.tcl
	for mode in $(HANDOFF_MODES); do \
	    $(STAGE) $(HANDOFF_WORK)/$(1)/sdc_$$mode.stamp --log $(HANDOFF_WORK)/$(1)/sdc_$$mode.log \
	        --inputs $(3) $(4) flow/handoff_sdc.tcl flow/common.tcl flow/settings/$(1).tcl constraints/$(1)*.sdc \
	        --outputs $(HANDOFF)/$(1)/$(1)_$$mode.sdc \
	        -- $(2) MODE=$$mode DATABASE=$(3) SPEF=$(4) OUTPUT=$(HANDOFF)/$(1)/$(1)_$$mode.sdc \
	           $(OPENROAD) flow/handoff_sdc.tcl || exit 1; \
	done
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do for check in setup hold; do \
	    cp $(6)/timing/$$mode/$$corner/$$check.rpt $(HANDOFF)/$(1)/timing/$${mode}_$${corner}_$$check.rpt || exit 1; \
	done; done; done
	for net in VDD VSS; do cp $(6)/ir/$$net.log $(HANDOFF)/$(1)/$(1)_ir_$$net.rpt || exit 1; done
	cp $(HANDOFF_VT_MIX) $(HANDOFF)/$(1)/vt_mix.rpt
endef

# ---------------------------------------------------------------- tks_tile
# The tile's LEF, Liberty and logical netlist are its own views, which the
# top was built with.
handoff-tile:
	$(call handoff_level,tks_tile,$(HANDOFF_TILE_ENV),$(HANDOFF_TILE_DB),$(HANDOFF_TILE_SPEF),$(HANDOFF_TILE_GDS),$(TILE_SIGNOFF))
	cp $(HANDOFF_TILE_VIEWS)/tks_tile.lef $(HANDOFF_TILE_VIEWS)/tks_tile.v $(HANDOFF)/tks_tile/
	for corner in $(HANDOFF_CORNERS); do \
	    cp $(HANDOFF_TILE_VIEWS)/tks_tile_$$corner.lib $(HANDOFF_TILE_VIEWS)/tks_tile_$${corner}_checks.rpt $(HANDOFF)/tks_tile/ || exit 1; \
	done

# ---------------------------------------------------------------- tks_top
# The top's views are written as the tile's are, by flow/views.tcl, one
# corner a session, from constraints without driving cells. The die places
# sixteen copies of the block.
HANDOFF_TOP_VIEWS   := $(HANDOFF_WORK)/tks_top/views
HANDOFF_VIEW_SDC    := $(HANDOFF_WORK)/tks_top/tks_top_views.sdc
HANDOFF_VIEW_INPUTS := $(HANDOFF_TOP_DB) $(HANDOFF_TOP_SPEF) $(HANDOFF_TOP_NETLIST) $(HANDOFF_VIEW_SDC) \
                       flow/views.tcl flow/common.tcl $(TOP_SETTINGS)

# The clock ports' arcs are set for the port budgets' driver
HANDOFF_CLOCK_DRIVER := BUFx4_ASAP7_75t_R

# One corner's view ($1), with the corner's other outputs ($2)
define handoff_top_view
	$(STAGE) $(HANDOFF_WORK)/tks_top/views_$(1).stamp --log $(HANDOFF_WORK)/tks_top/views_$(1).log \
	    --inputs $(HANDOFF_VIEW_INPUTS) $(HANDOFF_TILE_VIEWS)/tks_tile_$(1).lib \
	    --outputs $(HANDOFF_TOP_VIEWS)/tks_top_$(1).lib $(HANDOFF_TOP_VIEWS)/tks_top_$(1)_checks.rpt $(2) \
	    -- $(HANDOFF_TOP_ENV) CORNER=$(1) VIEW_DIR=$(HANDOFF_TOP_VIEWS) VIEW_DB=$(HANDOFF_TOP_DB) \
	       VIEW_SPEF=$(HANDOFF_TOP_SPEF) VIEW_NETLIST=$(HANDOFF_TOP_NETLIST) VIEW_SDC=$(HANDOFF_VIEW_SDC) \
	       VIEW_CLOCK_DRIVER=$(HANDOFF_CLOCK_DRIVER) \
	       $(OPENROAD) flow/views.tcl
endef

# The Liberty views alone, which the agreement check of the top reads too
handoff-top-views:
	mkdir -p $(HANDOFF_WORK)/tks_top
	$(STAGE) $(HANDOFF_WORK)/tks_top/sdc_views.stamp --log $(HANDOFF_WORK)/tks_top/sdc_views.log \
	    --inputs $(HANDOFF_TOP_DB) $(HANDOFF_TOP_SPEF) flow/handoff_sdc.tcl flow/common.tcl $(TOP_SETTINGS) $(TOP_SDC) \
	    --outputs $(HANDOFF_VIEW_SDC) \
	    -- $(HANDOFF_TOP_ENV) MODE=views DATABASE=$(HANDOFF_TOP_DB) SPEF=$(HANDOFF_TOP_SPEF) OUTPUT=$(HANDOFF_VIEW_SDC) \
	       $(OPENROAD) flow/handoff_sdc.tcl
	$(call handoff_top_view,SS,$(HANDOFF_TOP_VIEWS)/tks_top.lef $(HANDOFF_TOP_VIEWS)/tks_top.v)
	$(call handoff_top_view,FF)
	$(call handoff_top_view,TT)

handoff-top: handoff-top-views
	$(call handoff_level,tks_top,$(HANDOFF_TOP_ENV),$(HANDOFF_TOP_DB),$(HANDOFF_TOP_SPEF),$(HANDOFF_TOP_GDS),$(TOP_SIGNOFF))
	for corner in $(HANDOFF_CORNERS); do \
	    cp $(HANDOFF_TOP_VIEWS)/tks_top_$$corner.lib $(HANDOFF_TOP_VIEWS)/tks_top_$${corner}_checks.rpt $(HANDOFF)/tks_top/ || exit 1; \
	done
	cp $(HANDOFF_TOP_VIEWS)/tks_top.v $(HANDOFF)/tks_top/
	$(STAGE) $(HANDOFF_WORK)/tks_top/supply_pins.stamp --log $(HANDOFF_WORK)/tks_top/supply_pins.log \
	    --inputs $(HANDOFF_TOP_DB) $(HANDOFF_TOP_VIEWS)/tks_top.lef flow/handoff_supply_pins.tcl $(TOP_SETTINGS) \
	    --outputs $(HANDOFF)/tks_top/tks_top.lef \
	    -- $(HANDOFF_TOP_ENV) DATABASE=$(HANDOFF_TOP_DB) LEF=$(HANDOFF_TOP_VIEWS)/tks_top.lef OUTPUT=$(HANDOFF)/tks_top/tks_top.lef \
	       $(OPENROAD) flow/handoff_supply_pins.tcl
	for mode in $(HANDOFF_MODES); do for corner in SS FF; do \
	    cp $(HANDOFF_FLAT)/$${mode}_$$corner.rpt $(HANDOFF)/tks_top/timing/flat_$${mode}_$$corner.rpt || exit 1; \
	done; done

# ---------------------------------------------------------------- read-back
# Netlists, SPEF and SDC in sta, LEF and Liberty under a wrapper in
# OpenROAD, GDS and reports in KLayout's Python. The top's netlists link to
# the tile's handed-off Liberty.
HANDOFF_STA      := sta -no_init -no_splash -threads 4 -exit
HANDOFF_CHECK_ENV = env LEVEL=$(1) TILE_VIEWS=$(HANDOFF)/tks_tile FOLDER=$(HANDOFF)/$(1) WORK=$(HANDOFF_WORK)/$(1)

define handoff_read_back
	for check in physical $(HANDOFF_MODES); do \
	    $(call HANDOFF_CHECK_ENV,$(1)) CHECK=$$check $(HANDOFF_STA) flow/handoff_check_netlist.tcl \
	        > $(HANDOFF_WORK)/$(1)/check_$$check.log 2>&1 || { tail -n 5 $(HANDOFF_WORK)/$(1)/check_$$check.log; exit 1; }; \
	    grep "^handoff check" $(HANDOFF_WORK)/$(1)/check_$$check.log; \
	done
	$(call HANDOFF_CHECK_ENV,$(1)) $(OPENROAD) flow/handoff_check_views.tcl \
	    > $(HANDOFF_WORK)/$(1)/check_views.log 2>&1 || { tail -n 5 $(HANDOFF_WORK)/$(1)/check_views.log; exit 1; }
	grep "^handoff check" $(HANDOFF_WORK)/$(1)/check_views.log
endef

handoff-check: handoff-tile handoff-top
	$(call handoff_read_back,tks_tile)
	$(call handoff_read_back,tks_top)
	$(PYTHON_EXE) scripts/handoff_check.py --folder $(HANDOFF)/tks_tile --design tks_tile
	$(PYTHON_EXE) scripts/handoff_check.py --folder $(HANDOFF)/tks_top --design tks_top --block tks_tile 8 --flat

# The same check must reject the top's LEF without its supply pins, and a
# Liberty view cut short
HANDOFF_NEGATIVE := $(HANDOFF_WORK)/negative

handoff-check-fails: handoff-top
	mkdir -p $(HANDOFF_NEGATIVE)
	sed '/^  PIN VDD$$/,/^  END VDD$$/d; /^  PIN VSS$$/,/^  END VSS$$/d' $(HANDOFF)/tks_top/tks_top.lef > $(HANDOFF_NEGATIVE)/tks_top.lef
	@if $(call HANDOFF_CHECK_ENV,tks_top) WORK=$(HANDOFF_NEGATIVE) LEF=$(HANDOFF_NEGATIVE)/tks_top.lef \
	    $(OPENROAD) flow/handoff_check_views.tcl > $(HANDOFF_NEGATIVE)/no_supply_pins.log 2>&1; then \
	    echo "handoff_check_views passed a LEF without supply pins"; exit 1; fi
	grep "handoff check tks_top views: tks_top has no supply pin VDD" $(HANDOFF_NEGATIVE)/no_supply_pins.log
	cp $(HANDOFF)/tks_top/tks_top_SS.lib $(HANDOFF)/tks_top/tks_top_TT.lib $(HANDOFF_NEGATIVE)/
	head -n 2000 $(HANDOFF)/tks_top/tks_top_FF.lib > $(HANDOFF_NEGATIVE)/tks_top_FF.lib
	@if $(call HANDOFF_CHECK_ENV,tks_top) WORK=$(HANDOFF_NEGATIVE) LIBERTY_DIR=$(HANDOFF_NEGATIVE) \
	    $(OPENROAD) flow/handoff_check_views.tcl > $(HANDOFF_NEGATIVE)/cut_liberty.log 2>&1; then \
	    echo "handoff_check_views passed a Liberty view cut short"; exit 1; fi
	grep "handoff check tks_top views: .*tks_top_FF.lib line [0-9]*, syntax error" $(HANDOFF_NEGATIVE)/cut_liberty.log
