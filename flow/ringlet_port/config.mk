# Ringlet port partition

export DESIGN_NAME = ringlet_port
export DESIGN_NICKNAME = ringlet_port
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(FLOW_DIR)/common.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/ringlet_port.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export ABSTRACT_SDC_FILE = $(PROJECT_DIR)/constraints/ringlet_port_func.sdc

# Outline from synthesized area (FLOORPLAN_OUTLINE, written by flow/outline.py)
include $(FLOORPLAN_OUTLINE)
export DIE_AREA = 0 0 $(PORT_DIE_WIDTH) $(PORT_DIE_HEIGHT)
export CORE_AREA = $(PORT_MARGIN_X) $(PORT_MARGIN_Y) $(PORT_CORE_RIGHT) $(PORT_CORE_TOP)

# Floorplan: macros, pins and grid
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/ringlet_port/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/ringlet_port/pins.tcl
export PDN_TCL = $(FLOW_DIR)/ringlet_port/pdn.tcl

# Clock tree: registers further than this from their leaf driver join a nearer leaf of their branch (post_cts.tcl)
# Of 5,330 register clock pins, 11 lay over 100 um from their leaf driver and one over 150 um, at 258 um round a
# queue macro, and that one was the only clock pin over the slew limit after routing.
export CTS_SINK_REACH = 150

# Clock tree: the ringlet clock mux stops clk_core, so no later build reaches the clock gates behind it, and they get
# their trees with the mux's own (pre_cts.tcl)
export CTS_MUX_GATE_TREES = 1

# Clock tree: gates on the ringlet clock whose registers come late move up their branch (post_cts.tcl)
export CTS_GATE_BALANCE = rclk

# Routing: Metal1 to Metal5, with the grid on Metal5 and TopMetal1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Engineering change after routing
include $(FLOW_DIR)/ringlet_port/eco.mk
