# PROJECT CHECKS
# The targets that the sign-off command does not measure. Each check reads what the flow has already
# written and fails when an input is missing, so none of them starts the flow itself.
CHECKS = check-power check-gating check-slvt check-hop check-four-state check-regions-open check-scan check-flat check-ir
CHECKS_BUILD = build/checks
CHECK_THREADS = 4
VERILATOR ?= verilator
OPENROAD ?= openroad

CHECK_STAGE ?= final
CHECK_TILE_DEF ?= build/ord_tile/$(CHECK_STAGE)/ord_tile.def
CHECK_TOP_DEF ?= build/paonia_ord/$(CHECK_STAGE)/paonia_ord.def
CHECK_TILE_SPEF ?= build/ord_tile/final/ord_tile_TT.spef
CHECK_TOP_SPEF ?= build/paonia_ord/final/paonia_ord_TT.spef
CHECK_TILE_VIEWS = build/ord_tile/views
CHECK_KIT_LEFS = $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
CHECK_SIM_FILES = tb/kit/ICGx1_ASAP7_75t_R.v $(RTL)
CHECK_MODEL = model/ord_ref_model.sv
CHECK_BENCH = tb
CHECK_TILE_SYNTH = build/ord_tile/synth/ord_tile.v
CHECK_TOP_SYNTH = build/paonia_ord/synth/paonia_ord.v
comma := ,
check_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: checks checks-faults $(CHECKS) power-tables power-head-cone power-parts regions-open-runs

# A check's exit status is kept through the copy of its log to the terminal.
check_run = $(1) > $(2) 2>&1; status=$$?; cat $(2); exit $$status

# A fault case must end as a miss (exit 1), not as a check that could not run (exit 2).
check_fault = $(1) > $(2) 2>&1; status=$$?; cat $(2); \
    if [ $$status -eq 1 ]; then echo "fault seen: $(3)"; else echo "FAIL: $(3) gave exit $$status, 1 expected"; exit 1; fi

include checks/scan/scan.mk checks/flat/flat.mk checks/ir/ir.mk checks/ports/ports.mk

checks:
	@status=0; for check in $(CHECKS); do $(check_make) $$check || status=1; done; exit $$status

# SLVT SHARE
check-slvt:
	@mkdir -p $(CHECKS_BUILD)/slvt
	@$(call check_run,python3 checks/slvt/slvt.py --run "$(CHECK_STAGE) DEF" \
	    --tile $(CHECK_TILE_DEF) --top $(CHECK_TOP_DEF),$(CHECKS_BUILD)/slvt/slvt.log)

# GATED FLOPS
# The synthesized netlists and the layout are both counted, since buffering and scan can move clock pins.
check-gating:
	@mkdir -p $(CHECKS_BUILD)/gating
	@python3 checks/gating/gating.py --run "synthesis netlists" --lef $(CHECK_KIT_LEFS) \
	    --tile $(CHECK_TILE_SYNTH) --top $(CHECK_TOP_SYNTH) \
	    > $(CHECKS_BUILD)/gating/synth.log 2>&1; synth=$$?; cat $(CHECKS_BUILD)/gating/synth.log; echo; \
	python3 checks/gating/gating.py --run "$(CHECK_STAGE) DEF" --lef $(CHECK_KIT_LEFS) \
	    --tile $(CHECK_TILE_DEF) --top $(CHECK_TOP_DEF) \
	    > $(CHECKS_BUILD)/gating/layout.log 2>&1; layout=$$?; cat $(CHECKS_BUILD)/gating/layout.log; \
	exit $$(( synth > layout ? synth : layout ))

# TOKEN HOP
check-hop:
	@mkdir -p $(CHECKS_BUILD)/hop
	$(SIM) $(CHECK_SIM_FILES) checks/hop/hop_tb.sv --top hop_tb > $(CHECKS_BUILD)/hop/hop.log 2>&1; \
	    echo "simulator exit $$?" >> $(CHECKS_BUILD)/hop/hop.log
	@$(call check_run,python3 checks/hop/hop.py --run "RTL in the four-state simulator" \
	    $(CHECKS_BUILD)/hop/hop.log,$(CHECKS_BUILD)/hop/check.log)

