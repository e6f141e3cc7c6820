# Ringlet port pin placement

# MAC pins on the north edge, west to east
# The receive side faces the rx FIFO to the west and the transmit side the tx FIFO to the east. The ringlet
# clock and reset stand in the middle of the group.
set mac_order {
    mac_rx_data
    mac_rx_bvalid
    mac_rx_eof
    mac_rx_sof
    mac_rx_valid
    mac_rx_ready
    mac_wrap
    mac_fair_rate
    rclk
    rrst_n
    mac_tx_ready
    mac_tx_valid
    mac_tx_sof
    mac_tx_eof
    mac_tx_bvalid
    mac_tx_data
}

# Core-side pins in the open east end of the south edge, west to east
# The switch streams take the end nearest the die centre once the partition is mirrored, and clk_core the
# very end, where the four partitions' clock pins meet.
set core_order {
    scan_in
    scan_out
    scan_mode
    scan_en
    evt_drop
    evt_tx_len
    evt_tx_class
    evt_tx_valid
    evt_rx_len
    evt_rx_class
    evt_rx_valid
    cfg_rdata
    cfg_ack
    cfg_wdata
    cfg_addr
    cfg_write
    cfg_valid
    port_wrap
    port_up
    core_rst_n
    egr_full
    egr_flood
    egr_ringlet
    egr_ttl
    egr_len
    egr_class
    egr_abort
    egr_eof
    egr_sof
    egr_lane
    egr_valid
    egr_data
    ing_stall
    ing_len
    ing_class
    ing_abort
    ing_eof
    ing_sof
    ing_valid
    ing_data
    clk_core
}

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($unit)}]
set die_bottom [expr {[$die yMin] / double($unit)}]
set die_right [expr {[$die xMax] / double($unit)}]
set die_top [expr {[$die yMax] / double($unit)}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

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
            utl::error FLW 702 "no port matches $name"
        }
        foreach bit [lsort -integer -index 0 $found] {
            lappend bits [lindex $bit 1]
        }
    }
    return $bits
}

# Place pins in order along a north or south stretch, on the vertical layers' 0.48 um tracks
# Where the stretch is short for one layer, Metal2 and Metal4 take turns.
proc place_row {bits edge start end} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set die_left [expr {[$die xMin] / double($unit)}]
    set die_bottom [expr {[$die yMin] / double($unit)}]
    set die_top [expr {[$die yMax] / double($unit)}]
    set count [llength $bits]
    set pitch [expr {floor(($end - $start) / $count / 0.48 + 1e-6) * 0.48}]
    if {$pitch >= 0.96} {
        set layers {Metal2}
    } elseif {$pitch >= 0.48} {
        set layers {Metal2 Metal4}
    } else {
        utl::error FLW 703 "$count pins do not fit between $start and $end um"
    }
    set y [expr {$edge eq "north" ? $die_top : $die_bottom}]
    set x [expr {$die_left + ceil(($start - $die_left) / 0.48) * 0.48}]
    set index 0
    foreach bit $bits {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        place_pin -pin_name $bit -layer $layer -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $pitch}]
        incr index
    }
    puts [format "pins: %d on the %s edge from %.2f to %.2f um, pitch %.2f um on %s" $count $edge $start \
        [expr {$x - $pitch}] $pitch [join $layers " and "]]
}

# Centre the MAC pins on the gap between the FIFOs
# At the top each pin gets a port buffer in the 15 um band above the partition, so a wide pitch keeps those
# buffers under their pins and the band's wires short.
set mac_bits [port_bits $mac_order]
set mac_pitch 2.88
set mac_span [expr {[llength $mac_bits] * $mac_pitch}]
set centre [expr {($die_left + $die_right) / 2.0}]
place_row $mac_bits north [expr {$centre - $mac_span / 2}] [expr {$centre + $mac_span / 2}]

# Start the core-side pins east of the last class queue and its halo
set open_end $die_left
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box yMin] / double($unit) < ($die_top + $die_bottom) / 2} {
        set open_end [expr {max($open_end, [$box xMax] / double($unit) + $halo_x + 5.0)}]
    }
}
place_row [port_bits $core_order] south $open_end [expr {$die_right - 5.0}]
