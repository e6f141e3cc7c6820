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
source $::env(REREAD_CONSTRAINTS_TCL)
reread_constraints $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Delay the test clock into a short tree so that, in shift mode, its registers come with the main tree's
# SCAN_CLOCK_BALANCE names the mux of the short tree, the mux of the main tree and the clocks that each serves in
# functional mode. In shift mode the test clock reaches both muxes from one net, and the short tree's registers
# would take it some nanoseconds before the main tree's, so that ports on the two trees could not be timed against
# one mean arrival. Delay cells on the short tree's test input close that gap; functional mode does not pass them.
proc mean_pin_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    }
    return [expr {$total / [llength $pins]}]
}

proc tree_sinks {clock} {
    # Register clock pins of standard cells only; macros and partitions keep latencies of their own
    set sinks {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend sinks $pin
        }
    }
    return $sinks
}

proc shift_arrival {mux clock} {
    # Test clock arrival at the mux input, plus the tree from the mux output to the registers of its clock (the
    # mux's own delay, alike at both muxes, is left out)
    set sinks [tree_sinks $clock]
    return [expr {[mean_pin_arrival [get_pins $mux/A1]] + [mean_pin_arrival $sinks] \
        - [mean_pin_arrival [get_pins $mux/X]]}]
}

if {[info exists ::env(SCAN_CLOCK_BALANCE)] && [llength $::env(SCAN_CLOCK_BALANCE)] == 4} {
    lassign $::env(SCAN_CLOCK_BALANCE) short_mux short_clock main_mux main_clock
    set block [ord::get_db_block]
    set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
    set mux_inst [$block findInst $short_mux]
    set gap [expr {[shift_arrival $main_mux $main_clock] - [shift_arrival $short_mux $short_clock]}]
    puts [format "scan clock balance: %s trails %s by %.3f ns in shift mode" $short_clock $main_clock $gap]
    set location [$mux_inst getLocation]
    set count 0
    # Add one delay cell at a time while it brings the gap nearer zero
    set step 0.0
    while {$gap > $step / 2.0 && $count < 12} {
        set before [mean_pin_arrival [get_pins $short_mux/A1]]
        set iterm [$mux_inst findITerm A1]
        set source [$iterm getNet]
        set name "scan_clock_delay_$count"
        set cell [odb::dbInst_create $block $delay_master $name]
        set net [odb::dbNet_create $block "${name}_out"]
        $net setSigType CLOCK
        [$cell findITerm A] connect $source
        [$cell findITerm X] connect $net
        $mux_inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $mux_inst setDoNotTouch 1
        $cell setLocation [lindex $location 0] [lindex $location 1]
        $cell setPlacementStatus PLACED
        $cell setDoNotTouch 1
        estimate_parasitics -placement
        set step [expr {[mean_pin_arrival [get_pins $short_mux/A1]] - $before}]
        if {$gap - $step < -$gap} {
            # This cell would overshoot by more than the gap it closes, so take it out again
            $mux_inst setDoNotTouch 0
            $iterm disconnect
            $iterm connect $source
            $mux_inst setDoNotTouch 1
            $cell setDoNotTouch 0
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $net
            estimate_parasitics -placement
            break
        }
        set gap [expr {$gap - $step}]
        incr count
        puts [format "scan clock balance: %s adds %.3f ns, gap now %.3f ns" $name $step $gap]
    }
    puts [format "scan clock balance: %d delay cells on %s/A1, %.3f ns left" $count $short_mux $gap]
}

# Move stray register clock pins to the nearest leaf of their own tree
# The tree builder clusters sinks without regard to macros. A register in the strip under the south queues was
# put on a leaf above the macro row, 258 um away round the macro, where its routed clock pin came to 306 ps at the
# typical corner against the 150 ps limit. A register pin further than CTS_SINK_REACH (um) from its leaf driver
# joins the nearest leaf that has the same root, depth and polarity and room under the fanout limit, so that its
# latency stays that of its own level.
proc clock_branch {inst} {
    set depth 0
    set inversions 0
    set net NULL
    while {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} {
        incr depth
        if {$kind eq "inv"} {
            incr inversions
        }
        set net [[$inst findITerm A] getNet]
        set upper {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set upper [$iterm getInst]
            }
        }
        if {$upper eq {}} {
            break
        }
        set inst $upper
    }
    return [list [$net getName] $depth [expr {$inversions % 2}]]
}