# FOUR-STATE RESET
# The same testbench is built once in Verilator, in two states, to keep it runnable there.
check-four-state:
	@mkdir -p $(CHECKS_BUILD)/four_state
	$(SIM) $(CHECK_SIM_FILES) checks/four_state/four_state_tb.sv --top four_state_tb \
	    > $(CHECKS_BUILD)/four_state/four_state.log 2>&1; \
	    echo "simulator exit $$?" >> $(CHECKS_BUILD)/four_state/four_state.log
	@python3 checks/four_state/four_state.py --run "RTL in the four-state simulator" \
	    $(CHECKS_BUILD)/four_state/four_state.log > $(CHECKS_BUILD)/four_state/check.log 2>&1; \
	    status=$$?; cat $(CHECKS_BUILD)/four_state/check.log; exit $$status
	$(VERILATOR) --binary --timing -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module four_state_tb \
	    -Mdir $(CHECKS_BUILD)/four_state/verilator $(CHECK_SIM_FILES) checks/four_state/four_state_tb.sv \
	    > $(CHECKS_BUILD)/four_state/verilator.log 2>&1 || { tail -20 $(CHECKS_BUILD)/four_state/verilator.log; exit 2; }
	$(CHECKS_BUILD)/four_state/verilator/Vfour_state_tb > $(CHECKS_BUILD)/four_state/smoke.log 2>&1; \
	    echo "simulator exit $$?" >> $(CHECKS_BUILD)/four_state/smoke.log
	@$(call check_run,python3 checks/four_state/four_state.py --smoke --run "RTL in Verilator" \
	    $(CHECKS_BUILD)/four_state/smoke.log,$(CHECKS_BUILD)/four_state/smoke_check.log)

# REGION GATES OPEN
# Each run goes twice, once with every gate at work and once with every region and root gate open, and the ports must
# show the same values on every core edge.
REGIONS_BUILD = $(CHECKS_BUILD)/regions_open
REGIONS_BENCH = $(REGIONS_BUILD)/obj/Vpaonia_ord_regions
# Each run with the seed that the sign-off bench gives it. A design with gates of its own adds their
# forces (REGIONS_DEFINES) and its own runs (REGIONS_MORE_RUNS).
REGIONS_DEFINES ?=
REGIONS_MORE_RUNS ?=
REGIONS_RUNS = workload:1 idle:2 two_tiles:3 reset_core:4 reset_ring:5 window:7 backpressure:8 completions:11 ring:12 \
    $(REGIONS_MORE_RUNS)

