# LAYOUT
# The stages keep a database for the place and route tool and a DEF for the open tools in build/LEVEL/STAGE,
# with their reports and logs. The scripts set the thread count themselves.
LAYOUT_THREADS = 8
OPENROAD ?= openroad
KLAYOUT ?= klayout
LAYOUT_ENV = env PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_BUILD=build LAYOUT_THREADS=$(LAYOUT_THREADS)
LAYOUT_COMMON = flow/kit.tcl flow/scan.tcl flow/pins.tcl flow/reports.tcl flow/eco.tcl flow/clock.tcl /opt/signoff/sdc.tcl

layout_netlist = build/$(1)/synth/$(1).v
layout_sdc = constraints/$(1)_func.sdc
tile_views = build/ord_tile/views/ord_tile.lef build/ord_tile/views/ord_tile_SS.lib build/ord_tile/views/ord_tile_FF.lib
views_corners = SS TT FF
views_modes = func shift

.PHONY: $(foreach stage,floorplan pdn place cts route eco final gds picture early,$(addprefix $(stage)-,$(LEVELS)))
.PHONY: gate gate-fault $(foreach level,$(LEVELS),gate-$(level) gate-$(level)-SS gate-$(level)-FF)
.PHONY: $(foreach level,$(LEVELS),views-$(level) views-copies-$(level) $(addprefix views-$(level)-,$(views_corners)))
.PHONY: check-floorplan-fault power-sources views views-fault pictures

place: place-ord_tile place-paonia_ord

layout: $(addprefix gds-,$(LEVELS))

# FLOORPLAN
floorplan-ord_tile: synth-ord_tile
	@mkdir -p build/ord_tile/floorplan
	scripts/stage floorplan-ord_tile \
	    --in $(LAYOUT_COMMON) flow/ord_tile/settings.tcl flow/ord_tile/floorplan.tcl $(call layout_netlist,ord_tile) \
	    --out build/ord_tile/floorplan/ord_tile.odb build/ord_tile/floorplan/ord_tile.def \
	    -- $(LAYOUT_ENV) LAYOUT_NETLIST=$(call layout_netlist,ord_tile) \
	    $(PNR) -log build/ord_tile/floorplan/floorplan.log flow/ord_tile/floorplan.tcl

floorplan-paonia_ord: synth-paonia_ord $(addprefix views-ord_tile-,$(views_corners))
	@mkdir -p build/paonia_ord/floorplan
	scripts/stage floorplan-paonia_ord \
	    --in $(LAYOUT_COMMON) flow/paonia_ord/settings.tcl flow/paonia_ord/floorplan.tcl \
	    $(call layout_netlist,paonia_ord) $(tile_views) \
	    --out build/paonia_ord/floorplan/paonia_ord.odb build/paonia_ord/floorplan/paonia_ord.def \
	    -- $(LAYOUT_ENV) LAYOUT_NETLIST=$(call layout_netlist,paonia_ord) \
	    $(PNR) -log build/paonia_ord/floorplan/floorplan.log flow/paonia_ord/floorplan.tcl

# POWER GRID
$(addprefix pdn-,$(LEVELS)): pdn-%: floorplan-%
	@mkdir -p build/$*/pdn
	scripts/stage pdn-$* \
	    --in $(LAYOUT_COMMON) flow/$*/settings.tcl flow/$*/pdn.tcl build/$*/floorplan/$*.odb \
	    --out build/$*/pdn/$*.odb build/$*/pdn/$*.def \
	    -- $(LAYOUT_ENV) $(PNR) -log build/$*/pdn/pdn.log flow/$*/pdn.tcl

# PLACEMENT
place_inputs_paonia_ord = $(tile_views)

$(addprefix place-,$(LEVELS)): place-%: pdn-%
	@mkdir -p build/$*/place
	scripts/stage place-$* \
	    --in $(LAYOUT_COMMON) flow/$*/settings.tcl flow/$*/place.tcl build/$*/pdn/$*.odb \
	    $(call layout_sdc,$*) $(place_inputs_$*) \
	    --out build/$*/place/$*.odb build/$*/place/$*.def \
	    -- $(LAYOUT_ENV) LAYOUT_SDC=$(call layout_sdc,$*) \
	    $(PNR) -log build/$*/place/place.log flow/$*/place.tcl

