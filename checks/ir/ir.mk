# IR DROP AT 1.25 TIMES FULL LOAD
# The drops are those that the sign-off runs of both levels measured at their own power. The tile copy that
# the tile's run measures is named in its design file. The power tables of both full-load points, from reset
# and with the heads apart, come from check-power, and the point with the higher block total is taken.
IR_BUILD = $(CHECKS_BUILD)/ir
IR_SIGNOFF_DIR ?= build/signoff
IR_TILE_DIR ?= $(IR_SIGNOFF_DIR)/ord_tile
IR_TOP_DIR ?= $(IR_SIGNOFF_DIR)/paonia_ord
IR_COPIES = $(foreach point,workload workload_apart,$(CHECKS_BUILD)/power/ord_tile_$(point).csv)
IR_TOP_POWER = $(CHECKS_BUILD)/power/paonia_ord.csv

.PHONY: check-ir check-ir-fault

check-ir:
	@rm -f $(IR_BUILD)/drops.tsv
	@mkdir -p $(IR_BUILD)
	@$(call check_run,python3 checks/ir/ir.py --run "sign-off runs in $(IR_TILE_DIR) and $(IR_TOP_DIR)" \
	    --tile $(IR_TILE_DIR) --top $(IR_TOP_DIR) --copies $(IR_COPIES) --top-power $(IR_TOP_POWER) \
	    --design designs/ord_tile.json \
	    --write $(IR_BUILD)/drops.tsv,$(IR_BUILD)/check.log)

# FAULT CASES
# The second scales a drop table again from power tables in which the heads-apart point draws more.
check-ir-fault:
	@rm -rf $(IR_BUILD)/fault
	@mkdir -p $(IR_BUILD)/fault
	@$(call check_fault,python3 checks/ir/ir.py --run fault --table tests/cases/ir_over_budget.tsv,\
	    $(IR_BUILD)/fault/ir.log,drop table with the tile over its budget and VDD over 3 %)
	@$(call check_fault,python3 checks/ir/ir.py --run fault --table tests/cases/ir_apart_drops.tsv \
	    --copies tests/cases/ir_apart_tiles.csv --top-power tests/cases/ir_apart_top.csv --design designs/ord_tile.json,\
	    $(IR_BUILD)/fault/ir_apart.log,drop table within budget at the workload but over it with the heads apart)
