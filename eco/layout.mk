# FUNCTIONAL ECO
# The ECO starts from release 1.1's routed tile, which make builds first from the frozen RTL and scripts.
# The patched RTL from eco-sources is synthesized in a tree of its own that mirrors the project's folders,
# so that the release's synthesis and equivalence scripts run unchanged. Its new and changed registers'
# cones are copied into the routed tile, and the ECO's layout goes to build/eco, where the release's final,
# GDS and view scripts run on it. The top keeps its layout, and takes the ECO tile's views and GDS.
ECO_TREE = $(ECO_BUILD)/tree
ECO_ENV = env PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_BUILD=$(ECO_BUILD) LAYOUT_THREADS=$(LAYOUT_THREADS)
eco_rtl = $(addprefix $(ECO_SRC)/,$(RTL))

.PHONY: eco eco-layout eco-synth-ord_tile eco-equiv-ord_tile eco-cones-ord_tile eco-route-ord_tile \
    eco-final-ord_tile eco-gds-ord_tile eco-final-paonia_ord eco-gds-paonia_ord eco-equiv-final-ord_tile \
    eco-equiv-final-paonia_ord eco-equiv-window-fault \
    $(foreach level,$(LEVELS),$(addprefix eco-views-$(level)-,$(views_corners)) eco-views-$(level))

eco: eco-layout eco-equiv-ord_tile eco-equiv-final-ord_tile eco-equiv-final-paonia_ord
eco-layout: eco-views-ord_tile eco-views-paonia_ord

# SYNTHESIS OF THE PATCHED RTL
$(ECO_SRC)/rtl/ord_tile.v: eco-sources

eco-synth-ord_tile: eco-sources
	@mkdir -p $(ECO_BUILD)/ord_tile/synth
	scripts/stage eco-synth-ord_tile --in $(SYNTH_INPUTS) constraints/ord_tile_func.sdc $(eco_rtl) $(SLOW_LIB_FILES) \
	    --out $(ECO_BUILD)/ord_tile/synth/ord_tile.v \
	    -- sh -c 'rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE)/tools && cp -r $(ECO_SRC)/rtl constraints $(ECO_TREE)/ && \
	    cp $(SYNTH_INPUTS) $(ECO_TREE)/tools/ && cd $(ECO_TREE) && $(SYNTH) ord_tile && \
	    cp build/ord_tile/synth/ord_tile.v ../ord_tile/synth/ord_tile.v'

# Both the patched RTL's netlist and the ECO's final netlist are proved equal to the patched RTL.
eco-equiv-ord_tile: eco-synth-ord_tile
	scripts/stage eco-equiv-ord_tile --in $(EQUIV_INPUTS) $(ECO_BUILD)/ord_tile/synth/ord_tile.v $(eco_rtl) \
	    --out $(ECO_BUILD)/equiv/ord_tile/report.json \
	    -- sh -c 'cd $(ECO_TREE) && $(EQUIV_ENV) $(abspath $(EQUIV_INPUTS)) ord_tile ../ord_tile/synth/ord_tile.v \
	    ../equiv/ord_tile'

eco-equiv-final-ord_tile: eco-final-ord_tile eco-synth-ord_tile
	scripts/stage eco-equiv-final-ord_tile --in $(EQUIV_INPUTS) $(ECO_BUILD)/ord_tile/final/ord_tile.v $(eco_rtl) \
	    --out $(ECO_BUILD)/equiv-final/ord_tile/report.json \
	    -- sh -c 'cd $(ECO_TREE) && $(EQUIV_ENV) $(abspath $(EQUIV_INPUTS)) ord_tile ../ord_tile/final/ord_tile.v \
	    ../equiv-final/ord_tile'

# The top keeps release 1.1's routed netlist, which is proved equal to the patched top, whose tiles take
# its WINDOW_SLOTS. The same proof at 32 slots must find a difference in the allocator's window, which
# shows that the reference takes the parameter.
eco-equiv-final-paonia_ord: eco-final-paonia_ord eco-synth-ord_tile
	scripts/stage eco-equiv-final-paonia_ord --in $(EQUIV_INPUTS) $(ECO_BUILD)/paonia_ord/final/paonia_ord.v $(eco_rtl) \
	    --out $(ECO_BUILD)/equiv-final/paonia_ord/report.json \
	    -- sh -c 'cd $(ECO_TREE) && $(EQUIV_ENV) $(abspath $(EQUIV_INPUTS)) paonia_ord ../paonia_ord/final/paonia_ord.v \
	    ../equiv-final/paonia_ord'