# CLOCK TREE
# Placement repair and the scan chains come first, in the same stage.
$(addprefix cts-,$(LEVELS)): cts-%: place-%
	@mkdir -p build/$*/cts
	scripts/stage cts-$* \
	    --in $(LAYOUT_COMMON) flow/$*/settings.tcl flow/$*/cts.tcl build/$*/place/$*.odb \
	    $(call layout_sdc,$*) $(place_inputs_$*) \
	    --out build/$*/cts/$*.odb build/$*/cts/$*.def build/$*/cts/scan_chains.txt \
	    -- $(LAYOUT_ENV) LAYOUT_SDC=$(call layout_sdc,$*) \
	    $(PNR) -log build/$*/cts/cts.log flow/$*/cts.tcl

# ROUTING
$(addprefix route-,$(LEVELS)): route-%: cts-%
	@mkdir -p build/$*/route
	scripts/stage route-$* \
	    --in $(LAYOUT_COMMON) flow/$*/settings.tcl flow/$*/route.tcl build/$*/cts/$*.odb \
	    $(call layout_sdc,$*) $(place_inputs_$*) \
	    --out build/$*/route/$*.odb build/$*/route/$*.def build/$*/route/$*.spef \
	    -- $(LAYOUT_ENV) LAYOUT_SDC=$(call layout_sdc,$*) \
	    $(PNR) -log build/$*/route/route.log flow/$*/route.tcl

# ECO
# Repairs what the extracted parasitics still show and routes the changes.
# With nothing to repair it passes the routed design on as it is.
$(addprefix eco-,$(LEVELS)): eco-%: route-%
	@mkdir -p build/$*/eco
	scripts/stage eco-$* \
	    --in $(LAYOUT_COMMON) flow/$*/settings.tcl flow/$*/eco.tcl build/$*/route/$*.odb build/$*/route/$*.spef \
	    $(call layout_sdc,$*) $(place_inputs_$*) \
	    --out build/$*/eco/$*.odb build/$*/eco/$*.def \
	    -- $(LAYOUT_ENV) LAYOUT_SDC=$(call layout_sdc,$*) \
	    $(PNR) -log build/$*/eco/eco.log flow/$*/eco.tcl

# FINAL DATABASE
final_outputs = $(foreach file,$(1).odb $(1).def $(1).v $(1).sdc $(foreach corner,SS TT FF,$(1)_$(corner).spef),build/$(1)/final/$(file))

$(addprefix final-,$(LEVELS)): final-%: eco-%
	@mkdir -p build/$*/final
	scripts/stage final-$* \
	    --in $(LAYOUT_COMMON) flow/$*/settings.tcl flow/$*/final.tcl build/$*/eco/$*.odb \
	    $(call layout_sdc,$*) $(place_inputs_$*) \
	    --out $(call final_outputs,$*) \
	    -- $(LAYOUT_ENV) LAYOUT_SDC=$(call layout_sdc,$*) \
	    $(PNR) -log build/$*/final/final.log flow/$*/final.tcl

# CI GATE
# The routed level is read a corner a session, setup at SS and hold at FF, and judged against the pending list.
gate: $(addprefix gate-,$(LEVELS))

$(foreach level,$(LEVELS),$(foreach corner,SS FF,gate-$(level)-$(corner))): gate-%: 
	@mkdir -p build/$(word 1,$(subst -, ,$*))/gate
	scripts/stage gate-$* \
	    --in $(LAYOUT_COMMON) flow/gate.tcl $(call final_outputs,$(word 1,$(subst -, ,$*))) \
	    $(call layout_sdc,$(word 1,$(subst -, ,$*))) $(place_inputs_$(word 1,$(subst -, ,$*))) \
	    --out build/$(word 1,$(subst -, ,$*))/gate/gate_$(word 2,$(subst -, ,$*)).rpt \
	    -- $(LAYOUT_ENV) LAYOUT_LEVEL=$(word 1,$(subst -, ,$*)) LAYOUT_CORNER=$(word 2,$(subst -, ,$*)) \
	    LAYOUT_SDC=$(call layout_sdc,$(word 1,$(subst -, ,$*))) \
	    $(PNR) -log build/$(word 1,$(subst -, ,$*))/gate/gate_$(word 2,$(subst -, ,$*)).log flow/gate.tcl

