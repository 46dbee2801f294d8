# Simulator commands: Poppy runs the scan shift, four-state, transmit latency and settling
# benches. Files outside tools/ name only the variables below.

SIMULATOR := poppy
SIMULATION_VERSION := $(shell $(SIMULATOR) --version 2>/dev/null)
SIMULATION_THREADS ?= 2

# $(call simulate,file list,top,log,options): compile and run in one step, in four
# states from X, with a fixed seed; exits 1 on $error, $fatal or a failed assertion
simulate = $(SIMULATOR) sim -f $(1) --top $(2) --seed 1 --threads $(SIMULATION_THREADS) $(4) >$(3) 2>&1

# Netlists run on the kit's cell models with their timing left out (zero delay).
netlist_simulation := -nospecify

# $(call simulation_define,NAME): a macro that selects a variant of a bench
simulation_define = +define+$(1)

# $(call simulation_include,DIR): where the benches' include files are found
simulation_include = +incdir+$(1)
