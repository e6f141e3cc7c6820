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

# Add the nets of the clock gates that hang from a mux output
# Given nets alone, the tree builder takes a clock gate for a register and leaves its output net with no tree, so
# a gate of 30 or more registers drives them all at a slew of several nanoseconds. Where the mux's functional clock
# gets its own build later, that build reaches the gates, and trees made here would only be built twice.
set gated_nets {}
if {[info exists ::env(CTS_MUX_GATE_TREES)] && $::env(CTS_MUX_GATE_TREES)} {
    foreach name $mux_nets {
        foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
            }
        }
    }
}
puts "clock gates behind the muxes: [llength $gated_nets]"
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis -clk_nets [concat $mux_nets $gated_nets] {*}$::env(CTS_ARGS)