$(addprefix gate-,$(LEVELS)): gate-%: gate-%-SS gate-%-FF
	python3 flow/gate.py $*

# The routed tile read with constraints that leave the ring clock out and name a port that does not exist
gate-fault: final-ord_tile
	@mkdir -p build/ord_tile/gate-fault
	@for corner in SS FF; do \
	    $(LAYOUT_ENV) LAYOUT_LEVEL=ord_tile LAYOUT_CORNER=$$corner LAYOUT_SDC=tests/cases/gate_bad_tile.sdc \
	    LAYOUT_GATE_DIR=build/ord_tile/gate-fault \
	    $(PNR) -log build/ord_tile/gate-fault/gate_$$corner.log flow/gate.tcl > /dev/null || exit 2; done
	@python3 flow/gate.py ord_tile --gate-dir build/ord_tile/gate-fault > build/ord_tile/gate-fault/gate.log; \
	    status=$$?; cat build/ord_tile/gate-fault/gate.log; \
	    if [ $$status -ne 1 ]; then echo "gate-fault: exit $$status, 1 expected" >&2; exit 1; fi; \
	    grep -q "^FIGURE ord_tile_unconstrained_endpoints [1-9].* FAIL" build/ord_tile/gate-fault/gate.log && \
	    grep -q "^FIGURE ord_tile_sdc_warnings [1-9].* FAIL" build/ord_tile/gate-fault/gate.log

gate-ord_tile-SS gate-ord_tile-FF: final-ord_tile
gate-paonia_ord-SS gate-paonia_ord-FF: final-paonia_ord

# POWER ESTIMATE AT THE CLOCK TREE STAGE
# The power check's own runs, seeds and windows on the clock tree stage's placed databases, with
# parasitics estimated from placement, in a folder of its own. It judges a design change before
# routing and is not a check: its figures are estimates and are marked so. The tile's views come
# from its routed level, as the top's placement reads them.
ESTIMATE_BUILD = build/estimate

.PHONY: power-estimate $(addprefix estimate-spef-,$(LEVELS))

$(addprefix estimate-spef-,$(LEVELS)): estimate-spef-%: cts-%
	@mkdir -p $(ESTIMATE_BUILD)
	$(LAYOUT_ENV) LAYOUT_LEVEL=$* LAYOUT_SDC=$(call layout_sdc,$*) ESTIMATE_SPEF=$(ESTIMATE_BUILD)/$*.spef \
	    $(PNR) -log $(ESTIMATE_BUILD)/$*.log flow/estimate.tcl

power-estimate: estimate-spef-ord_tile estimate-spef-paonia_ord
	-$(MAKE) --no-print-directory check-power CHECK_STAGE=cts CHECKS_BUILD=$(ESTIMATE_BUILD)/checks \
	    CHECK_TILE_SPEF=$(ESTIMATE_BUILD)/ord_tile.spef CHECK_TOP_SPEF=$(ESTIMATE_BUILD)/paonia_ord.spef
	@test -s $(ESTIMATE_BUILD)/checks/power/power.rpt && sed -i '1i ESTIMATE: clock tree stage, parasitics estimated from placement' \
	    $(ESTIMATE_BUILD)/checks/power/power.rpt && cat $(ESTIMATE_BUILD)/checks/power/power.rpt