eco-equiv-window-fault: eco-final-paonia_ord eco-synth-ord_tile
	@mkdir -p $(ECO_BUILD)/fault
	@$(call check_fault,sh -c 'cd $(ECO_TREE) && $(patsubst WINDOW_SLOTS=%,WINDOW_SLOTS=32,$(EQUIV_ENV)) \
	    $(abspath $(EQUIV_INPUTS)) paonia_ord ../paonia_ord/final/paonia_ord.v ../fault/equiv-window',\
	    $(ECO_BUILD)/fault/equiv-window.log,the 64-slot top proved against the 32-slot RTL)

# CONES
# eco/ord_tile_changed.txt names the existing registers whose next state the patch changes.
eco-cones-ord_tile: eco-synth-ord_tile final-ord_tile
	scripts/stage eco-cones-ord_tile --in eco/cones.py eco/ord_tile_changed.txt $(ECO_BUILD)/ord_tile/synth/ord_tile.v \
	    build/ord_tile/final/ord_tile.v \
	    --out $(ECO_BUILD)/ord_tile/edits.txt \
	    -- python3 eco/cones.py --new $(ECO_BUILD)/ord_tile/synth/ord_tile.v --routed build/ord_tile/final/ord_tile.v \
	    --lef $(filter-out %tech_1x_201209.lef,$(kit_lefs)) --changed eco/ord_tile_changed.txt \
	    --out $(ECO_BUILD)/ord_tile/edits.txt

# LAYOUT OF THE CHANGE
eco-route-ord_tile: eco-cones-ord_tile
	@mkdir -p $(ECO_BUILD)/ord_tile/eco
	scripts/stage eco-route-ord_tile \
	    --in $(LAYOUT_COMMON) flow/ord_tile/settings.tcl eco/ord_tile.tcl $(ECO_BUILD)/ord_tile/edits.txt \
	    build/ord_tile/final/ord_tile.odb build/ord_tile/final/ord_tile_SS.spef build/ord_tile/cts/scan_chains.txt \
	    $(call layout_sdc,ord_tile) \
	    --out $(ECO_BUILD)/ord_tile/eco/ord_tile.odb $(ECO_BUILD)/ord_tile/eco/ord_tile.def \
	    $(ECO_BUILD)/ord_tile/eco/scan_chains.txt \
	    -- $(ECO_ENV) LAYOUT_SDC=$(call layout_sdc,ord_tile) ECO_BUILD=$(ECO_BUILD) \
	    ECO_START_DB=build/ord_tile/final/ord_tile.odb ECO_START_SPEF=build/ord_tile/final/ord_tile_SS.spef \
	    ECO_START_CHAINS=build/ord_tile/cts/scan_chains.txt ECO_EDITS=$(ECO_BUILD)/ord_tile/edits.txt \
	    $(PNR) -log $(ECO_BUILD)/ord_tile/eco/eco.log eco/ord_tile.tcl

# FINAL DATABASE, GDS AND VIEWS OF THE TILE
# The release's own scripts, pointed at build/eco.
eco-final-ord_tile: eco-route-ord_tile
	@mkdir -p $(ECO_BUILD)/ord_tile/final $(ECO_BUILD)/ord_tile/cts
	cp -f $(ECO_BUILD)/ord_tile/eco/scan_chains.txt $(ECO_BUILD)/ord_tile/cts/scan_chains.txt
	scripts/stage eco-final-ord_tile \
	    --in $(LAYOUT_COMMON) flow/ord_tile/settings.tcl flow/ord_tile/final.tcl $(ECO_BUILD)/ord_tile/eco/ord_tile.odb \
	    $(call layout_sdc,ord_tile) \
	    --out $(addprefix $(ECO_BUILD)/ord_tile/final/,ord_tile.odb ord_tile.def ord_tile.v ord_tile.sdc \
	    ord_tile_SS.spef ord_tile_TT.spef ord_tile_FF.spef) \
	    -- $(ECO_ENV) LAYOUT_SDC=$(call layout_sdc,ord_tile) \
	    $(PNR) -log $(ECO_BUILD)/ord_tile/final/final.log flow/ord_tile/final.tcl

