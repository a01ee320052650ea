# FLAT TIMING
# Both routed netlists are timed as one design, each tile copy with the tile's own parasitics. A session
# holds one corner of one mode, because two corners in one session mix their clock latencies.
FLAT_BUILD = $(CHECKS_BUILD)/flat
FLAT_TOP_DIR = build/paonia_ord/final
FLAT_TILE_DIR = build/ord_tile/final
FLAT_MODES = func shift
FLAT_CORNERS = SS FF
FLAT_TIMEOUT_S = 900
flat_tiles = $(foreach tile,0 1 2 3 4 5 6 7,u_tile$(tile))
flat_inputs = $(FLAT_TOP_DIR)/paonia_ord.v $(FLAT_TILE_DIR)/ord_tile.v \
    $(foreach corner,$(FLAT_CORNERS),$(FLAT_TOP_DIR)/paonia_ord_$(corner).spef $(FLAT_TILE_DIR)/ord_tile_$(corner).spef) \
    $(foreach mode,$(FLAT_MODES),constraints/paonia_ord_$(mode).sdc)

# $(call flat_session,CORNER,SDC,LOG[,ARRIVALS]) runs the timer once and appends its exit status and run time.
flat_session = started=$$(date +%s); \
    env PLATFORM_DIR=$(PLATFORM_DIR) FLAT_THREADS=$(CHECK_THREADS) FLAT_CORNER=$(1) FLAT_SDC=$(2) \
    FLAT_TOP_NETLIST=$(FLAT_TOP_DIR)/paonia_ord.v FLAT_TILE_NETLIST=$(FLAT_TILE_DIR)/ord_tile.v \
    FLAT_TOP_SPEF=$(FLAT_TOP_DIR)/paonia_ord_$(1).spef FLAT_TILE_SPEF=$(FLAT_TILE_DIR)/ord_tile_$(1).spef \
    FLAT_TILES="$(flat_tiles)" $(if $(strip $(4)),FLAT_ARRIVALS=$(strip $(4))) \
    timeout $(FLAT_TIMEOUT_S) $(PNR) checks/flat/flat.tcl > $(3) 2>&1; \
    echo "timer exit $$? after $$(( $$(date +%s) - started )) s" >> $(3)

.PHONY: check-flat check-flat-fault

check-flat:
	@rm -f $(FLAT_BUILD)/*.log $(FLAT_BUILD)/*.tsv
	@mkdir -p $(FLAT_BUILD)
	@$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),echo "flat timing: $(mode) at $(corner)"; \
	    $(call flat_session,$(corner),constraints/paonia_ord_$(mode).sdc,$(FLAT_BUILD)/$(mode)_$(corner).log,\
	    $(if $(filter func,$(mode)),$(FLAT_BUILD)/arrivals_$(corner).tsv));))
	@$(call check_run,python3 checks/flat/flat.py --run "routed netlists of both levels with eight tile copies" \
	    $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),--session $(mode) $(corner) $(FLAT_BUILD)/$(mode)_$(corner).log)) \
	    $(foreach corner,$(FLAT_CORNERS),--arrivals $(corner) $(FLAT_BUILD)/arrivals_$(corner).tsv) \
	    --input $(flat_inputs),$(FLAT_BUILD)/check.log)

# FAULT CASE
# The real design is timed at SS against constraints with a slow clock root, a wide setup margin
# and an unbounded reset port.
check-flat-fault:
	@rm -rf $(FLAT_BUILD)/fault
	@mkdir -p $(FLAT_BUILD)/fault
	@$(call flat_session,SS,tests/cases/flat_slow_clock_root.sdc,$(FLAT_BUILD)/fault/func_SS.log,\
	    $(FLAT_BUILD)/fault/arrivals_SS.tsv)
	@$(call check_fault,python3 checks/flat/flat.py --run fault \
	    --session func SS $(FLAT_BUILD)/fault/func_SS.log --arrivals SS $(FLAT_BUILD)/fault/arrivals_SS.tsv \
	    --input tests/cases/flat_slow_clock_root.sdc,\
	    $(FLAT_BUILD)/fault/flat.log,clk_core root at 400 ps$(comma) 150 ps of setup uncertainty and rst_ring_n unbounded)
