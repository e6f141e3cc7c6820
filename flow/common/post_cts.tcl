# After the clock tree

# Feed each clock mux from its clock's source net again
# The main build takes a mux input for a register pin and clocks it as late as the registers, so in shift mode the
# ringlet side would come a whole subtree after the core side. Fed from the source net, the mux runs early by about
# that subtree's own insertion delay, and the two sides line up.
set block [ord::get_db_block]
foreach {name pin net_name} $::clock_mux_inputs {
    set inst [$block findInst $name]
    set iterm [$inst findITerm $pin]
    set net [$block findNet $net_name]
    if {[$iterm getNet] ne $net} {
        puts "clock mux $name/$pin back on $net_name"
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch 1
    }
}

# Count port budgets from the built tree
# The flow's own SDC variable is gone by this stage, so the constraints come from FLOW_SDC_FILE.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Repair setup and hold against the propagated clocks
repair_timing_helper

# Legalize the repair buffers
detailed_placement
check_placement -verbose
