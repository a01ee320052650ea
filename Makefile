LEVELS = ord_tile paonia_ord

# Window depth of the top, 32 to 64. Both levels are synthesized and proved with it, so the hardened tile
# keeps the top's window. The sign-off configurations and the project's checks are for 64 slots.
WINDOW_SLOTS = 64

# KIT
# Synthesis maps to the slow corner, with regular and low threshold cells only.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
kit_liberty = $(foreach vt,RVT LVT,\
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)
SLOW_LIB_FILES ?= $(strip $(call kit_liberty,SS))
FAST_LIB_FILES ?= $(strip $(call kit_liberty,FF))
export PLATFORM_DIR SLOW_LIB_FILES FAST_LIB_FILES

include tools/tools.mk
-include flow/layout.mk
include eco/sources.mk eco/layout.mk
# analysis only, outside CI and the sign-off
include checks/rate/rate.mk

RTL = $(wildcard rtl/*.v)
SIGNOFF = signoff
SIGNOFF_JOBS = 4
SIGNOFF_SOURCES = $(wildcard rtl tb model designs design.json signoff constraints)

include checks/checks.mk

.PHONY: all synth equiv equiv-final model bench coverage mutants ci ci-sim ci-layout signoff clean
.PHONY: $(foreach step,synth equiv equiv-final bench coverage mutants signoff,$(addprefix $(step)-,$(LEVELS)))

all: synth equiv

# SYNTHESIS
synth: $(addprefix synth-,$(LEVELS))

$(addprefix synth-,$(LEVELS)): synth-%:
	scripts/stage synth-$* --in $(SYNTH_INPUTS) constraints/$*_func.sdc $(RTL) $(SLOW_LIB_FILES) \
	    --out build/$*/synth/$*.v build/$*/synth/$*.cells.rpt \
	    -- $(SYNTH) $*

# EQUIVALENCE
equiv: $(addprefix equiv-,$(LEVELS))

$(addprefix equiv-,$(LEVELS)): equiv-%: synth-%
	scripts/stage equiv-$* --in $(EQUIV_INPUTS) build/$*/synth/$*.v build/$*/synth/stages $(RTL) $(SLOW_LIB_FILES) \
	    --out build/equiv/$*/report.json \
	    -- $(EQUIV) $* build/$*/synth/$*.v build/equiv/$*

# The last netlist of the flow, with its scan chains stitched and its repair buffers in
equiv-final: $(addprefix equiv-final-,$(LEVELS))

$(addprefix equiv-final-,$(LEVELS)): equiv-final-%: final-%
	scripts/stage equiv-final-$* --in $(EQUIV_INPUTS) build/$*/final/$*.v $(RTL) $(SLOW_LIB_FILES) \
	    --out build/equiv/final-$*/report.json \
	    -- $(EQUIV) $* build/$*/final/$*.v build/equiv/final-$*

# PROTOCOL MODEL
model:
	scripts/stage model --in $(wildcard model/murphi) -- model/murphi/run.sh

# BENCH AND MUTANTS
bench: $(addprefix bench-,$(LEVELS))

$(addprefix bench-,$(LEVELS)): bench-%:
	scripts/stage bench-$* --in $(SIGNOFF_SOURCES) --out build/signoff-bench/$*/report.json \
	    -- $(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff-bench/$*

mutants: $(addprefix mutants-,$(LEVELS))

$(addprefix mutants-,$(LEVELS)): mutants-%:
	scripts/stage mutants-$* --in $(SIGNOFF_SOURCES) --out build/signoff-mutants/$*/report.json \
	    -- $(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) --only mutants --out build/signoff-mutants/$*

coverage: $(addprefix coverage-,$(LEVELS))

$(addprefix coverage-,$(LEVELS)): coverage-%:
	scripts/stage coverage-$* --in $(SIGNOFF_SOURCES) --out build/signoff-coverage/$*/report.json \
	    -- $(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) --only coverage --out build/signoff-coverage/$*

# LAYOUT HOOKS
# flow/layout.mk provides place (the flow as far as it goes), early (signoff --early on each level), check-floorplan,
# layout (every level to GDS) and views (the hand-off views of every level). Without that file these targets fail,
# because a check that cannot run fails.
.PHONY: place early check-floorplan layout views
ifeq ($(wildcard flow/layout.mk),)
place early check-floorplan layout views:
	@echo "make $@: flow/layout.mk is missing, so there is no layout to run" >&2
	@exit 1
endif

# CI
# Two groups run side by side, each in order (-j 1 inside a group): the bench runs, and the layout with the checks on its results.
# The routed levels must pass the gate and the equivalence of their last netlists, the scan chains shift, and every
# hand-off view is written. The ECO's patched sources are made first, since both groups read them: its bench
# runs beside the released ones, and its layout and equivalence follow release 1.1's.
CI_SIM = bench coverage mutants-paonia_ord equiv eco-bench eco-digests eco-window-range eco-window-range-fault \
    eco-tile-params eco-tile-params-fault
CI_LAYOUT = layout views views-fault gate gate-fault equiv-final early check-floorplan check-floorplan-fault \
    check-scan check-scan-fault check-pin-order check-pin-order-fault eco eco-equiv-window-fault eco-top-unchanged \
    eco-top-unchanged-fault

ci:
	$(MAKE) eco-sources
	$(MAKE) -j 2 --output-sync=recurse ci-sim ci-layout

ci-sim:
	$(MAKE) -j 1 $(CI_SIM)

ci-layout:
	$(MAKE) -j 1 $(CI_LAYOUT)

# SIGN-OFF
# Release 1.4 is the ECO design, so make signoff signs off the ECO tile and the top with it. Release 1.1's levels are
# built as the ECO's start and its frozen reference, and are not signed off here. The project's checks of the ECO
# design run beside the two sign-off runs, every one of them even after a failure (make -k), and the IR drop check
# last, since it reads both sign-off reports. SIGNOFF_ARGS passes options such as --record to every run.
SIGNOFF_CHECKS = eco-checks-early eco-top-unchanged eco-top-unchanged-fault eco-regions-open-fault check-pin-order checks-faults \
    check-pin-order-fault eco-window-range eco-window-range-fault eco-equiv-window-fault eco-tile-params \
    eco-tile-params-fault
SIGNOFF_ARGS =

signoff:
	$(MAKE) layout views eco
	@status=0; \
	$(MAKE) -j 2 -k signoff-eco-levels signoff-eco-checks || status=1; \
	$(MAKE) eco-check-ir || status=1; \
	exit $$status

.PHONY: signoff-eco-levels signoff-eco-checks signoff-release-levels
signoff-eco-levels:
	$(MAKE) signoff-ord_tile_eco
	$(MAKE) signoff-paonia_ord_eco

signoff-eco-checks:
	$(MAKE) -k $(SIGNOFF_CHECKS)

# Release 1.1's own pair, signed off at its release commit, each tile before its top.
signoff-release-levels:
	$(MAKE) signoff-ord_tile
	$(MAKE) signoff-paonia_ord

layout_ord_tile = build/ord_tile
layout_paonia_ord = build/ord_tile build/signoff/ord_tile/report.json build/paonia_ord

signoff-ord_tile: layout views
	scripts/stage signoff-ord_tile --in $(SIGNOFF_SOURCES) $(layout_ord_tile) --out build/signoff/ord_tile/report.json \
	    -- $(SIGNOFF) run signoff/ord_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-paonia_ord: layout views
	@test -s build/signoff/ord_tile/report.json \
	    || { echo "signoff-paonia_ord: the tile's sign-off report is missing; run make signoff-ord_tile first" >&2; exit 2; }
	scripts/stage signoff-paonia_ord --in $(SIGNOFF_SOURCES) $(layout_paonia_ord) --out build/signoff/paonia_ord/report.json \
	    -- $(SIGNOFF) run signoff/paonia_ord.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# The ECO's configurations sign off the ECO tile and the top with it, after release 1.1's.
layout_ord_tile_eco = build/eco/ord_tile build/eco/equiv-final
layout_paonia_ord_eco = build/eco/ord_tile build/signoff/ord_tile_eco/report.json build/eco/paonia_ord

signoff-ord_tile_eco: eco
	scripts/stage signoff-ord_tile_eco --in $(SIGNOFF_SOURCES) eco $(ECO_SRC) $(layout_ord_tile_eco) \
	    --out build/signoff/ord_tile_eco/report.json \
	    -- $(SIGNOFF) run signoff/ord_tile_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-paonia_ord_eco: eco
	@test -s build/signoff/ord_tile_eco/report.json \
	    || { echo "signoff-paonia_ord_eco: the ECO tile's sign-off report is missing; run make signoff-ord_tile_eco first" >&2; exit 2; }
	scripts/stage signoff-paonia_ord_eco --in $(SIGNOFF_SOURCES) eco $(ECO_SRC) $(layout_paonia_ord_eco) \
	    --out build/signoff/paonia_ord_eco/report.json \
	    -- $(SIGNOFF) run signoff/paonia_ord_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# RELEASE BARS
# After make signoff, on the same build: nothing may be open, so an item on signoff/pending fails here.
# Each configuration writes to a folder of its own and leaves the sign-off's reports as they are.
RELEASE_CONFIGS = ord_tile_eco paonia_ord_eco

.PHONY: release
# The configurations run side by side, since each top reads its tile's report from make signoff.
release: $(addprefix release-,$(RELEASE_CONFIGS))

release-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) --release --out build/signoff-release/$*
	@grep -q '"verdict": *"PASS"' build/signoff-release/$*/report.json

clean:
	rm -rf build/*