# GDS
# The DEF's cells are filled from the kit's cell layouts, and the top's tiles
# from the tile's own GDS.
kit_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
kit_gds = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds_lefs_ord_tile = $(kit_lefs)
gds_lefs_paonia_ord = $(kit_lefs) build/ord_tile/views/ord_tile.lef
gds_cells_ord_tile = $(kit_gds)
gds_cells_paonia_ord = $(kit_gds) build/ord_tile/final/ord_tile.gds

gds-paonia_ord: gds-ord_tile

$(addprefix gds-,$(LEVELS)): gds-%: final-%
	scripts/stage gds-$* \
	    --in flow/gds.py build/$*/final/$*.def $(gds_lefs_$*) $(gds_cells_$*) $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --out build/$*/final/$*.gds \
	    -- $(KLAYOUT) -zz -r flow/gds.py -rd def_file=build/$*/final/$*.def -rd gds_file=build/$*/final/$*.gds \
	    -rd top=$* -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lef_files="$(gds_lefs_$*)" -rd cell_gds_files="$(gds_cells_$*)"

# HAND-OFF VIEWS
# Every view of a level goes to build/LEVEL/views with a manifest. The abstract and the timing views are
# written one corner a session, or every view gets the slow corner's clock to output. The top's view of a
# corner reads the tile's view of the same corner.
views: $(addprefix views-,$(LEVELS))

$(addprefix views-ord_tile-,$(views_corners)): views-ord_tile-%: final-ord_tile
	@mkdir -p build/ord_tile/views
	scripts/stage views-ord_tile-$* \
	    --in $(LAYOUT_COMMON) flow/ord_tile/views.tcl build/ord_tile/final/ord_tile.odb \
	    build/ord_tile/final/ord_tile_$*.spef $(call layout_sdc,ord_tile) \
	    --out build/ord_tile/views/ord_tile_$*.lib $(if $(filter SS,$*),build/ord_tile/views/ord_tile.lef) \
	    -- $(LAYOUT_ENV) LAYOUT_SDC=$(call layout_sdc,ord_tile) LAYOUT_CORNER=$* \
	    $(PNR) -log build/ord_tile/views/views_$*.log flow/ord_tile/views.tcl

$(addprefix views-paonia_ord-,$(views_corners)): views-paonia_ord-%: final-paonia_ord views-ord_tile-%
	@mkdir -p build/paonia_ord/views
	scripts/stage views-paonia_ord-$* \
	    --in $(LAYOUT_COMMON) flow/paonia_ord/views.tcl build/paonia_ord/final/paonia_ord.odb \
	    build/paonia_ord/final/paonia_ord_$*.spef build/ord_tile/views/ord_tile_$*.lib $(call layout_sdc,paonia_ord) \
	    --out build/paonia_ord/views/paonia_ord_$*.lib $(if $(filter SS,$*),build/paonia_ord/views/paonia_ord.lef) \
	    -- $(LAYOUT_ENV) LAYOUT_SDC=$(call layout_sdc,paonia_ord) LAYOUT_CORNER=$* \
	    $(PNR) -log build/paonia_ord/views/views_$*.log flow/paonia_ord/views.tcl

# Each entry: the file in the views folder, the stage that made it, the file that it copies (- for a view
# written in place) and its corner, mode or all. The constraints are the files that sign-off reads.
views_table = \
    --view $(1).gds gds-$(1) build/$(1)/final/$(1).gds all \
    --view $(1).lef views-$(1)-SS - all \
    $(foreach corner,$(views_corners),--view $(1)_$(corner).lib views-$(1)-$(corner) - $(corner)) \
    --view $(1).v final-$(1) build/$(1)/final/$(1).v all \
    $(foreach corner,$(views_corners),--view $(1)_$(corner).spef final-$(1) build/$(1)/final/$(1)_$(corner).spef $(corner)) \
    $(foreach mode,$(views_modes),--view $(1)_$(mode).sdc constraints constraints/$(1)_$(mode).sdc $(mode)) \
    --view $(1).odb final-$(1) build/$(1)/final/$(1).odb all \
    --view scan_chains.txt cts-$(1) build/$(1)/cts/scan_chains.txt all
