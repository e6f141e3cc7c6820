# Team tools

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr

# Synthesis script and threads
SYNTH_SCRIPT := $(abspath tools/synth.tcl)
SYNTH_THREADS ?= 8

# Run synthesis of one level
# $(1) top, $(2) output folder, $(3) sources, $(4) black boxes, $(5) constraints, $(6) parameters
define run_synthesis
	@mkdir -p $(2)
	@SYNTH_TOP='$(1)' \
	SYNTH_OUTPUT='$(abspath $(2))' \
	SYNTH_FILES='$(3)' \
	SYNTH_BLACKBOXES='$(4)' \
	SYNTH_SDC='$(5)' \
	SYNTH_PARAMETERS='$(6)' \
	SYNTH_THREADS='$(SYNTH_THREADS)' \
	SYNTH_LIBS='$(SLOW_LIBS)' \
	SYNTH_LEFS='$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_TIEHI='$(TIEHI_CELL_AND_PORT)' \
	SYNTH_TIELO='$(TIELO_CELL_AND_PORT)' \
	SYNTH_PORT_BUFFER='$(firstword $(MIN_BUF_CELL_AND_PORTS))' \
	SYNTH_CLOCK_CELLS='$(CLOCK_CELLS)' \
	$(GATESYN) $(SYNTH_SCRIPT) > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	@grep -E "FLOW-040|FLOW-042|FLOW-046" $(2)/synth.log || true
endef

# Place and route through the stock flow, with the synthesized netlist handed in
# Crosstalk cures are off: no limit asks for them, and at a top they buffered thousands of nets.
FLOW_TOOL_VARIABLES = \
	OPENROAD_EXE=$(LAYPNR) \
	PNR_TOOL=laypnr \
	POST_DETAIL_ROUTE_TCL=$(abspath tools/post_route.tcl)

# Detailed route of the top, with the stock options, and its wires spread off the tracks once the route is clean
# The die centre is the most crowded part of the layout, and spreading leaves more space between wires there.
TOP_DETAILED_ROUTE_ARGS = -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5 -spread_off_track

# Own commands of the router, sourced by the flow's hooks through FLOW_TOOL_TCL
FLOW_TOOL_TCL := $(abspath tools/pnr_settings.tcl)

# Shell for scripts on a saved database
PNR_SHELL = $(LAYPNR) -no_init -threads $(NUM_CORES) -exit

# Engineering change on the routed layout, a stage of its own between routing and the final layout
ECO_TCL := $(abspath tools/eco.tcl)
