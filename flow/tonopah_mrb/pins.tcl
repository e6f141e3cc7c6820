# Tonopah-MRB pin placement

# Pins at the west end of the spine, north to south
set west_order {
    ahb_hsel
    ahb_htrans
    ahb_hwrite
    ahb_hsize
    ahb_hburst
    ahb_hprot
    ahb_hready
    ahb_haddr
    ahb_hwdata
    ahb_hreadyout
    ahb_hresp
    ahb_hrdata
    hclk
    hresetn
    clk_core
    core_rst_n
    scan_clk
    scan_mode
    scan_en
    scan_in
    scan_out
    port_up
}

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($unit)}]
set die_bottom [expr {[$die yMin] / double($unit)}]
set die_top [expr {[$die yMax] / double($unit)}]
set middle [expr {($die_bottom + $die_top) / 2.0}]

# Expand port names into their bits, lowest bit first
proc port_bits {names} {
    set bits {}
    foreach name $names {
        set found {}
        foreach term [[ord::get_db_block] getBTerms] {
            set term_name [$term getName]
            if {$term_name eq $name} {
                lappend found [list -1 $term_name]
            } elseif {[regexp {^(.*)\[([0-9]+)\]$} $term_name -> base index] && $base eq $name} {
                lappend found [list $index $term_name]
            }
        }
        if {$found eq {}} {
            utl::error FLW 713 "no port matches $name"
        }
        foreach bit [lsort -integer -index 0 $found] {
            lappend bits [lindex $bit 1]
        }
    }
    return $bits
}

# Put each MAC, ringlet clock and ringlet reset pin straight over the partition pin that it feeds
# Ring A's ports lie in the north row and ring B's in the south row, so each ring's pins land on its MAC's edge.
set placed 0
foreach term [$block getBTerms] {
    set name [$term getName]
    if {![regexp {^(mac[0-3]_|rclk[0-3]$|rrst[0-3]_n$)} $name]} {
        continue
    }
    set target {}
    foreach iterm [[$term getNet] getITerms] {
        if {[string match u_port* [[$iterm getInst] getName]]} {
            set target $iterm
            break
        }
    }
    if {$target eq {}} {
        utl::error FLW 714 "$name reaches no partition pin"
    }
    set box [$target getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
    set x [expr {$die_left + round(($x - $die_left) / 0.48) * 0.48}]
    set inst_box [[$target getInst] getBBox]
    set y [expr {([$inst_box yMin] + [$inst_box yMax]) / 2.0 / $unit > $middle ? $die_top : $die_bottom}]
    place_pin -pin_name $name -layer Metal2 -location [list $x $y] -force_to_die_boundary
    incr placed
}
puts "pins: $placed MAC pins over their partition pins"

# Place the west pins in order, centred on the spine, on the 0.42 um tracks of Metal3
set west_bits [port_bits $west_order]
set pitch 0.84
set y [expr {$middle + [llength $west_bits] * $pitch / 2.0}]
set y [expr {$die_bottom + round(($y - $die_bottom) / 0.42) * 0.42}]
foreach bit $west_bits {
    place_pin -pin_name $bit -layer Metal3 -location [list $die_left $y] -force_to_die_boundary
    set y [expr {$y - $pitch}]
}
puts [format "pins: %d on the west edge, pitch %.2f um" [llength $west_bits] $pitch]
