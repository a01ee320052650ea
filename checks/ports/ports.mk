# PORT PATHS
# The worst setup slack at SS and hold slack at FF of each port group, in both modes, at each level
# alone and through the tile pins of the flat design. It is a measurement with no limit, so it fails
# only when a session cannot run. PORT_PATHS_BUILD can point at another build, which is only read.
PORT_PATHS_BUILD ?= build
PORT_PATHS_OUT ?= $(CHECKS_BUILD)/port_paths
PORT_PATHS_THREADS = 4
PORT_PATHS_JOBS = 2
PORT_PATHS_TIMEOUT_S = 900
port_sessions = $(foreach level,ord_tile paonia_ord flat,$(foreach mode,func shift,$(foreach corner,SS FF,$(level)-$(mode)-$(corner))))
port_tables = $(foreach session,$(port_sessions),$(PORT_PATHS_OUT)/$(session).tsv)
port_word = $(word $(1),$(subst -, ,$(2)))
port_sdc = constraints/$(patsubst flat,paonia_ord,$(call port_word,1,$(1)))_$(call port_word,2,$(1)).sdc

.PHONY: port-paths

$(port_tables): PNR_THREADS = $(PORT_PATHS_THREADS)
$(port_tables): $(PORT_PATHS_OUT)/%.tsv: checks/ports/port_paths.tcl flow/kit.tcl
	@mkdir -p $(@D)
	@env PLATFORM_DIR=$(PLATFORM_DIR) PORT_THREADS=$(PORT_PATHS_THREADS) PORT_LEVEL=$(call port_word,1,$*) \
	    PORT_MODE=$(call port_word,2,$*) PORT_CORNER=$(call port_word,3,$*) PORT_SDC=$(call port_sdc,$*) \
	    PORT_TILE_DIR=$(PORT_PATHS_BUILD)/ord_tile/final PORT_TILE_VIEWS=$(PORT_PATHS_BUILD)/ord_tile/views \
	    PORT_TOP_DIR=$(PORT_PATHS_BUILD)/paonia_ord/final PORT_OUT=$@ \
	    timeout $(PORT_PATHS_TIMEOUT_S) $(PNR) checks/ports/port_paths.tcl > $(@D)/$*.log 2>&1 \
	    || { tail -20 $(@D)/$*.log; echo "port paths: session $* failed, see $(@D)/$*.log"; exit 2; }
	@echo "port paths: $* done"

# A flat group keeps the worst of its eight tiles, which its last column names.
port_summary = awk -F '\t' -v OFS='\t' 'FNR == 1 { if (NR == 1) print; next } \
    { key = $$1 FS $$2 FS $$3 FS $$4 FS $$5 } \
    !(key in best) { order[++count] = key; best[key] = $$6; row[key] = $$0; next } \
    $$6 != "none" && (best[key] == "none" || $$6 + 0 < best[key] + 0) { best[key] = $$6; row[key] = $$0 } \
    END { for (i = 1; i <= count; i++) print row[order[i]] }'

port-paths:
	@rm -f $(PORT_PATHS_OUT)/*.tsv $(PORT_PATHS_OUT)/*.log
	@mkdir -p $(PORT_PATHS_OUT)
	@started=$$(date +%s); \
	    $(check_make) -j $(PORT_PATHS_JOBS) $(port_tables) || exit 2; \
	    echo "port paths: $(words $(port_sessions)) sessions in $$(( $$(date +%s) - started )) s"
	@$(port_summary) $(port_tables) > $(PORT_PATHS_OUT)/summary.tsv
	@column -t -s "$$(printf '\t')" $(PORT_PATHS_OUT)/summary.tsv
