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

# Share each tie cell among up to eight loads of one module
# The floorplan gives every tied pin a tie cell of its own, about 3,100 in a partition, mostly on the reset pins of
# flops that have no reset, and placement merges most of them again later. Shared now, they stop counting in the
# start of placement, and the nets stay within the fanout limit of 8.
set tie_groups {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_tiehi sg13g2_tielo} || [$inst isDoNotTouch]} {
        continue
    }
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || [[[lindex $loads 0] getInst] isDoNotTouch]} {
        continue
    }
    set owner [[[lindex $loads 0] getInst] getName]
    dict lappend tie_groups [list $master [string range $owner 0 [string last . $owner]]] $inst
}
set removed 0
dict for {key insts} $tie_groups {
    for {set first 0} {$first < [llength $insts]} {incr first 8} {
        set kept_net [[[lindex $insts $first] getFirstOutput] getNet]
        foreach other [lrange $insts [expr {$first + 1}] [expr {$first + 7}]] {
            set other_net [[$other getFirstOutput] getNet]
            foreach iterm [$other_net getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm disconnect
                    $iterm connect $kept_net
                }
            }
            odb::dbInst_destroy $other
            odb::dbNet_destroy $other_net
            incr removed
        }
    }
}
puts "tie cells shared: $removed removed"

# Read the constraints again, because the swap dropped the exceptions that name the old flops' pins
read_sdc $::env(FLOW_SDC_FILE)
