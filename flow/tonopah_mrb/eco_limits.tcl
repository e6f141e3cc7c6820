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
