# Engineering change procedures of the top

source [file join [file dirname [file normalize [info script]]] .. common eco_limits.tcl]

# Give a clock target on one partition's clock pin to every copy of the partition
# The four copies' registers must stay within the clk_core latency window. A buffer in front of the clock pins of
# only some of them moved their arrivals 0.25 ns later than the others' and widened the window past 0.7 ns.
rename eco_mend_targets eco_mend_targets_each

proc eco_mend_targets {targets round} {
    set block [ord::get_db_block]
    set given [lmap target $targets {lindex $target 2}]
    set added {}
    foreach target $targets {
        lassign $target check corner pin limit value
        if {$check ne "clock"} {
            continue
        }
        set inst [$block findInst [file dirname $pin]]
        if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
            continue
        }
        set pin_name [file tail $pin]
        foreach other [$block getInsts] {
            if {[$other getMaster] ne [$inst getMaster]} {
                continue
            }
            set other_pin "[$other getName]/$pin_name"
            if {$other_pin ni $given && $other_pin ni [lmap entry $added {lindex $entry 2}]} {
                lappend added [list $check $corner $other_pin $limit $value]
                puts "eco: $other_pin takes the clock buffer of $pin as well"
            }
        }
    }
    return [eco_mend_targets_each [concat $targets $added] $round]
}

# Delay the AHB outputs by one delay cell each, in the first round of the change
# In the shift mode the fabric tree, which launches them, leads the core tree that their budget counts from by
# about 0.4 ns at the fast corner, and flat timing read hold at the AHB outputs down to -0.028 ns. The flow's
# constraints time the AHB outputs in the functional mode only, so its hold repair does not see them, and their
# setup has over 7 ns in hand.
rename eco_mend_targets eco_mend_targets_partitions
set ::eco_outputs_delayed 0

proc eco_mend_targets {targets round} {
    if {!$::eco_outputs_delayed} {
        set ::eco_outputs_delayed 1
        set block [ord::get_db_block]
        set unit [$block getDbUnitsPerMicron]
        set index 0
        foreach port [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}] {
            set name [get_full_name $port]
            set box [[$block findBTerm $name] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
            insert_buffer -buffer_cell $::env(ECO_OUTPUT_DELAY_CELL) -net [get_nets -of_objects $port] \
                -location [list $x $y] -buffer_name eco_output_delay_$index -net_name eco_output_delay_net_$index
            incr index
        }
        puts "eco: $index AHB outputs delayed by $::env(ECO_OUTPUT_DELAY_CELL)"
    }
    return [eco_mend_targets_partitions $targets $round]
}
