# Read the constraints again behind the built clock tree
# The port budgets count from the mean clock arrival at the registers, which the constraints give by reference
# pins once the tree is built. Ports timed against two clocks carry -add_delay, so a second read would add its
# delays beside the first read's, which count from the ideal clock, and those would ask for hold delay on every
# such port path. All port delays are taken off first, so that only the second read's stand.
proc reread_constraints {sdc} {
    foreach clock [get_clocks *] {
        foreach edge {{} -clock_fall} {
            unset_input_delay -clock $clock {*}$edge [all_inputs]
            unset_output_delay -clock $clock {*}$edge [all_outputs]
        }
    }
    set ::clock_tree_built 1
    read_sdc $sdc
}
