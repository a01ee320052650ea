# SCAN SHIFT
# Each level's chains are traced through its routed netlist and compared with the chain lists of the
# clock tree stage. The bench then shifts them in the traced order, the top with the tile's netlist
# in all eight copies.
SCAN_BUILD = $(CHECKS_BUILD)/scan
SCAN_TILE = build/ord_tile/final/ord_tile.v build/ord_tile/cts/scan_chains.txt
SCAN_TOP = build/paonia_ord/final/paonia_ord.v build/paonia_ord/cts/scan_chains.txt
SCAN_MODELS = $(PLATFORM_DIR)/verilog/stdcell
# The top's shift of 34,115 flops took about 10 minutes alone and ran out of
# 600 s in CI beside the bench runs.
SCAN_TIME_LIMIT_S = 1800
SCAN_FAULT_TILE = tests/cases/scan_swapped.v tests/cases/scan_swapped_chains.txt
SCAN_VARIANTS = $(SCAN_BUILD)/fault/variants

.PHONY: check-scan check-scan-fault

# The bench step starts the log, so that its own failure ends the run as one that could not run,
# and no earlier log is ever judged.
scan_shift = python3 checks/scan/scan.py bench --level $(2) $(3) --lef $(CHECK_KIT_LEFS) --models $(SCAN_MODELS) \
    --clock-gate tb/kit/ICGx1_ASAP7_75t_R.v --out $(1) > $(1)/$(2)/sim.log 2>&1 \
    && timeout $(SCAN_TIME_LIMIT_S) $(SIM) -f $(1)/$(2)/files.f --top scan_tb >> $(1)/$(2)/sim.log 2>&1; \
    echo "simulator exit $$?" >> $(1)/$(2)/sim.log

check-scan:
	@rm -rf $(SCAN_BUILD)/tile $(SCAN_BUILD)/top
	@mkdir -p $(SCAN_BUILD)/tile $(SCAN_BUILD)/top
	@$(call scan_shift,$(SCAN_BUILD),tile,--tile $(SCAN_TILE))
	@$(call scan_shift,$(SCAN_BUILD),top,--tile $(SCAN_TILE) --top $(SCAN_TOP))
	@$(call check_run,python3 checks/scan/scan.py judge --run "routed netlists" --lef $(CHECK_KIT_LEFS) \
	    --tile $(SCAN_TILE) --top $(SCAN_TOP) --out $(SCAN_BUILD),$(SCAN_BUILD)/scan.log)

# FAULT CASES
# The swapped tile shifts as traced and must fail on its list alone. The derived cases are traced only,
# and each must give its status and its line, the clean tile and top included.
check-scan-fault:
	@rm -rf $(SCAN_BUILD)/fault
	@mkdir -p $(SCAN_BUILD)/fault/tile
	@$(call scan_shift,$(SCAN_BUILD)/fault,tile,--tile $(SCAN_FAULT_TILE))
	@$(call check_fault,python3 checks/scan/scan.py judge --run fault --lef $(CHECK_KIT_LEFS) \
	    --tile $(SCAN_FAULT_TILE) --out $(SCAN_BUILD)/fault,\
	    $(SCAN_BUILD)/fault/scan.log,tile netlist with two flops stitched out of list order)
	@python3 tests/cases/scan_variants.py $(SCAN_VARIANTS)
	@status=0; while IFS='	' read -r name expected line inputs; do \
	    python3 checks/scan/scan.py trace --run "$$name" --lef $(CHECK_KIT_LEFS) $$inputs \
	        > $(SCAN_VARIANTS)/$$name.log 2>&1; seen=$$?; \
	    if [ $$seen -eq $$expected ] && grep -qF -- "$$line" $(SCAN_VARIANTS)/$$name.log; then \
	        echo "$$name: exit $$seen, $$line"; \
	    else \
	        echo "FAIL: $$name gave exit $$seen, $$expected expected with '$$line'"; status=1; \
	    fi; \
	done < $(SCAN_VARIANTS)/cases.tsv; exit $$status
