# ECO SOURCES
# rtl/, model/ and tb/ stay as released. The ECO's sources are copies of them in build/eco/src with
# the patches of eco/ applied, and everything of the ECO builds from there.
eco_default_goal := $(.DEFAULT_GOAL)
ECO_BUILD = build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/tb.patch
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

# The including Makefile keeps its default goal, wherever it includes this.
.DEFAULT_GOAL := $(eco_default_goal)
