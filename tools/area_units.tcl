# Synthesis of one level by unit

set here [file dirname [file normalize [info script]]]
set output $::env(SYNTH_OUTPUT)
file mkdir [file join $output constraints]

# Copy the constraints with their instance paths spelled for kept modules
# Kept modules are entered with a slash, and the constraints join levels with a dot as the flat netlist does.
set sdc [file normalize $::env(SYNTH_SDC)]
foreach source [lsort [glob [file join [file dirname $sdc] *.sdc]]] {
    set handle [open $source]
    set text [read $handle]
    close $handle
    set spelled ""
    while {[regexp -indices {get_pins\s+(?:-quiet\s+)?\{([^\}]*)\}} $text whole names]} {
        lassign $names first last
        append spelled [string range $text 0 [expr {$first - 1}]]
        append spelled [string map {. /} [string range $text $first $last]]
        set text [string range $text [expr {$last + 1}] end]
    }
    append spelled $text
    set handle [open [file join $output constraints [file tail $source]] w]
    puts -nonewline $handle $spelled
    close $handle
}
set ::env(SYNTH_SDC) [file join $output constraints [file tail $sdc]]

# Keep every module, optimised across its borders as in the flat synthesis
set_keep_hierarchy -all -across

# Run the level's synthesis
source [file join $here synth.tcl]

# Write the netlist with each cell named by its path
write_netlist -flat -paths $output/${top}_paths.v
