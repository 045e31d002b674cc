# -----------------------------------------------------------------------------
# agreement.mk : timing views of both levels against their netlists
# -----------------------------------------------------------------------------

# Each case (mode and corner) is timed once through the views and once from
# the netlists, as parallel jobs, and compare_views.py sets the two side by
# side. A view pin within 100 ps of zero slack must agree within 5 ps.
.PHONY: view-agreement view-agreement-fails top-agreement top-agreement-fails

AGREEMENT        := build/agreement
AGREEMENT_JOBS   ?= 4
AGREEMENT_THREADS ?= 3
AGREEMENT_STA    := sta -no_init -no_splash -threads $(AGREEMENT_THREADS) -exit
AGREEMENT_CASES  := func_SS func_FF shift_SS shift_FF
AGREEMENT_INPUTS  = TILE_OUT=$(TILE_SIGNOFF) TOP_OUT=$(TOP_SIGNOFF)
COMPARE          := python3 scripts/compare_views.py

# Mode, corner and model of a job from its name (model_mode_corner)
agreement_model  = $(word 1,$(subst _, ,$(1)))
agreement_mode   = $(word 2,$(subst _, ,$(1)))
agreement_corner = $(word 3,$(subst _, ,$(1)))

# ---------------------------------------------------------------- tile views
# Every tile pin in the P13b top, through the tile's views or flat
TILE_AGREEMENT := $(AGREEMENT)/tile

$(TILE_AGREEMENT)/%.tsv:
	mkdir -p $(TILE_AGREEMENT)
	env CORNER=$(call agreement_corner,$*) MODE=$(call agreement_mode,$*) MODEL=$(call agreement_model,$*) \
	    $(AGREEMENT_INPUTS) TILE_VIEWS=$(TILE_VIEWS) OUTPUT=$@.part \
	    $(AGREEMENT_STA) scripts/view_agreement.tcl > $(TILE_AGREEMENT)/$*.log 2>&1 || \
	    { tail -n 5 $(TILE_AGREEMENT)/$*.log; exit 1; }
	mv $@.part $@

