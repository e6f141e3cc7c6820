# Antenna diodes at the partitions

# Put a diode beside each partition input and beside each top-level gate that a partition output drives
# The partition's abstract carries no antenna figures, so the router can't see the gates behind its input pins,
# nor count the partition's drivers, and long top-level wires into these pins could break the antenna rule.
set block [ord::get_db_block]
set ::diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set ::diodes 0

# Keep the diodes of the core-side input pins a little way into the spine
# The core-side pins stand two to a micron, and with a diode in the first row at each input pin, the via stacks
# down to the diodes filled the tracks that the pins' wires need to leave the partition edge.
set diode_offset 20.0
set unit [$block getDbUnitsPerMicron]
set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set diode_offset [expr {round($diode_offset * $unit)}]

proc add_diode {net x y} {
    set diode [odb::dbInst_create [ord::get_db_block] $::diode_master "partition_diode_$::diodes"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr ::diodes
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ringlet_port"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                set box [$inst getBBox]
                set partition_middle [expr {([$box yMin] + [$box yMax]) / 2}]
                if {abs($y - $middle) < abs($partition_middle - $middle)} {
                    set y [expr {$y < $middle ? $y + $diode_offset : $y - $diode_offset}]
                }
                add_diode $net $x $y
            }
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                set load_inst [$load getInst]
                if {[$load isInputSignal] && [[$load_inst getMaster] getType] eq "CORE"} {
                    add_diode $net [[$load_inst getBBox] xMin] [[$load_inst getBBox] yMin]
                }
            }
        }
    }
}
puts "partition antenna diodes: $::diodes"

# Legalize the diodes and tie their supplies
global_connect
detailed_placement
check_placement -verbose