eco-gds-ord_tile: eco-final-ord_tile
	scripts/stage eco-gds-ord_tile \
	    --in flow/gds.py $(ECO_BUILD)/ord_tile/final/ord_tile.def $(gds_lefs_ord_tile) $(gds_cells_ord_tile) \
	    $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --out $(ECO_BUILD)/ord_tile/final/ord_tile.gds \
	    -- $(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(ECO_BUILD)/ord_tile/final/ord_tile.def \
	    -rd gds_file=$(ECO_BUILD)/ord_tile/final/ord_tile.gds -rd top=ord_tile -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lef_files="$(gds_lefs_ord_tile)" -rd cell_gds_files="$(gds_cells_ord_tile)"

$(addprefix eco-views-ord_tile-,$(views_corners)): eco-views-ord_tile-%: eco-gds-ord_tile
	@mkdir -p $(ECO_BUILD)/ord_tile/views
	scripts/stage eco-views-ord_tile-$* \
	    --in $(LAYOUT_COMMON) flow/ord_tile/views.tcl $(ECO_BUILD)/ord_tile/final/ord_tile.odb \
	    $(ECO_BUILD)/ord_tile/final/ord_tile_$*.spef $(call layout_sdc,ord_tile) \
	    --out $(ECO_BUILD)/ord_tile/views/ord_tile_$*.lib $(if $(filter SS,$*),$(ECO_BUILD)/ord_tile/views/ord_tile.lef) \
	    -- $(ECO_ENV) LAYOUT_SDC=$(call layout_sdc,ord_tile) LAYOUT_CORNER=$* \
	    $(PNR) -log $(ECO_BUILD)/ord_tile/views/views_$*.log flow/ord_tile/views.tcl

# THE TOP
# The top's routed database, netlist and parasitics are release 1.1's. Its GDS is merged again with the
# ECO tile's GDS, and its views are written again against the ECO tile's views.
eco-final-paonia_ord: final-paonia_ord
	@mkdir -p $(ECO_BUILD)/paonia_ord/final $(ECO_BUILD)/paonia_ord/cts
	cp -f $(call final_outputs,paonia_ord) $(ECO_BUILD)/paonia_ord/final/
	cp -f build/paonia_ord/cts/scan_chains.txt $(ECO_BUILD)/paonia_ord/cts/

eco-gds-paonia_ord: eco-final-paonia_ord eco-gds-ord_tile eco-views-ord_tile-SS
	scripts/stage eco-gds-paonia_ord \
	    --in flow/gds.py $(ECO_BUILD)/paonia_ord/final/paonia_ord.def $(kit_lefs) $(ECO_BUILD)/ord_tile/views/ord_tile.lef \
	    $(kit_gds) $(ECO_BUILD)/ord_tile/final/ord_tile.gds $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --out $(ECO_BUILD)/paonia_ord/final/paonia_ord.gds \
	    -- $(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(ECO_BUILD)/paonia_ord/final/paonia_ord.def \
	    -rd gds_file=$(ECO_BUILD)/paonia_ord/final/paonia_ord.gds -rd top=paonia_ord \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lef_files="$(kit_lefs) $(ECO_BUILD)/ord_tile/views/ord_tile.lef" \
	    -rd cell_gds_files="$(kit_gds) $(ECO_BUILD)/ord_tile/final/ord_tile.gds"

$(addprefix eco-views-paonia_ord-,$(views_corners)): eco-views-paonia_ord-%: eco-gds-paonia_ord eco-views-ord_tile-%
	@mkdir -p $(ECO_BUILD)/paonia_ord/views
	scripts/stage eco-views-paonia_ord-$* \
	    --in $(LAYOUT_COMMON) flow/paonia_ord/views.tcl $(ECO_BUILD)/paonia_ord/final/paonia_ord.odb \
	    $(ECO_BUILD)/paonia_ord/final/paonia_ord_$*.spef $(ECO_BUILD)/ord_tile/views/ord_tile_$*.lib \
	    $(call layout_sdc,paonia_ord) \
	    --out $(ECO_BUILD)/paonia_ord/views/paonia_ord_$*.lib \
	    $(if $(filter SS,$*),$(ECO_BUILD)/paonia_ord/views/paonia_ord.lef) \
	    -- $(ECO_ENV) LAYOUT_SDC=$(call layout_sdc,paonia_ord) LAYOUT_CORNER=$* \
	    $(PNR) -log $(ECO_BUILD)/paonia_ord/views/views_$*.log flow/paonia_ord/views.tcl

$(addprefix eco-views-,$(LEVELS)): eco-views-%: $(addprefix eco-views-%-,$(views_corners))

# THE PROJECT'S CHECKS ON THE ECO DESIGN
# The same checks as for release 1.1, pointed at the ECO's netlists, layout, chain list, patched RTL and bench,
# and at the sign-off runs of the ECO configurations. Their results go to build/eco/checks.
ECO_CHECK_SETTINGS = CHECKS_BUILD=$(ECO_BUILD)/checks \
    CHECK_TILE_DEF=$(ECO_BUILD)/ord_tile/final/ord_tile.def CHECK_TOP_DEF=$(ECO_BUILD)/paonia_ord/final/paonia_ord.def \
    CHECK_TILE_SPEF=$(ECO_BUILD)/ord_tile/final/ord_tile_TT.spef CHECK_TOP_SPEF=$(ECO_BUILD)/paonia_ord/final/paonia_ord_TT.spef \
    CHECK_TILE_VIEWS=$(ECO_BUILD)/ord_tile/views \
    CHECK_SIM_FILES="tb/kit/ICGx1_ASAP7_75t_R.v $(eco_rtl)" \
    CHECK_MODEL=$(ECO_SRC)/model/ord_ref_model.sv CHECK_BENCH=$(ECO_SRC)/tb \
    CHECK_TILE_SYNTH=$(ECO_BUILD)/ord_tile/synth/ord_tile.v CHECK_TOP_SYNTH=build/paonia_ord/synth/paonia_ord.v \
    SCAN_TILE="$(ECO_BUILD)/ord_tile/final/ord_tile.v $(ECO_BUILD)/ord_tile/cts/scan_chains.txt" \
    SCAN_TOP="$(ECO_BUILD)/paonia_ord/final/paonia_ord.v $(ECO_BUILD)/paonia_ord/cts/scan_chains.txt" \
    FLAT_TOP_DIR=$(ECO_BUILD)/paonia_ord/final FLAT_TILE_DIR=$(ECO_BUILD)/ord_tile/final \
    IR_TILE_DIR=build/signoff/ord_tile_eco IR_TOP_DIR=build/signoff/paonia_ord_eco \
    REGIONS_DEFINES=+define+REGIONS_LAST_DROP REGIONS_MORE_RUNS="$(eco_regions_runs)"

# The ECO's runs join the region gate check with the seeds of eco/runs.
eco_regions_runs = $(shell sed -n 's/^+test=\([a-z_]*\) +seed=\([0-9]*\)$$/\1:\2/p' eco/runs)

ECO_CHECKS = checks

.PHONY: eco-checks eco-checks-early eco-check-ir
eco-checks:
	$(MAKE) -k $(ECO_CHECKS) $(ECO_CHECK_SETTINGS)

# Every check but the IR drop, which needs the ECO's sign-off reports, and that one alone.
eco-checks-early:
	$(MAKE) -k $(filter-out check-ir,$(CHECKS)) $(ECO_CHECK_SETTINGS)

eco-check-ir:
	$(MAKE) check-ir $(ECO_CHECK_SETTINGS)

# REGION GATE FAULT
# In a copy of the patched RTL the last-drop registers load on every edge of their clock but a
# clearing write's, so only their gate keeps them. With that gate forced open, last_drop must differ.
ECO_REGIONS_FAULT = $(ECO_BUILD)/fault/regions_open

.PHONY: eco-regions-open-fault
eco-regions-open-fault: eco-sources
	@rm -rf $(ECO_REGIONS_FAULT) && mkdir -p $(ECO_REGIONS_FAULT)
	cp -r $(ECO_SRC) $(ECO_REGIONS_FAULT)/src
	patch -d $(ECO_REGIONS_FAULT)/src -p1 --batch --fuzz=0 -s < tests/cases/regions_open_gate_needed.patch
	@$(MAKE) --no-print-directory regions-open-runs $(ECO_CHECK_SETTINGS) CHECKS_BUILD=$(ECO_REGIONS_FAULT)/checks \
	    CHECK_SIM_FILES="tb/kit/ICGx1_ASAP7_75t_R.v $(addprefix $(ECO_REGIONS_FAULT)/src/,$(RTL))" REGIONS_RUNS=last_drop:13 \
	    || { echo "FAIL: the bench could not be built"; exit 1; }
	@$(call check_fault,python3 checks/regions_open/regions_open.py --run fault \
	    last_drop=$(ECO_REGIONS_FAULT)/checks/regions_open/last_drop.gated.log$(comma)$(ECO_REGIONS_FAULT)/checks/regions_open/last_drop.open.log,\
	    $(ECO_REGIONS_FAULT)/check.log,last-drop registers that rely on their gate)

# TOP UNCHANGED
# The ECO top's DEF, netlist and parasitics must equal release 1.1's byte for byte, which holds its
# placement, pins, pin order and outline where the sign-off's frozen check cannot (its start may not
# equal the final layout). The fault case changes one placement in a copy and must be reported.
eco_top_files = paonia_ord.def paonia_ord.v $(foreach corner,SS TT FF,paonia_ord_$(corner).spef)

.PHONY: eco-top-unchanged eco-top-unchanged-fault
eco-top-unchanged:
	@status=0; for file in $(eco_top_files); do \
	    if cmp -s build/paonia_ord/final/$$file $(ECO_BUILD)/paonia_ord/final/$$file; then echo "same $$file"; \
	    else echo "FAIL: $(ECO_BUILD)/paonia_ord/final/$$file differs from release 1.1's"; status=1; fi; done; \
	    if [ $$status -eq 0 ]; then echo "PASS: the ECO top's layout, netlist and parasitics are release 1.1's"; fi; \
	    exit $$status

eco-top-unchanged-fault:
	@mkdir -p $(ECO_BUILD)/fault/paonia_ord/final
	@cp -f $(addprefix build/paonia_ord/final/,$(eco_top_files)) $(ECO_BUILD)/fault/paonia_ord/final/
	@sed -i '0,/ PLACED ( [0-9]* /s// PLACED ( 54 /' $(ECO_BUILD)/fault/paonia_ord/final/paonia_ord.def
	@$(MAKE) --no-print-directory eco-top-unchanged ECO_BUILD=$(ECO_BUILD)/fault > $(ECO_BUILD)/fault/unchanged.log 2>&1; \
	    status=$$?; cat $(ECO_BUILD)/fault/unchanged.log; \
	    if [ $$status -eq 0 ] || ! grep -q "^FAIL: .*paonia_ord.def differs" $(ECO_BUILD)/fault/unchanged.log; then \
	    echo "eco-top-unchanged-fault: the moved cell was not reported" >&2; exit 1; fi
	@echo "eco-top-unchanged-fault: the moved cell failed the check, as it should"

# COMMITTED VIEWS
# The ECO levels' abstracts and timing views stand in views/ beside release 1.1's, and the ECO's sign-off
# compares them with the ones just built.
eco_committed_views = $(1).lef $(foreach corner,$(views_corners),$(1)_$(corner).lib)

.PHONY: eco-views-commit
eco-views-commit: eco-layout
	$(foreach level,$(LEVELS),mkdir -p views/$(level)_eco && \
	    cp -f $(addprefix $(ECO_BUILD)/$(level)/views/,$(call eco_committed_views,$(level))) views/$(level)_eco/ && ) true

# PICTURE
# The routed ECO tile beside release 1.1's, kept with the run records. The top's picture is release 1.1's,
# whose layout the ECO keeps.
.PHONY: eco-picture
eco-picture: runs/ord_tile_eco.png

runs/ord_tile_eco.png: eco-final-ord_tile
	scripts/stage picture-eco-ord_tile \
	    --in flow/kit.tcl flow/picture.tcl $(ECO_BUILD)/ord_tile/final/ord_tile.def \
	    --out runs/ord_tile_eco.png \
	    -- $(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO_BUILD)/ord_tile/final/ord_tile.def \
	    LAYOUT_PICTURE=runs/ord_tile_eco.png LAYOUT_PICTURE_WIDTH=560 $(OPENROAD) -no_init -exit flow/picture.tcl
