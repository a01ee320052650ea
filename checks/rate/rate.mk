# RATE PROBE
# The workload from heads apart, with both load balancers over seeds 1 to 12, on a copy of the ECO's
# patched sources under a wrapper that samples the block's queues, windows and lanes. Analysis only,
# so neither CI nor the sign-off includes this file. From the project's root:
#   make -f Makefile -f checks/rate/rate.mk rate-probe
rate_default_goal := $(.DEFAULT_GOAL)
RATE_BUILD = build/rate
RATE_SOURCES = $(RATE_BUILD)/src
RATE_BENCH = $(RATE_BUILD)/obj/Vpaonia_ord_rate
RATE_RUNS = $(RATE_BUILD)/runs
RATE_SEEDS = 1 2 3 4 5 6 7 8 9 10 11 12
RATE_BALANCERS = workload whole_runs
RATE_JOBS = 4
VERILATOR ?= verilator

.PHONY: rate-bench rate-runs rate-probe rate-table

# The copy is remade from build/eco/src on every call, so a later make eco-sources never changes a
# bench that is being run.
rate-bench: eco-sources
	rm -rf $(RATE_SOURCES)
	mkdir -p $(RATE_BUILD)
	cp -r $(ECO_SRC) $(RATE_SOURCES)
	$(VERILATOR) --binary --timing -j $(RATE_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	    --top-module paonia_ord_rate -I$(RATE_SOURCES)/tb -Mdir $(RATE_BUILD)/obj \
	    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	    $(RATE_SOURCES)/tb/kit/ICGx1_ASAP7_75t_R.v $(RATE_SOURCES)/rtl/*.v $(RATE_SOURCES)/model/ord_ref_model.sv \
	    $(RATE_SOURCES)/tb/paonia_ord_tb.sv checks/rate/paonia_ord_rate.sv \
	    > $(RATE_BUILD)/verilator.log 2>&1 || { tail -20 $(RATE_BUILD)/verilator.log; exit 2; }

# With the workload's balancer every run misses 8000 and ends in BENCH FAIL, which is the
# result being measured, so the runs' exit codes are not judged.
rate-runs: rate-bench
	rm -rf $(RATE_RUNS)
	mkdir -p $(RATE_RUNS)
	for balancer in $(RATE_BALANCERS); do for seed in $(RATE_SEEDS); do echo $$balancer $$seed; done; done \
	    | xargs -P $(RATE_JOBS) -n 2 sh -c '$(RATE_BENCH) +test=workload_apart +seed=$$1 +balancer=$$0 \
	        +period_ns=0.909 +rate_out=$(RATE_RUNS)/$$0_$$1.txt > $(RATE_RUNS)/$$0_$$1.log 2>&1; true'

rate-probe: rate-runs
	python3 checks/rate/rate.py --runs $(RATE_RUNS) --balancers $(RATE_BALANCERS) --seeds $(RATE_SEEDS) \
	    --out $(RATE_BUILD)/tables | tee $(RATE_BUILD)/tables.txt

rate-table: rate-runs
	python3 checks/rate/rate.py --runs $(RATE_RUNS) --balancers $(RATE_BALANCERS) --seeds $(RATE_SEEDS) \
	    --out $(RATE_BUILD)/tables --rates-only

# The including Makefile keeps its default goal, wherever it includes this.
.DEFAULT_GOAL := $(rate_default_goal)