# Move a clock pin to another net, lifting a kept clock gate's dont_touch for the move
proc move_clock_pin {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
}

proc tree_cell {inst} {
    return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

set fanout_limit 8
if {[info exists ::env(CTS_SINK_REACH)] && $::env(CTS_SINK_REACH) ne ""} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set reach [expr {$::env(CTS_SINK_REACH) * $unit}]
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
            continue
        }
        set driver {}
        set registers {}
        set load_count 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                incr load_count
                if {![tree_cell [$iterm getInst]] && ![[[$iterm getInst] getMaster] isBlock]} {
                    lappend registers $iterm
                }
            }
        }
        if {$driver eq {} || ![tree_cell $driver] || $registers eq {}} {
            continue
        }
        dict set leaves [$net getName] [dict create net $net branch [clock_branch $driver] \
            location [$driver getLocation] loads $load_count registers $registers]
    }

    set moved 0
    dict for {name leaf} $leaves {
        lassign [dict get $leaf location] driver_x driver_y
        foreach iterm [dict get $leaf registers] {
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$distance <= $reach} {
                continue
            }

            # Nearest leaf of the same branch with room
            set best {}
            set best_distance $distance
            dict for {other candidate} $leaves {
                if {$other eq $name || [dict get $candidate branch] ne [dict get $leaf branch] \
                        || [dict get $candidate loads] >= $fanout_limit} {
                    continue
                }
                lassign [dict get $candidate location] other_x other_y
                set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
                if {$other_distance < $best_distance} {
                    set best $other
                    set best_distance $other_distance
                }
            }
            if {$best eq {} || $best_distance > $reach} {
                puts [format "clock sink %s/%s: %.1f um from its driver, no leaf of its branch within reach" \
                    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [expr {$distance / double($unit)}]]
                continue
            }
            move_clock_pin $iterm [dict get $leaves $best net]
            dict set leaves $best loads [expr {[dict get $leaves $best loads] + 1}]
            dict set leaves $name loads [expr {[dict get $leaves $name loads] - 1}]
            puts [format "clock sink %s/%s: %.1f um from %s, moved to %s at %.1f um" [[$iterm getInst] getName] \
                [[$iterm getMTerm] getName] [expr {$distance / double($unit)}] $name $best \
                [expr {$best_distance / double($unit)}]]
            incr moved
        }
    }
    puts "clock sinks moved to a nearer leaf: $moved"
    if {$moved > 0} {
        estimate_parasitics -placement
    }
}

# Split clock nets whose driver passes the kit's fanout limit
# The copies of a clock inverter that are made next to their registers can all hang from one buffer of the tree,
# which then drives more than the 8 loads that the design rules allow. A copy of that buffer, fed from the same net,
# takes the excess, so that the moved loads keep the depth and the skew of the others.
set fanout_limit 8
set split_count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver eq {} || [llength $loads] <= $fanout_limit || [llength [$net getBTerms]] > 0} {
        continue
    }
    set driver_inst [$driver getInst]
    set master [$driver_inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_inv_* [$master getName]]} {
        continue
    }
    set input_net [[$driver_inst findITerm A] getNet]
    set location [$driver_inst getLocation]

    # Move the loads furthest east to copies of the driver, up to 8 each
    set sorted [lsort -integer -index 0 [lmap iterm $loads {list [lindex [$iterm getAvgXY] 1] $iterm}]]
    while {[llength $sorted] > $fanout_limit} {
        set size [expr {min($fanout_limit, [llength $sorted] - $fanout_limit)}]
        set moved [lrange $sorted end-[expr {$size - 1}] end]
        set sorted [lrange $sorted 0 end-$size]
        set copy [odb::dbInst_create $block $master "clock_split_$split_count"]
        set copy_net [odb::dbNet_create $block "clock_split_net_$split_count"]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $input_net
        [$copy getFirstOutput] connect $copy_net
        foreach entry $moved {
            move_clock_pin [lindex $entry 1] $copy_net
        }
        $copy setLocation [lindex $location 0] [lindex $location 1]
        $copy setPlacementStatus PLACED
        puts [format "clock net %s: %d loads, %d moved to copy clock_split_%d of %s" [$net getName] [llength $loads] \
            [llength $moved] $split_count [$driver_inst getName]]
        incr split_count
    }
}
if {$split_count > 0} {
    estimate_parasitics -placement
}

# Repair setup and hold against the propagated clocks
repair_timing_helper

# Legalize the repair buffers
detailed_placement
check_placement -verbose