views_sources = $(filter build/$(1)/final/% build/$(1)/cts/% constraints/%,$(call views_table,$(1)))
views_files = $(addprefix build/$(1)/views/,$(filter $(1)% scan_chains.txt,$(call views_table,$(1))))

# Copies, not links, so that a later run of the flow cannot change a view under its manifest
$(addprefix views-copies-,$(LEVELS)): views-copies-%: gds-%
	@mkdir -p build/$*/views
	scripts/stage views-copies-$* --in $(call views_sources,$*) \
	    --out $(addprefix build/$*/views/,$(notdir $(call views_sources,$*))) \
	    -- cp -f $(call views_sources,$*) build/$*/views/

$(addprefix views-,$(LEVELS)): views-%: views-copies-% $(addprefix views-%-,$(views_corners))
	scripts/stage views-$* --in flow/manifest.py signoff/$*.toml $(call views_files,$*) $(call views_sources,$*) \
	    --out build/$*/views/MANIFEST.txt \
	    -- python3 flow/manifest.py --level $* --folder build/$*/views --signoff signoff/$*.toml \
	    --out build/$*/views/MANIFEST.txt $(call views_table,$*)

# A stale copy of the tile's functional constraints, and timing views whose fast corner has the slow
# corner's clock to output, must both be reported.
views_fault_case = tests/cases/views_fault

views-fault:
	@mkdir -p build/views-fault
	@python3 flow/manifest.py --level ord_tile --folder $(views_fault_case) --signoff signoff/ord_tile.toml \
	    --view ord_tile_func.sdc constraints constraints/ord_tile_func.sdc func \
	    $(foreach corner,$(views_corners),--view ord_tile_$(corner).lib views-ord_tile-$(corner) - $(corner)) \
	    > build/views-fault/manifest.log 2>&1; status=$$?; cat build/views-fault/manifest.log; \
	    if [ $$status -ne 1 ]; then echo "views-fault: exit $$status, 1 expected" >&2; exit 1; fi; \
	    grep -q "^FAIL ord_tile_func.sdc differs from its source" build/views-fault/manifest.log && \
	    grep -q "^FAIL cpl_ready from clk_core: .* is not faster" build/views-fault/manifest.log && \
	    echo "views-fault: the stale copy and the slow fast view were both reported, as they should be"

# COMMITTED VIEWS
# The abstract, the timing views and the manifest of each level are kept in views/LEVEL, so that
# integration can take them from the repository. The manifest holds the checksums of the GDS,
# netlist, parasitics and constraints, which are not committed. Sign-off compares the committed
# files with the ones just built (rebuilt). This target copies them after a change that moves them.
committed_views = $(1).lef $(foreach corner,$(views_corners),$(1)_$(corner).lib) MANIFEST.txt

.PHONY: views-commit
views-commit: views
	$(foreach level,$(LEVELS),mkdir -p views/$(level) && \
	    cp -f $(addprefix build/$(level)/views/,$(call committed_views,$(level))) views/$(level)/ && ) true

