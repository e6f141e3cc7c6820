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

# Hang late clock gates higher on their tree
# The tree builder takes a clock gate for a register and hangs it at a leaf, so the registers behind the gate come
# the gate and its own tree later than the rest: on the ringlet clock the latch files' gates came 0.5 ns late and
# the header CRC gate 0.9 ns, against a skew target of 0.5 ns. Each gate of a clock named in CTS_GATE_BALANCE
# whose registers come more than 0.1 ns after the clock's ungated registers moves up its branch, to the net of
# the same polarity, driven by a cell of the tree, whose arrival is nearest to the gate's clock pin arrival less
# that lateness.
proc pin_mean_arrival {pin} {
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}

# The clock gate above a register clock net, or {} where buffers and inverters lead to something else
proc gate_above {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq {}} {
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_slgcp_1"} {
            return $inst
        }
        if {![regexp {^sg13g2_(buf|inv)_} $master]} {
            return {}
        }
        set net [[$inst findITerm A] getNet]
    }
}

if {[info exists ::env(CTS_GATE_BALANCE)] && $::env(CTS_GATE_BALANCE) ne ""} {
    set block [ord::get_db_block]
    # A second pass takes the gates that a move left late, as the first pass's moves load the upper nets
    foreach {clock pass} [concat {*}[lmap clock $::env(CTS_GATE_BALANCE) {list $clock 1 $clock 2}]] {
        set ungated {}
        set gated [dict create]
        foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || ![string match sg13g2_* [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            set gate [gate_above [$iterm getNet]]
            if {$gate eq {}} {
                lappend ungated [pin_mean_arrival $pin]
            } else {
                dict lappend gated [$gate getName] [pin_mean_arrival $pin]
            }
        }
        if {$ungated eq {}} {
            puts "clock gate balance: $clock has no ungated registers"
            continue
        }
        set reference [expr {[tcl::mathop::+ {*}$ungated] / [llength $ungated]}]
        puts [format "clock gate balance: %s, %d ungated registers at %.3f ns, %d gates" $clock [llength $ungated] \
            $reference [dict size $gated]]
        set hoisted 0
        dict for {name arrivals} $gated {
            set late [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $reference}]
            if {$late <= 0.1} {
                continue
            }
            set gate [$block findInst $name]
            set clk_iterm [$gate findITerm CLK]
            set clk_arrival [pin_mean_arrival [get_pins $name/CLK]]
            set target [expr {$clk_arrival - $late}]
            # Nets up the branch, with the inversions between each and the gate's own clock net
            set best {}
            set best_error $late
            set net [$clk_iterm getNet]
            set inversions 0
            while {1} {
                set driver [net_driver $net]
                if {$driver eq {}} {
                    break
                }
                set inst [$driver getInst]
                if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} {
                    break
                }
                if {$kind eq "inv"} {
                    incr inversions
                }
                set net [[$inst findITerm A] getNet]
                # Only a net that the tree's own cells drive: the mux at the root is too weak for another load
                set upper [net_driver $net]
                if {$upper eq {} || ![regexp {^sg13g2_(buf|inv)_} [[[$upper getInst] getMaster] getName]]} {
                    break
                }
                if {$inversions % 2} {
                    continue
                }
                set arrival [pin_mean_arrival [get_pins [[$upper getInst] getName]/[[$upper getMTerm] getName]]]
                set error [expr {abs($arrival - $target)}]
                if {$error < $best_error} {
                    set best $net
                    set best_error $error
                }
            }
            if {$best eq {}} {
                puts [format "clock gate balance: %s %.3f ns late, no net of its branch is earlier" $name $late]
                continue
            }
            puts [format "clock gate balance: %s %.3f ns late, clock pin from %s to %s" $name $late \
                [[$clk_iterm getNet] getName] [$best getName]]
            set kept [$gate isDoNotTouch]
            $gate setDoNotTouch 0
            $clk_iterm disconnect
            $clk_iterm connect $best
            $gate setDoNotTouch $kept
            incr hoisted
        }
        puts "clock gate balance: $clock, pass $pass, $hoisted gates moved up"
        if {$hoisted > 0} {
            estimate_parasitics -placement
        }
    }
}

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

# Delay a clock into the hardened partitions
# The tree builder hangs a partition's clock pin early by the latency that its timing view gives, but the view's
# latest clock tree path is longer than most of its registers' latency: at the slow corner the partitions'
# registers came at 3.53 to 3.87 ns and the top's at 4.14 to 4.45 ns, a flat clk_core window of 0.92 ns against
# the 0.7 ns target. BLOCK_CLOCK_DELAY names a pin of the partitions, a delay cell and a count: that many cells
# go in series in front of the pin on each partition, beside the pin. The fewer the better: each tenth of a
# nanosecond there takes hold buffers on the switch's paths into the partitions, where the switch's wiring is
# tightest (a cell of 0.9 ns added 312 hold buffers there and left the router 1,847 violations).
if {[info exists ::env(BLOCK_CLOCK_DELAY)] && [llength $::env(BLOCK_CLOCK_DELAY)] == 3} {
    lassign $::env(BLOCK_CLOCK_DELAY) block_pin delay_cell delay_count
    set block [ord::get_db_block]
    set delay_master [[ord::get_db] findMaster $delay_cell]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set iterm [$inst findITerm $block_pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set before [pin_mean_arrival [get_pins [$inst getName]/$block_pin]]
        # Beside the pin, so that the delay cell drives a short wire and the tree's own cell the long one
        set source [$iterm getNet]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        for {set i 0} {$i < $delay_count} {incr i} {
            set name "block_clock_delay_[$inst getName]_$i"
            regsub -all {[^A-Za-z0-9_]} $name _ name
            set cell [odb::dbInst_create $block $delay_master $name]
            set net [odb::dbNet_create $block "${name}_out"]
            $net setSigType CLOCK
            [$cell findITerm A] connect $source
            [$cell findITerm X] connect $net
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            $cell setDoNotTouch 1
            set source $net
        }
        $iterm disconnect
        $iterm connect $source
        estimate_parasitics -placement
        puts [format "block clock delay: %d %s before %s/%s, %.3f ns later" $delay_count $delay_cell \
            [$inst getName] $block_pin [expr {[pin_mean_arrival [get_pins [$inst getName]/$block_pin]] - $before}]]
    }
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
