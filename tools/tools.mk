# SYNTHESIS
# $(SYNTH) LEVEL writes build/LEVEL/synth/LEVEL.v from rtl/LEVEL.v and constraints/LEVEL_func.sdc, with the
# top's WINDOW_SLOTS at both levels.
SYNTH_THREADS = 4
SYNTH = env TMPDIR=/tmp SYNTH_THREADS=$(SYNTH_THREADS) WINDOW_SLOTS=$(WINDOW_SLOTS) gatesyn tools/synth.tcl
SYNTH_INPUTS = tools/synth.tcl /opt/signoff/sdc.tcl

# EQUIVALENCE
# $(EQUIV) LEVEL NETLIST FOLDER proves NETLIST equal to rtl/LEVEL.v at WINDOW_SLOTS, with its scan outputs
# taken off.
EQUIV_THREADS = 4
EQUIV_BUDGET_S = 1800
EQUIV_ENV = env TMPDIR=/tmp EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) WINDOW_SLOTS=$(WINDOW_SLOTS)
EQUIV = $(EQUIV_ENV) tools/equiv/check
EQUIV_INPUTS = tools/equiv/check

# PLACE AND ROUTE
# $(PNR) SCRIPT runs an OpenROAD Tcl script. PNR_EXE stands in for OPENROAD_EXE in the stock flow.
PNR_THREADS = 4
PNR_EXE = laypnr
PNR = env TMPDIR=/tmp $(PNR_EXE) -no_init -threads $(PNR_THREADS) -exit

# SIMULATION
# $(SIM) -f FILES --top TOP runs in four states. $(SIM_VERILATE) takes Verilator's options.
SIM_THREADS = 4
SIM = poppy sim --threads $(SIM_THREADS)
SIM_VERILATE = poppy verilate
