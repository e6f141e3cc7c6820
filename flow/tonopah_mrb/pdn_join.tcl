# Partition supply joins

# Extend each partition's TopMetal1 supply pins across its halo into the spine
# The top's straps stand on the same tracks as the partitions' pins but stop at each partition's halo, so a short
# strap of the same width from the pin's spine-side end to past the halo joins them.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set overlap [expr {6 * $unit}]
set joins 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "ringlet_port"} {
        continue
    }
    set bbox [$inst getBBox]
    set transform [$inst getTransform]
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set swire [lindex [$net getSWires] 0]
        foreach mpin [[$master findMTerm $net_name] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getName] ne "TopMetal1"} {
                    continue
                }
                set shape [odb::Rect]
                $shape init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $transform apply $shape

                # Join only pins that run to within a few microns of the spine-side edge
                if {[$bbox yMax] < $die_middle} {
                    set gap [expr {[$bbox yMax] - [$shape yMax]}]
                    set y_from [$shape yMax]
                    set y_to [expr {[$bbox yMax] + $overlap}]
                } else {
                    set gap [expr {[$shape yMin] - [$bbox yMin]}]
                    set y_from [expr {[$bbox yMin] - $overlap}]
                    set y_to [$shape yMin]
                }
                if {$gap > 10 * $unit} {
                    continue
                }
                odb::dbSBox_create $swire $layer [$shape xMin] $y_from [$shape xMax] $y_to STRIPE
                incr joins
            }
        }
    }
}
puts "partition supply joins: $joins"