# PICTURES
$(addprefix picture-,$(LEVELS)): picture-%: place-%
	scripts/stage picture-$* \
	    --in flow/kit.tcl flow/picture.tcl build/$*/place/$*.def $(if $(filter paonia_ord,$*),build/ord_tile/views/ord_tile.lef) \
	    --out build/$*/place/$*.png \
	    -- $(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen LAYOUT_DEF=build/$*/place/$*.def LAYOUT_PICTURE=build/$*/place/$*.png \
	    $(if $(filter paonia_ord,$*),LAYOUT_BLOCK_LEFS=build/ord_tile/views/ord_tile.lef) \
	    $(OPENROAD) -no_init -exit flow/picture.tcl

# Pictures of the routed levels, kept with the run records
pictures: $(addprefix runs/,$(addsuffix .png,$(LEVELS)))

$(addprefix runs/,$(addsuffix .png,$(LEVELS))): runs/%.png: final-%
	scripts/stage picture-final-$* \
	    --in flow/kit.tcl flow/picture.tcl build/$*/final/$*.def $(if $(filter paonia_ord,$*),build/ord_tile/views/ord_tile.lef) \
	    --out runs/$*.png \
	    -- $(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen LAYOUT_DEF=build/$*/final/$*.def LAYOUT_PICTURE=runs/$*.png \
	    LAYOUT_PICTURE_WIDTH=560 $(if $(filter paonia_ord,$*),LAYOUT_BLOCK_LEFS=build/ord_tile/views/ord_tile.lef) \
	    $(OPENROAD) -no_init -exit flow/picture.tcl

# BUMPS
# The feed points follow the top's grid, so they are written again whenever its floorplan changes.
power-sources: pdn-paonia_ord
	python3 flow/power_sources.py build/paonia_ord/pdn/paonia_ord.def flow/paonia_ord/power_sources.toml

# EARLY SIGN-OFF
early: $(addprefix early-,$(LEVELS))

$(addprefix early-,$(LEVELS)): early-%: place-%
	$(SIGNOFF) run signoff/$*.toml --early build/$*/place/$*.def

# FLOORPLAN CHECK
check-floorplan: place check-floorplan-fault
	python3 flow/check_floorplan.py ord_tile build/ord_tile/place/ord_tile.def
	python3 flow/check_floorplan.py paonia_ord build/paonia_ord/place/paonia_ord.def \
	    --tile-lef build/ord_tile/views/ord_tile.lef --power-sources flow/paonia_ord/power_sources.toml

# A copy of the top with tile 5 turned R0 must fail, and on that item. The case holds the tiles, pins and top
# straps of a placed top, and its own abstract of the tile, so it needs no build.
fault_case = tests/cases/floorplan_tile5_r0

check-floorplan-fault:
	@mkdir -p build/paonia_ord/place
	@if python3 flow/check_floorplan.py paonia_ord $(fault_case).def --tile-lef $(fault_case)_tile.lef \
	    > build/paonia_ord/place/check_floorplan_fault.log 2>&1; then \
	    cat build/paonia_ord/place/check_floorplan_fault.log; \
	    echo "check-floorplan-fault: the bad floorplan passed" >&2; exit 1; fi
	@cat build/paonia_ord/place/check_floorplan_fault.log
	@grep -q "^FAIL orientation u_tile5:" build/paonia_ord/place/check_floorplan_fault.log
	@echo "check-floorplan-fault: the bad floorplan failed on the turned tile, as it should"

# PIN ORDER
# doc/pin_order.rst is written from the routed top and tile. The check writes the note again into build/ and
# compares it line by line with the committed one. The script ends 1 on a difference and 2 when it cannot run.
.PHONY: pin-order check-pin-order check-pin-order-fault

pin_order_inputs = build/paonia_ord/final/paonia_ord.def build/ord_tile/final/ord_tile.def

pin-order:
	python3 flow/pin_order.py $(pin_order_inputs) --out doc/pin_order.rst

check-pin-order:
	@mkdir -p build/pin_order
	python3 flow/pin_order.py $(pin_order_inputs) --out build/pin_order/pin_order.rst --against doc/pin_order.rst

# Two data bits of cluster 5 trade places in a cut-down copy of the routed pins, made by
# tests/cases/pin_order_swapped.py. The check must end as a miss on that cluster, not as one that could not run.
pin_order_case = tests/cases/pin_order_swapped

check-pin-order-fault:
	@mkdir -p build/pin_order
	@python3 flow/pin_order.py $(pin_order_case).def $(pin_order_case)_tile.def --out build/pin_order/fault.rst \
	    --against doc/pin_order.rst > build/pin_order/fault.log 2>&1; status=$$?; cat build/pin_order/fault.log; \
	    if [ $$status -ne 1 ]; then echo "check-pin-order-fault: exit $$status, 1 expected" >&2; exit 1; fi
	@grep -q "^FAIL pin order: .* (Cluster 5) differs" build/pin_order/fault.log || \
	    { echo "check-pin-order-fault: the difference is not in cluster 5" >&2; exit 1; }
	@echo "check-pin-order-fault: the swapped pins failed the check, as they should"
