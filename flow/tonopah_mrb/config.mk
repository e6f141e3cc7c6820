# Tonopah-MRB top level

export DESIGN_NAME = tonopah_mrb
export DESIGN_NICKNAME = tonopah_mrb
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(FLOW_DIR)/common.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/tonopah_mrb.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# Partitions as hard macros, from the partition's abstract (PORT_ABSTRACT_DIR, given by the Makefile)
export ADDITIONAL_LEFS += $(PORT_ABSTRACT_DIR)/ringlet_port.lef
export ADDITIONAL_SLOW_LIBS += $(PORT_ABSTRACT_DIR)/ringlet_port_slow.lib
export ADDITIONAL_FAST_LIBS += $(PORT_ABSTRACT_DIR)/ringlet_port_fast.lib
export ADDITIONAL_TYP_LIBS += $(PORT_ABSTRACT_DIR)/ringlet_port_typ.lib
export ADDITIONAL_GDS += $(PORT_GDS)

# Outline from synthesized area (FLOORPLAN_OUTLINE, written by flow/outline.py)
include $(FLOORPLAN_OUTLINE)
export DIE_AREA = 0 0 $(TOP_DIE_WIDTH) $(TOP_DIE_HEIGHT)
export CORE_AREA = $(TOP_MARGIN_X) $(TOP_MARGIN_Y) $(TOP_CORE_RIGHT) $(TOP_CORE_TOP)

# Floorplan: partitions, memories, pins and grid
# Partitions keep a narrow halo, so that the port bands and channels keep their rows; memories get their own.
export MACRO_PLACE_HALO = 2 2
export MEMORY_HALO = 4

# Rows: no row piece narrower than 12 um. The strip between a partition and the core's west or east edge is only a
# few microns wide, and where no TopMetal1 strap lands in it, its rails and cells have no supply.
export ROW_MIN_WIDTH = 12

export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/tonopah_mrb/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/tonopah_mrb/pins.tcl
export PDN_TCL = $(FLOW_DIR)/tonopah_mrb/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/tonopah_mrb/pdn_join.tcl

# Antenna diodes at the partitions' pins before global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/tonopah_mrb/partition_diodes.tcl

# Global routing capacity
# The port bands and the spine's centre, which every west-east switch wire crosses, need more of the lower layers
# than the partition's default shares leave.
export GRT_ADJUSTMENTS = 0.3 0.25 0.1

# Routing up to TopMetal1, which the partitions leave free but for their straps
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Repair slews and loads with a fifth in hand
# Sign-off's slow corner reads 12% more wire capacitance and derates by 5%, and the spine's long rebuffered wires and
# the east tables' data pins came out over their limits with the repair's own margin.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Clock tree without the partition's sink slew aim
# At the top that aim added tree levels and put the top's own registers 0.49 ns after the partitions' on average,
# which widened the flat clk_core window to 0.879 ns; the top's clock pins meet the slew limit without it.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.25

# Delay the test clock into the fabric tree, so that in shift mode it comes with the core tree (post_cts.tcl)
export SCAN_CLOCK_BALANCE = u_fabric_clock_mux.u_cell hclk u_core_clock_mux.u_cell clk_core

# Delay clk_core into the partitions by one short delay cell, so that their registers come within the clk_core
# window of the top's (post_cts.tcl)
export BLOCK_CLOCK_DELAY = clk_core sg13g2_dlygate4sd1_1 1

# Engineering change after routing
include $(FLOW_DIR)/tonopah_mrb/eco.mk
