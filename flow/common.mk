# Settings shared by both levels

export PLATFORM = ihp-sg13g2
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Synthesis happens before the flow, which reads its netlist (SYNTH_NETLIST_FILES, given by the Makefile)
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# Memories, at both corners
MEMORIES = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
           RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS += $(foreach memory,$(MEMORIES),$(SRAM_DIR)/lef/$(memory).lef)
export ADDITIONAL_GDS += $(foreach memory,$(MEMORIES),$(SRAM_DIR)/gds/$(memory).gds)
export ADDITIONAL_SLOW_LIBS += $(foreach memory,$(MEMORIES),$(SRAM_DIR)/lib/$(memory)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS += $(foreach memory,$(MEMORIES),$(SRAM_DIR)/lib/$(memory)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS += $(foreach memory,$(MEMORIES),$(SRAM_DIR)/lib/$(memory)_typ_1p20V_25C.lib)

# Time and repair at both corners
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# The platform's pad views stay out
export LOAD_ADDITIONAL_FILES = 0

# Floorplan
export MAKE_TRACKS = $(FLOW_DIR)/common/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/common/fastroute.tcl
export GRT_ADJUSTMENTS ?= 0.65 0.5 0.15
export TAPCELL_TCL = $(FLOW_DIR)/common/tapcell.tcl
export SCAN_SWAP_TCL = $(FLOW_DIR)/common/scan_swap.tcl
# Memory keep-outs, fitted to the pins: the pin edge keeps room for the read registers and the pin access, the
# other edges only a margin, and neighbours in a row share one margin
export MACRO_PLACE_HALO = 4 4
export MACRO_PIN_HALO = 10
# Ties at no separation, so that repair merges them up to the fanout limit
# Registers without reset take a tied-high reset pin, since the kit has no flop without one, and at 5 um each of
# the 3,111 in a partition had a tie cell of its own (0.031 mm2 of ties, 5% of the partition's cells).
export TIE_SEPARATION = 0

# Placement, with the scan chains stitched by location after global placement
export GPL_TIMING_DRIVEN = 1
export BANK_GATES_TCL = $(FLOW_DIR)/common/bank_gates.tcl
export SCAN_STITCH_TCL = $(FLOW_DIR)/common/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/post_global_place.tcl
export SCAN_CHAINS = 4
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY_LB_ADDON = 0.15
export TNS_END_PERCENT = 100

# Clock tree, held to the kit's fanout limit of 8, with its skew bounded
# Without the bound the tree builder spends skew on data paths, which moves port registers off the mean arrival.
# The tree builder picks its own cluster span and buffer distance: held to 50 um clusters and 150 um between
# buffers, the partition's clk_core tree was 36 levels deep with 2.7 to 2.9 ns of latency, against 12 levels and
# 1.8 to 2.1 ns without.
# Sign-off holds the slew at register clock pins to 150 ps at the typical corner, so the tree aims at its sink
# slew limit at the slow corner, where the flow times: about 1.4 times the typical slew, less a margin.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.25 -max_sink_slew 0.2
export PRE_CTS_TCL = $(FLOW_DIR)/common/pre_cts.tcl

# Repair after the tree against the budgets that the built tree gives
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/common/post_cts.tcl
# Read again behind each built tree, by the hooks after the clock tree and after routing
export REREAD_CONSTRAINTS_TCL = $(FLOW_DIR)/common/reread_constraints.tcl

# Repair margins
# Hold into the memories needs 0.1 ns of margin.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.05

# Fill without decap cells, which break the Metal1 rules
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Reports: the project's own stage reports replace the flow's metrics
export SKIP_REPORT_METRICS = 1

# Engineering change after routing, where a level has one (its eco.mk)
# Every pin over a slew, capacitance or fanout limit at the slow corner, and every register clock pin over the
# clock slew limit at the typical corner, is mended at its driver, whether or not timing gains. The aims lie a tenth
# inside sign-off's limits of 1.0 ns and 150 ps, since the change's extraction read the partition's worst data and
# clock pins 0.8% and 0.7% away from sign-off's. Three rounds leave room for a mend that moves a neighbour.
export ECO_LIMITS_TCL = $(FLOW_DIR)/common/eco_limits.tcl
# The change also loads the typical corner, at which sign-off holds the clock pins' slew
export ECO_CORNERS = slow typ fast
export ECO_REPAIR_TIMING ?= 1
export ECO_SLEW_AIM = 0.9
export ECO_CLOCK_SLEW_AIM = 0.135
export ECO_LIMIT_ROUNDS = 3
# Rounds that size up the slowest cell of each path still missing setup on the slow wires after the repair, and
# how many endpoints a round looks at. Latch inputs that borrow read a slack of 0, so only a slack below
# ECO_SETUP_SLACK counts as a miss.
export ECO_SETUP_ROUNDS = 4
export ECO_SETUP_PATHS = 200
export ECO_SETUP_SLACK = -0.001
# Buffers halfway along long wires: the top's repair had left inverters of size 16 driving single loads 1 mm away
export ECO_BUFFER = sg13g2_buf_8
export ECO_CLOCK_BUFFER = sg13g2_buf_8
