# ECO SOURCES
# rtl/, model/ and tb/ stay as released. The ECO's sources are copies of them in build/eco/src with
# the patches of eco/ applied, and everything of the ECO builds from there.
eco_default_goal := $(.DEFAULT_GOAL)
ECO_BUILD = build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = eco/rtl.patch eco/window_slots.patch eco/model.patch eco/tb.patch
VERILATOR ?= verilator

.PHONY: eco-sources eco-bench eco-digests

eco-sources:
	scripts/stage eco-sources --in rtl model tb $(ECO_PATCHES) eco/sources.sh --out $(ECO_SRC) \
	    -- eco/sources.sh $(ECO_SRC) $(ECO_PATCHES)

# BENCH
# The released runs as design.json lists them, then the runs of the patched design (eco/runs).
eco_released_runs = python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'

eco-bench: eco-sources
	@mkdir -p $(ECO_BUILD)/bench
	@{ $(eco_released_runs); cat eco/runs; } > $(ECO_BUILD)/bench/runs
	VERILATOR=$(VERILATOR) eco/bench.sh $(ECO_SRC) $(ECO_BUILD)/bench/patched $(ECO_BUILD)/bench/runs

# PORT DIGESTS
# Each released run on the released and on the patched design. A digest may differ only where
# eco/digest_changes gives the reason.
eco-digests: eco-sources
	@mkdir -p $(ECO_BUILD)/bench
	@$(eco_released_runs) > $(ECO_BUILD)/bench/released_runs
	@status=0; \
	echo "released design:"; \
	VERILATOR=$(VERILATOR) eco/bench.sh . $(ECO_BUILD)/bench/released $(ECO_BUILD)/bench/released_runs || status=1; \
	echo "patched design:"; \
	VERILATOR=$(VERILATOR) eco/bench.sh $(ECO_SRC) $(ECO_BUILD)/bench/patched $(ECO_BUILD)/bench/released_runs || status=1; \
	echo "port digests, released against patched:"; \
	eco/digests.sh $(ECO_BUILD)/bench/released/digests $(ECO_BUILD)/bench/patched/digests eco/digest_changes || status=1; \
	exit $$status

# 32-SLOT WINDOW
# The patched design built with WINDOW_SLOTS = 32, top and tiles alike, runs window_range: completions
# from 96 to 143 ahead of the kept head must be dropped out of range. The sign-off bench runs the
# design at its default 64 slots and may not override a parameter, so this build defines
# ORD_WINDOW_SLOTS for the bench and the model. The fault case builds the patched sources without
# eco/window_slots.patch, whose tiles keep 64-slot windows, and must fail on the range registers.
WINDOW_SEEDS = 16 17 18 19
WINDOW_DEFINES = +define+ORD_WINDOW_SLOTS=32
WINDOW_FAULT = $(ECO_BUILD)/fault/window32

.PHONY: eco-window-range eco-window-range-fault
eco-window-range: eco-sources
	@mkdir -p $(ECO_BUILD)
	@for seed in $(WINDOW_SEEDS); do echo "+test=window_range +seed=$$seed"; done > $(ECO_BUILD)/window32.runs
	VERILATOR=$(VERILATOR) BENCH_DEFINES=$(WINDOW_DEFINES) eco/bench.sh $(ECO_SRC) $(ECO_BUILD)/window32 \
	    $(ECO_BUILD)/window32.runs

eco-window-range-fault:
	@rm -rf $(WINDOW_FAULT) && mkdir -p $(WINDOW_FAULT)
	eco/sources.sh $(WINDOW_FAULT)/src $(filter-out eco/window_slots.patch,$(ECO_PATCHES))
	@echo "+test=window_range +seed=16" > $(WINDOW_FAULT).runs
	@VERILATOR=$(VERILATOR) BENCH_DEFINES=$(WINDOW_DEFINES) eco/bench.sh $(WINDOW_FAULT)/src $(WINDOW_FAULT) \
	    $(WINDOW_FAULT).runs; status=$$?; \
	    if [ $$status -ne 1 ]; then echo "eco-window-range-fault: exit $$status, a failed run (1) expected" >&2; exit 1; fi; \
	    if ! grep -q '^BENCH FAIL: node [0-7] register 1[156] reads' $(WINDOW_FAULT)/runs/*.log; then \
	    echo "eco-window-range-fault: the run failed, but not on the range registers" >&2; exit 1; fi
	@echo "eco-window-range-fault: 64-slot tiles under a 32-slot top failed window_range, as they should"

# TILE PARAMETERS
# The tile's sign-off bench keeps release 1.1's top, whose tiles take no parameter (signoff/ord_tile_eco.toml).
# The patched top elaborated at its defaults must hold every tile as ord_tile at the tile's own defaults, as
# that bench does. The fault case elaborates the top at 32 slots, whose tiles must be reported.
PARAMS_BUILD = $(ECO_BUILD)/params
params_tree = $(VERILATOR) --json-only -Wno-fatal -Wno-lint -Wno-style --top-module $(1) -Mdir $(PARAMS_BUILD)/$(2) \
    $(3) tb/kit/ICGx1_ASAP7_75t_R.v $(eco_rtl) > $(PARAMS_BUILD)/$(2).log 2>&1 \
    || { tail -5 $(PARAMS_BUILD)/$(2).log; echo "FAIL: $(1) did not elaborate"; exit 2; }

.PHONY: eco-tile-params eco-tile-params-fault
eco-tile-params: eco-sources
	@rm -rf $(PARAMS_BUILD) && mkdir -p $(PARAMS_BUILD)
	@$(call params_tree,ord_tile,tile,)
	@$(call params_tree,paonia_ord,top,)
	@$(call check_run,python3 checks/params/params.py --run "patched RTL at the top's defaults" \
	    --top $(PARAMS_BUILD)/top/Vpaonia_ord.tree.json --tile $(PARAMS_BUILD)/tile/Vord_tile.tree.json,\
	    $(PARAMS_BUILD)/check.log)

eco-tile-params-fault: eco-tile-params
	@$(call params_tree,paonia_ord,top32,-GWINDOW_SLOTS=32)
	@$(call check_fault,python3 checks/params/params.py --run "fault: patched RTL with the top at 32 slots" \
	    --top $(PARAMS_BUILD)/top32/Vpaonia_ord.tree.json --tile $(PARAMS_BUILD)/tile/Vord_tile.tree.json,\
	    $(PARAMS_BUILD)/fault.log,tiles of a 32-slot top)

# The including Makefile keeps its default goal, wherever it includes this.
.DEFAULT_GOAL := $(eco_default_goal)
