# After the floorplan

# Apply the router's own settings
if {[info exists ::env(FLOW_TOOL_TCL)] && $::env(FLOW_TOOL_TCL) ne ""} {
    source $::env(FLOW_TOOL_TCL)
}

# Keep the clock gates and clock muxes of the RTL as they are
set clock_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in {sg13g2_slgcp_1 sg13g2_mux2_2} && [string match *u_cell [$inst getName]]} {
        lappend clock_cells [$inst getName]
    }
}
puts "keeping [llength $clock_cells] clock gates and clock muxes"
foreach name $clock_cells {
    set_dont_touch [get_cells $name]
}

# Swap flops for scan flops before the power grid is built
source $::env(SCAN_SWAP_TCL)

# Read the constraints again, because the swap dropped the exceptions that name the old flops' pins
read_sdc $::env(FLOW_SDC_FILE)
