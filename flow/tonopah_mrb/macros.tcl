# Tonopah-MRB partition and memory placement

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($unit)}]
set core_bottom [expr {[$core yMin] / double($unit)}]
set core_right [expr {[$core xMax] / double($unit)}]
set core_top [expr {[$core yMax] / double($unit)}]
set centre [expr {($core_left + $core_right) / 2.0}]
set band $::env(PORT_BAND)
set channel $::env(PORT_CHANNEL)
lassign $::env(MACRO_PLACE_HALO) partition_halo
set memory_halo $::env(MEMORY_HALO)
set pin_halo $::env(MACRO_PIN_HALO)


proc find_instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 711 "no instance $name"
    }
    return $inst
}

proc find_macro {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    utl::error FLW 712 "no macro matches $pattern"
}

proc size_of {inst} {
    set master [$inst getMaster]
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($unit)}] [expr {[$master getHeight] / double($unit)}]]
}

# Place one macro exactly, fix it and give it its keep-out (west, south, east, north)
proc put_macro {inst x y orientation halo} {
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    if {[llength $halo] == 1} {
        set halo [list $halo $halo $halo $halo]
    }
    set x [expr {round($x / 0.005) * 0.005}]
    set y [expr {round($y / 0.005) * 0.005}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    lassign $halo west south east north
    odb::dbBox_create $inst [expr {round($west * $unit)}] [expr {round($south * $unit)}] \
        [expr {round($east * $unit)}] [expr {round($north * $unit)}]
    puts [format "macro %-40s %-4s at %9.2f %8.2f" [$inst getName] $orientation $x $y]
}

# Place the partitions in two rows, each pair a whole number of strap pitches apart
# Drawn in R0 a partition has its MAC pins on the north edge and its core-side pins at the east end of the
# south edge. The mirrored copies bring every core-side group to the die centre, over the switch.
lassign [size_of [find_instance u_port0]] port_width port_height
set west [expr {$core_left + floor(($core_right - $core_left - 2 * $port_width - $channel) / 2 / 0.48) * 0.48}]
set east [expr {$west + $port_width + $channel}]
set south [expr {$core_bottom + $band}]
set north [expr {$core_top - $band - $port_height}]
put_macro [find_instance u_port0] $west $north R0 $partition_halo
put_macro [find_instance u_port1] $east $north MY $partition_halo
put_macro [find_instance u_port2] $west $south MX $partition_halo
put_macro [find_instance u_port3] $east $south R180 $partition_halo

# Find how far the partitions' spine-facing pins reach from the die centre
# Every core-side pin of the four copies lies within this span, and the tables must leave it open, because over
# a macro the top has only Metal5 and TopMetal1 and a pin under one would have no way in.
set partition [find_instance u_port0]
set partition_middle [expr {([[$partition getBBox] yMin] + [[$partition getBBox] yMax]) / 2.0 / $unit}]
set pin_west $centre
foreach iterm [$partition getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$iterm getBBox]
    if {[$box yMax] / double($unit) < $partition_middle} {
        set pin_west [expr {min($pin_west, [$box xMin] / double($unit))}]
    }
}
set pin_span [expr {$centre - $pin_west}]
puts [format "partition core-side pins reach %.1f um from the centre" $pin_span]

# Place the remap and topology tables at the two ends of the spine, against its top edge
# A table leaves only about 90 um of the 300 um spine beside it, so any table between the spine's logic and the
# centre would squeeze every wire of that logic into that gap. At the ends nothing lies beyond them. Their pins
# face down into the spine, and the tables stay clear of the partitions' core-side pins at the centre.
# At the west end the AHB pins enter the spine, so the tables leave them a corridor
# A keep-out within 100 um of the edge would leave the pins over its span only the upper layers.
set ahb_corridor 100.0
# Each table keeps its wide keep-out under its pins, and neighbours share one margin. A keep-out box is stored
# with its sides in order, so the wide south side is given to the north side too.
set table_halo [list $memory_halo $pin_halo $memory_halo $pin_halo]
set spine_top [expr {$north - $partition_halo - $pin_halo}]
set x [expr {$core_left + $ahb_corridor + $memory_halo}]
foreach pattern {*u_topology_a* *u_remap0*} {
    set memory [find_macro $pattern]
    lassign [size_of $memory] width height
    put_macro $memory $x [expr {$spine_top - $height}] R0 $table_halo
    set x [expr {$x + $width + $memory_halo}]
}
if {$x > $centre - $pin_span} {
    utl::error FLW 715 "the west tables reach the partitions' pins"
}
set x [expr {$core_right - $memory_halo}]
foreach pattern {*u_topology_b* *u_remap1*} {
    set memory [find_macro $pattern]
    lassign [size_of $memory] width height
    set x [expr {$x - $width}]
    put_macro $memory $x [expr {$spine_top - $height}] R0 $table_halo
    set x [expr {$x - $memory_halo}]
}
if {$x < $centre + $pin_span} {
    utl::error FLW 716 "the east tables reach the partitions' pins"
}
