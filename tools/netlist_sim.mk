# Simulator for the netlist checks

POPPY ?= poppy
NETLIST_SIM_THREADS ?= 4

# Compile and run a bench in four states, from a file list, with the kit's cell timing off
# The checks fill in {files} and {top}.
NETLIST_SIM = $(POPPY) sim -nospecify --threads $(NETLIST_SIM_THREADS) --build-threads $(NETLIST_SIM_THREADS) \
	-f {files} --top {top}