$(REGIONS_BENCH): $(CHECK_SIM_FILES) $(CHECK_MODEL) $(CHECK_BENCH)/paonia_ord_tb.sv $(wildcard $(CHECK_BENCH)/*.svh) \
    checks/regions_open/paonia_ord_regions.sv
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module paonia_ord_regions \
	    $(REGIONS_DEFINES) -I$(CHECK_BENCH) -Mdir $(@D) $(CHECK_SIM_FILES) $(CHECK_MODEL) $(CHECK_BENCH)/paonia_ord_tb.sv checks/regions_open/paonia_ord_regions.sv \
	    > $(REGIONS_BUILD)/verilator.log 2>&1 || { tail -20 $(REGIONS_BUILD)/verilator.log; exit 2; }

regions-open-runs: $(REGIONS_BENCH)
	@for pair in $(REGIONS_RUNS); do \
	    run=$${pair%:*}; seed=$${pair#*:}; \
	    $(REGIONS_BENCH) +test=$$run +seed=$$seed > $(REGIONS_BUILD)/$$run.gated.log 2>&1; \
	    $(REGIONS_BENCH) +test=$$run +seed=$$seed +regions_open > $(REGIONS_BUILD)/$$run.open.log 2>&1; \
	done; true

regions_logs = $(1)=$(REGIONS_BUILD)/$(1).gated.log$(comma)$(REGIONS_BUILD)/$(1).open.log

check-regions-open:
	@$(check_make) regions-open-runs || { echo "FAIL: the bench could not be built"; exit 2; }
	@$(call check_run,python3 checks/regions_open/regions_open.py --run "RTL in Verilator" \
	    $(foreach pair,$(REGIONS_RUNS),$(call regions_logs,$(firstword $(subst :, ,$(pair))))),\
	    $(REGIONS_BUILD)/check.log)

# POWER AT THE LOAD POINTS
# The bench runs under a wrapper that dumps the design, and each point's window is renamed to the
# pins of the placed netlists. The idle run gives two points, one window right after reset and
# one after traffic has moved every head. Full load is measured twice, from reset with the heads
# together and after the heads have been moved apart. Power is read at TT in one session per tile
# load point and one for the top, run side by side.
POWER_BUILD = $(CHECKS_BUILD)/power
POWER_BENCH = $(POWER_BUILD)/obj/Vpaonia_ord_power
POWER_POINTS = workload workload_apart idle idle_after_traffic two_tiles
POWER_DUT = paonia_ord_power/bench/dut
power_seed_workload = 1
power_seed_workload_apart = 5
power_seed_idle = 2
power_seed_two_tiles = 3
power_test = $(if $(filter idle_after_traffic,$(1)),idle,$(1))
power_window = $(if $(filter idle_after_traffic,$(1)),after_traffic,steady)
power_tables = $(foreach point,$(POWER_POINTS),$(POWER_BUILD)/ord_tile_$(point).csv) $(POWER_BUILD)/paonia_ord.csv
power_parts = $(foreach point,$(POWER_POINTS),$(POWER_BUILD)/ord_tile_$(point)_parts.csv) $(POWER_BUILD)/paonia_ord_parts.csv
power_env = env PLATFORM_DIR=$(PLATFORM_DIR) POWER_THREADS=1 POWER_VCD_DIR=$(POWER_BUILD)

$(POWER_BENCH): $(CHECK_SIM_FILES) $(CHECK_MODEL) $(CHECK_BENCH)/paonia_ord_tb.sv $(wildcard $(CHECK_BENCH)/*.svh) checks/power/paonia_ord_power.sv
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    --trace --trace-max-width 4096 --trace-max-array 4096 --top-module paonia_ord_power -I$(CHECK_BENCH) -Mdir $(@D) \
	    $(CHECK_SIM_FILES) $(CHECK_MODEL) $(CHECK_BENCH)/paonia_ord_tb.sv checks/power/paonia_ord_power.sv \
	    > $(POWER_BUILD)/verilator.log 2>&1 || { tail -20 $(POWER_BUILD)/verilator.log; exit 2; }

$(POWER_BUILD)/%/window.vcd: $(POWER_BENCH) $(CHECK_TILE_DEF) $(CHECK_TOP_DEF) checks/power/activity.py checks/netlist.py
	@mkdir -p $(@D)
	cd $(@D) && $(abspath $(POWER_BENCH)) +test=$(call power_test,$*) +seed=$(power_seed_$(call power_test,$*)) \
	    +period_ns=0.909 +idle_data=hold +vcd=activity.vcd > bench.log 2>&1
	python3 checks/power/activity.py --vcd $(@D)/activity.vcd --log $(@D)/bench.log --window $(call power_window,$*) \
	    --tile $(CHECK_TILE_DEF) --top $(CHECK_TOP_DEF) --lef $(CHECK_KIT_LEFS) $(CHECK_TILE_VIEWS)/ord_tile.lef \
	    --out $@.part --summary $(@D)/mapping.json
	rm -f $(@D)/activity.vcd
	mv $@.part $@

$(POWER_BUILD)/ord_tile_%.csv: $(POWER_BUILD)/%/window.vcd $(CHECK_TILE_DEF) $(CHECK_TILE_SPEF) checks/power/power.tcl flow/kit.tcl
	$(power_env) POWER_LEVEL=ord_tile POWER_DEF=$(CHECK_TILE_DEF) POWER_SDC=constraints/ord_tile_func.sdc \
	    POWER_SPEF=$(CHECK_TILE_SPEF) POWER_PARTS_OUT=$(POWER_BUILD)/ord_tile_$*_parts.csv \
	    POWER_LARGEST_OUT=$(POWER_BUILD)/ord_tile_%s_largest.csv \
	    POWER_POINTS=$* POWER_SCOPES="$(foreach tile,0 1 2 3 4 5 6 7,$(POWER_DUT)/u_tile$(tile))" POWER_OUT=$@.part \
	    $(OPENROAD) -no_init -exit checks/power/power.tcl > $(POWER_BUILD)/ord_tile_$*.log 2>&1 \
	    || { grep -v STA-1212 $(POWER_BUILD)/ord_tile_$*.log | tail -20; exit 2; }
	mv $@.part $@

$(POWER_BUILD)/paonia_ord.csv: $(foreach point,$(POWER_POINTS),$(POWER_BUILD)/$(point)/window.vcd) $(CHECK_TOP_DEF) \
    $(CHECK_TOP_SPEF) $(CHECK_TILE_VIEWS)/ord_tile.lef $(CHECK_TILE_VIEWS)/ord_tile_TT.lib checks/power/power.tcl flow/kit.tcl
	$(power_env) POWER_LEVEL=paonia_ord POWER_DEF=$(CHECK_TOP_DEF) POWER_SDC=constraints/paonia_ord_func.sdc \
	    POWER_SPEF=$(CHECK_TOP_SPEF) POWER_PARTS_OUT=$(POWER_BUILD)/paonia_ord_parts.csv \
	    POWER_LARGEST_OUT=$(POWER_BUILD)/paonia_ord_%s_largest.csv \
	    POWER_TILE_LEF=$(CHECK_TILE_VIEWS)/ord_tile.lef POWER_TILE_LIB=$(CHECK_TILE_VIEWS)/ord_tile_TT.lib \
	    POWER_POINTS="$(POWER_POINTS)" POWER_SCOPES=$(POWER_DUT) POWER_OUT=$@.part \
	    $(OPENROAD) -no_init -exit checks/power/power.tcl > $(POWER_BUILD)/paonia_ord.log 2>&1 \
	    || { grep -v STA-1212 $(POWER_BUILD)/paonia_ord.log | tail -20; exit 2; }
	mv $@.part $@

# Power of one tile copy at both idle points, split into the fan-out of the S1 head registers, the
# registers and the rest, and the toggles of both idle windows by register and port. An analysis of
# the idle power after traffic, not a check.
power-head-cone: power-tables
	$(power_env) POWER_DEF=$(CHECK_TILE_DEF) POWER_SDC=constraints/ord_tile_func.sdc POWER_SPEF=$(CHECK_TILE_SPEF) \
	    POWER_POINTS="idle idle_after_traffic" POWER_SCOPE=$(POWER_DUT)/u_tile0 \
	    $(OPENROAD) -no_init -exit checks/power/head_cone.tcl > $(POWER_BUILD)/head_cone.log 2>&1 \
	    || { grep -v STA-1212 $(POWER_BUILD)/head_cone.log | tail -20; exit 2; }
	@grep -E '^(S1 head|point,|idle)' $(POWER_BUILD)/head_cone.log
	python3 checks/power/toggles.py --first after_reset=$(POWER_BUILD)/idle/window.vcd \
	    --second after_traffic=$(POWER_BUILD)/idle_after_traffic/window.vcd | tee $(POWER_BUILD)/idle_toggles.txt

# Register and logic power of tile copy 0 and of the top's own cells at the idle and two-tile
# points, split by the part of the design that drives each cell. An analysis for the power
# budget, not a check.
power-parts: power-tables
	$(power_env) POWER_LEVEL=ord_tile POWER_DEF=$(CHECK_TILE_DEF) POWER_SDC=constraints/ord_tile_func.sdc \
	    POWER_SPEF=$(CHECK_TILE_SPEF) POWER_POINTS="idle idle_after_traffic two_tiles" \
	    POWER_SCOPES="$(POWER_DUT)/u_tile0 $(POWER_DUT)/u_tile7" POWER_OUT=$(POWER_BUILD)/parts_ord_tile.csv \
	    $(OPENROAD) -no_init -exit checks/power/parts.tcl > $(POWER_BUILD)/parts_ord_tile.log 2>&1 \
	    || { grep -v STA-1212 $(POWER_BUILD)/parts_ord_tile.log | tail -20; exit 2; }
	$(power_env) POWER_LEVEL=paonia_ord POWER_DEF=$(CHECK_TOP_DEF) POWER_SDC=constraints/paonia_ord_func.sdc \
	    POWER_SPEF=$(CHECK_TOP_SPEF) POWER_TILE_LEF=$(CHECK_TILE_VIEWS)/ord_tile.lef \
	    POWER_TILE_LIB=$(CHECK_TILE_VIEWS)/ord_tile_TT.lib POWER_POINTS="idle idle_after_traffic two_tiles" \
	    POWER_SCOPES=$(POWER_DUT) POWER_OUT=$(POWER_BUILD)/parts_paonia_ord.csv \
	    $(OPENROAD) -no_init -exit checks/power/parts.tcl > $(POWER_BUILD)/parts_paonia_ord.log 2>&1 \
	    || { grep -v STA-1212 $(POWER_BUILD)/parts_paonia_ord.log | tail -20; exit 2; }
	@awk -F, 'NR > 1 && FNR > 1 { printf "%-10s %-20s %-40s %-11s registers %.4f mW  logic %.4f mW\n", $$1, $$2, $$3, $$4, 1e3 * $$5, 1e3 * $$6 }' \
	    $(POWER_BUILD)/parts_ord_tile.csv $(POWER_BUILD)/parts_paonia_ord.csv | tee $(POWER_BUILD)/parts.txt

# The windows are cut one after the other, because each bench run writes a large dump.
power-tables:
	$(check_make) $(foreach point,$(POWER_POINTS),$(POWER_BUILD)/$(point)/window.vcd)
	$(check_make) -j $(CHECK_THREADS) $(power_tables)

check-power:
	@$(check_make) power-tables || { echo "FAIL: the power tables could not be made"; exit 2; }
	@$(call check_run,python3 checks/power/power.py --run "$(CHECK_STAGE) DEF at TT" --table $(power_tables) \
	    --mapping $(foreach point,$(POWER_POINTS),$(point)=$(POWER_BUILD)/$(point)/mapping.json) \
	    --parts $(power_parts) --report $(POWER_BUILD)/power.rpt,$(POWER_BUILD)/check.log)

# FAULT CASES
# Each check is run once on a bad input of its own and must report the miss.
checks-faults:
	@mkdir -p $(CHECKS_BUILD)/faults
	@$(check_make) check-scan-fault
	@$(call check_fault,python3 checks/regions_open/regions_open.py --run fault \
	    idle=tests/cases/regions_open_gated.log$(comma)tests/cases/regions_open_open.log,\
	    $(CHECKS_BUILD)/faults/regions_open.log,port digests that differ with the region gates open)
	@$(check_make) check-flat-fault
	@$(check_make) check-ir-fault
	@$(call check_fault,python3 checks/power/power.py --run fault --table tests/cases/power_over_ratio.csv,\
	    $(CHECKS_BUILD)/faults/power.log,power table over both ratios)
	@$(call check_fault,python3 checks/power/power.py --run fault --table tests/cases/power_over_after_traffic.csv,\
	    $(CHECKS_BUILD)/faults/power_after_traffic.log,power table over the idle ratio after traffic only)
	@$(call check_fault,python3 checks/power/power.py --run fault --table tests/cases/power_idle_between_full_loads.csv,\
	    $(CHECKS_BUILD)/faults/power_between_full_loads.log,power table with idle over 15 % of the workload but not of the heads-apart load)
	@$(call check_fault,python3 checks/gating/gating.py --run fault --lef $(CHECK_KIT_LEFS) \
	    --tile tests/cases/gating_ungated.v --top tests/cases/gating_ungated.v,\
	    $(CHECKS_BUILD)/faults/gating.log,tile netlist with its clock gates taken out)
	@$(call check_fault,python3 checks/slvt/slvt.py --run fault \
	    --tile tests/cases/slvt_swapped.def --top tests/cases/slvt_swapped.def,\
	    $(CHECKS_BUILD)/faults/slvt.log,DEF with SLVT cells swapped in)
	$(SIM) +define+HOP_TILE=hop_slow_tile $(CHECK_SIM_FILES) tests/cases/hop_slow_tile.v checks/hop/hop_tb.sv \
	    --top hop_tb > $(CHECKS_BUILD)/faults/hop_sim.log 2>&1; echo "simulator exit $$?" >> $(CHECKS_BUILD)/faults/hop_sim.log
	@$(call check_fault,python3 checks/hop/hop.py --run fault $(CHECKS_BUILD)/faults/hop_sim.log,\
	    $(CHECKS_BUILD)/faults/hop.log,tile stand-in that adds a cycle)
	$(SIM) +define+FOUR_STATE_DUT=four_state_x_top $(CHECK_SIM_FILES) tests/cases/four_state_x_top.v \
	    checks/four_state/four_state_tb.sv --top four_state_tb > $(CHECKS_BUILD)/faults/four_state_sim.log 2>&1; \
	    echo "simulator exit $$?" >> $(CHECKS_BUILD)/faults/four_state_sim.log
	@$(call check_fault,python3 checks/four_state/four_state.py --run fault $(CHECKS_BUILD)/faults/four_state_sim.log,\
	    $(CHECKS_BUILD)/faults/four_state.log,top stand-in with an unreset valid)
