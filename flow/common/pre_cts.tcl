# Before the clock tree

# Build the trees behind the clock muxes first
# The tree builder stops at a clock mux and takes it for a sink, so the registers behind one get their tree here,
# rooted at the mux output. The flow's own build that follows keeps these trees and balances the rest.
set mux_nets {}
set ::clock_mux_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_mux2_2" && [string match *mux.u_cell [$inst getName]]} {
        lappend mux_nets [[[$inst findITerm X] getNet] getName]
        foreach pin {A0 A1} {
            lappend ::clock_mux_inputs [$inst getName] $pin [[[$inst findITerm $pin] getNet] getName]
        }
    }
}
puts "clock mux outputs: $mux_nets"
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis -clk_nets $mux_nets {*}$::env(CTS_ARGS)
