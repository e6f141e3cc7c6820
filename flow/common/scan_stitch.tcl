# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set first_chain [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]

# Walk a net back to its driver's output term
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}

# Name the root of a flop's clock: the port or clock mux that the clock comes from, through buffers and gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return unclocked
        }
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq {}} {
            return [$net getName]
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set net [[$cell findITerm A] getNet]
        } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
            set net [[$cell findITerm CLK] getNet]
        } else {
            return [$cell getName]
        }
    }
    return unclocked
}

# Return the net on a term, making one if the term has none
proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Find the net that a scan input port drives, behind its input buffer
proc scan_input_net {port} {
    set term [[ord::get_db_block] findBTerm $port]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $port]
        $term connect $net
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [regexp {^sg13g2_buf_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [net_of [[[lindex $loads 0] getInst] findITerm X] ${port}_buffered]
    }
    return $net
}

# Drive a scan output port, or its output buffer, from a net, and drop the tie cell that drove it
proc drive_scan_output {port net} {
    set term [[ord::get_db_block] findBTerm $port]
    set old [$term getNet]
    set target $term
    if {$old ne "NULL"} {
        set driver [driver_of $old]
        if {$driver ne {} && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
            set target [[$driver getInst] findITerm A]
            set old [$target getNet]
        }
    }
    if {$old ne "NULL"} {
        $target disconnect
        set driver [driver_of $old]
        if {$driver ne {} && [regexp {^sg13g2_tie} [[[$driver getInst] getMaster] getName]]
            && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $old
        }
    }
    $target connect $net
}

# Collect the scan flops with their clock roots and places
set flops {}
set roots {}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root $inst]
    if {$root ni $roots} {
        lappend roots $root
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $root $x $y]
}

# Take the clock root with most flops as the main one
set counts {}
foreach root $roots {
    lappend counts [list $root [llength [lsearch -all -index 1 $flops $root]]]
}
set roots {}
foreach entry [lsort -integer -decreasing -index 1 $counts] {
    lappend roots [lindex $entry 0]
}
puts "scan stitch: [llength $flops] flops under [llength $roots] clock roots: [join $counts {, }]"

# Order the flops by clock root, then in a snake over bands of ten rows, so that chains stay short
set band [expr {round(37.8 * $unit)}]
set keyed {}
foreach flop $flops {
    lassign $flop inst root x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list [lsearch $roots $root] $row $along $inst $root]
}
set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]]

# Set the other roots' flops into the middle of the first chain, so that every chain starts and ends on the
# main clock and each change of clock gets a lockup latch
set main [lsearch -all -inline -index 0 $ordered 0]
set others [lsearch -all -inline -not -index 0 $ordered 0]
set split [expr {max(0, ([llength $ordered] / $chain_count - [llength $others]) / 2)}]
set ordered [concat [lrange $main 0 [expr {$split - 1}]] $others [lrange $main $split end]]

# Cut the order into chains of equal length
set total [llength $ordered]
set tiehi [$db findMaster sg13g2_tiehi]
set lockup [$db findMaster sg13g2_dllrq_1]
set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port_index [expr {$first_chain + $chain}]
    set members [lrange $ordered [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]

    # Start the chain at its end nearer the scan input pin, which keeps the pin's wire short
    set pin_box [[$block findBTerm scan_in\[$port_index\]] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set distances {}
    foreach end [list [lindex $members 0 3] [lindex $members end 3]] {
        lassign [$end getLocation] x y
        lappend distances [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    }
    if {[lindex $distances 1] < [lindex $distances 0]} {
        set members [lreverse $members]
    }

    # Keep a synchronizer's first stage off the end of the chain
    set last [lindex $members end 3]
    if {[string match *sync_stage1* [$last getName]] && [llength $members] > 1} {
        for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
            if {![string match *sync_stage1* [[lindex $members $index 3] getName]]} {
                set member [lindex $members $index]
                set members [lreplace $members $index $index]
                lappend members $member
                break
            }
        }
    }

    # Link each flop's scan input to the output before it, through a lockup latch where the clock root changes
    set previous [scan_input_net scan_in\[$port_index\]]
    set previous_root {}
    set previous_clock {}
    foreach member $members {
        lassign $member order row along inst root
        if {$previous_root ne {} && $root ne $previous_root} {
            set name "scan_lockup_${port_index}_$latches"
            set latch [odb::dbInst_create $block $lockup $name]
            set tie [odb::dbInst_create $block $tiehi ${name}_tie]
            set tie_net [odb::dbNet_create $block ${name}_high]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm GATE_N] connect $previous_clock
            [$latch findITerm D] connect $previous
            set previous [odb::dbNet_create $block ${name}_q]
            [$latch findITerm Q] connect $previous
            foreach cell [list $latch $tie] {
                $cell setLocation {*}[$inst getLocation]
                $cell setPlacementStatus PLACED
            }
            incr latches
        }
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [net_of [$inst findITerm Q] "[$inst getName]_q"]
        set previous_root $root
        set previous_clock [[$inst findITerm CLK] getNet]
    }
    drive_scan_output scan_out\[$port_index\] $previous
    puts "scan stitch: chain $port_index has [llength $members] flops"
}
puts "scan stitch: $latches lockup latches"