view-agreement: tile-views
	rm -f $(TILE_AGREEMENT)/*.tsv
	$(MAKE) -j$(AGREEMENT_JOBS) $(foreach case,$(AGREEMENT_CASES),$(TILE_AGREEMENT)/flat_$(case).tsv $(TILE_AGREEMENT)/view_$(case).tsv)
	status=0; for case in $(AGREEMENT_CASES); do \
	    echo "$$case:"; \
	    $(COMPARE) --view $(TILE_AGREEMENT)/view_$$case.tsv --flat $(TILE_AGREEMENT)/flat_$$case.tsv \
	        --report $(TILE_AGREEMENT)/$$case.rpt || status=1; \
	done; exit $$status

# The same check must reject a view whose rise and fall checks are swapped
view-agreement-fails:
	mkdir -p $(TILE_AGREEMENT)/negative
	test -f $(TILE_AGREEMENT)/flat_func_SS.tsv || $(MAKE) $(TILE_AGREEMENT)/flat_func_SS.tsv
	sed -e 's/rise_constraint(/swapped(/' -e 's/fall_constraint(/rise_constraint(/' -e 's/swapped(/fall_constraint(/' \
	    $(TILE_VIEWS)/tks_tile_SS.lib > $(TILE_AGREEMENT)/negative/tks_tile_SS.lib
	env CORNER=SS MODE=func MODEL=view $(AGREEMENT_INPUTS) TILE_VIEWS=$(TILE_AGREEMENT)/negative \
	    OUTPUT=$(TILE_AGREEMENT)/negative/view_func_SS.tsv \
	    $(AGREEMENT_STA) scripts/view_agreement.tcl > $(TILE_AGREEMENT)/negative/view_func_SS.log 2>&1
	@if $(COMPARE) --view $(TILE_AGREEMENT)/negative/view_func_SS.tsv --flat $(TILE_AGREEMENT)/flat_func_SS.tsv \
	    --report $(TILE_AGREEMENT)/negative/func_SS.rpt > $(TILE_AGREEMENT)/negative/compare.log 2>&1; then \
	    echo "compare_views passed a tile view with rise and fall swapped"; exit 1; fi
	grep "^compare_views: [0-9]* pin checks differ by more than" $(TILE_AGREEMENT)/negative/compare.log

# ---------------------------------------------------------------- top Liberty
# Every port of the top under a wrapper, through its Liberty view or from
# its netlist with the tiles flat, each with the port budgets' driver and a
# weaker and a stronger one
TOP_AGREEMENT   := $(AGREEMENT)/top
TOP_LIBERTY     ?= $(HANDOFF_TOP_VIEWS)
TOP_WRAPPER     := $(TOP_AGREEMENT)/tks_top_wrapper.v
TOP_DRIVERS     := BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx12f_ASAP7_75t_R

$(TOP_AGREEMENT)/%.done: $(TOP_WRAPPER)
	env CORNER=$(call agreement_corner,$*) MODE=$(call agreement_mode,$*) MODEL=$(call agreement_model,$*) \
	    $(AGREEMENT_INPUTS) TOP_LIBERTY=$(TOP_LIBERTY) WRAPPER=$(TOP_WRAPPER) DRIVERS="$(TOP_DRIVERS)" \
	    OUTPUT=$(TOP_AGREEMENT)/$*_%s.tsv \
	    $(AGREEMENT_STA) scripts/top_agreement.tcl > $(TOP_AGREEMENT)/$*.log 2>&1 || \
	    { tail -n 5 $(TOP_AGREEMENT)/$*.log; exit 1; }
	touch $@

$(TOP_WRAPPER): $(TOP_SIGNOFF)/layout/final.v scripts/block_wrapper.py
	mkdir -p $(TOP_AGREEMENT)
	python3 scripts/block_wrapper.py --netlist $< --design tks_top --output $@

top-agreement: handoff-top-views $(TOP_WRAPPER)
	rm -f $(TOP_AGREEMENT)/*.done $(TOP_AGREEMENT)/*.tsv
	$(MAKE) -j$(AGREEMENT_JOBS) $(foreach case,$(AGREEMENT_CASES),$(TOP_AGREEMENT)/netlist_$(case).done $(TOP_AGREEMENT)/liberty_$(case).done)
	status=0; for case in $(AGREEMENT_CASES); do for driver in $(TOP_DRIVERS); do \
	    echo "$$case $$driver:"; \
	    $(COMPARE) --view $(TOP_AGREEMENT)/liberty_$${case}_$$driver.tsv --flat $(TOP_AGREEMENT)/netlist_$${case}_$$driver.tsv \
	        --report $(TOP_AGREEMENT)/$${case}_$$driver.rpt || status=1; \
	done; done; exit $$status

# The same check must reject a top Liberty written without the clock
# driver's correction, whose clock arcs count the core_clk port net's wire
# twice
top-agreement-fails: handoff-top-views $(TOP_WRAPPER)
	mkdir -p $(TOP_AGREEMENT)/negative
	test -f $(TOP_AGREEMENT)/netlist_func_SS.done || $(MAKE) $(TOP_AGREEMENT)/netlist_func_SS.done
	$(HANDOFF_TOP_ENV) CORNER=SS VIEW_DIR=$(TOP_AGREEMENT)/negative VIEW_DB=$(HANDOFF_TOP_DB) \
	    VIEW_SPEF=$(HANDOFF_TOP_SPEF) VIEW_NETLIST=$(HANDOFF_TOP_NETLIST) VIEW_SDC=$(HANDOFF_VIEW_SDC) \
	    $(OPENROAD) flow/views.tcl > $(TOP_AGREEMENT)/negative/views_SS.log 2>&1 || \
	    { tail -n 5 $(TOP_AGREEMENT)/negative/views_SS.log; exit 1; }
	env CORNER=SS MODE=func MODEL=liberty $(AGREEMENT_INPUTS) TOP_LIBERTY=$(TOP_AGREEMENT)/negative \
	    WRAPPER=$(TOP_WRAPPER) DRIVERS=BUFx4_ASAP7_75t_R OUTPUT=$(TOP_AGREEMENT)/negative/liberty_func_SS_%s.tsv \
	    $(AGREEMENT_STA) scripts/top_agreement.tcl > $(TOP_AGREEMENT)/negative/liberty_func_SS.log 2>&1
	@if $(COMPARE) --view $(TOP_AGREEMENT)/negative/liberty_func_SS_BUFx4_ASAP7_75t_R.tsv \
	    --flat $(TOP_AGREEMENT)/netlist_func_SS_BUFx4_ASAP7_75t_R.tsv \
	    --report $(TOP_AGREEMENT)/negative/func_SS.rpt > $(TOP_AGREEMENT)/negative/compare.log 2>&1; then \
	    echo "compare_views passed a top Liberty without the clock driver's correction"; exit 1; fi
	grep "^compare_views: [0-9]* pin checks differ by more than" $(TOP_AGREEMENT)/negative/compare.log
