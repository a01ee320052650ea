# LAYOUT
# The stages keep a database for the place and route tool and a DEF for the open tools in build/LEVEL/STAGE,
# with their reports and logs. The scripts set the thread count themselves.
LAYOUT_THREADS = 8
OPENROAD ?= openroad
LAYOUT_ENV = env PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_BUILD=build LAYOUT_THREADS=$(LAYOUT_THREADS)
LAYOUT_COMMON = flow/kit.tcl flow/scan.tcl flow/pins.tcl flow/reports.tcl /opt/signoff/sdc.tcl

layout_netlist = build/$(1)/synth/$(1).v
layout_sdc = constraints/$(1)_func.sdc
tile_views = build/ord_tile/views/ord_tile.lef build/ord_tile/views/ord_tile_SS.lib

.PHONY: $(foreach stage,floorplan pdn place picture early,$(addprefix $(stage)-,$(LEVELS)))
.PHONY: views-ord_tile $(addprefix views-ord_tile-,SS TT FF) check-floorplan-fault power-sources

place: place-ord_tile place-paonia_ord

# The routing stages are not written yet.
layout:
	@echo "make layout: the flow ends at placement so far (make place)" >&2
	@exit 1

# FLOORPLAN
floorplan-ord_tile: synth-ord_tile
	@mkdir -p build/ord_tile/floorplan
	scripts/stage floorplan-ord_tile \
	    --in $(LAYOUT_COMMON) flow/ord_tile/settings.tcl flow/ord_tile/floorplan.tcl $(call layout_netlist,ord_tile) \
	    --out build/ord_tile/floorplan/ord_tile.odb build/ord_tile/floorplan/ord_tile.def \
	    -- $(LAYOUT_ENV) LAYOUT_NETLIST=$(call layout_netlist,ord_tile) \
	    $(PNR) -log build/ord_tile/floorplan/floorplan.log flow/ord_tile/floorplan.tcl

floorplan-paonia_ord: synth-paonia_ord views-ord_tile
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

# TILE VIEWS
# One corner a session, or every view gets the slow corner's clock to output.
views_corners = SS TT FF

views-ord_tile: $(addprefix views-ord_tile-,$(views_corners))

$(addprefix views-ord_tile-,$(views_corners)): views-ord_tile-%: place-ord_tile
	@mkdir -p build/ord_tile/views
	scripts/stage views-ord_tile-$* \
	    --in $(LAYOUT_COMMON) flow/ord_tile/views.tcl build/ord_tile/place/ord_tile.odb $(call layout_sdc,ord_tile) \
	    --out build/ord_tile/views/ord_tile_$*.lib $(if $(filter SS,$*),build/ord_tile/views/ord_tile.lef) \
	    -- $(LAYOUT_ENV) LAYOUT_SDC=$(call layout_sdc,ord_tile) LAYOUT_CORNER=$* \
	    $(PNR) -log build/ord_tile/views/views_$*.log flow/ord_tile/views.tcl

# PICTURES
$(addprefix picture-,$(LEVELS)): picture-%: place-%
	scripts/stage picture-$* \
	    --in flow/kit.tcl flow/picture.tcl build/$*/place/$*.def $(if $(filter paonia_ord,$*),build/ord_tile/views/ord_tile.lef) \
	    --out build/$*/place/$*.png \
	    -- $(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen LAYOUT_DEF=build/$*/place/$*.def LAYOUT_PICTURE=build/$*/place/$*.png \
	    $(if $(filter paonia_ord,$*),LAYOUT_BLOCK_LEFS=build/ord_tile/views/ord_tile.lef) \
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
