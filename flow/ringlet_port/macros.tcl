# Ringlet port macro placement

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($unit)}]
set core_bottom [expr {[$core yMin] / double($unit)}]
set core_right [expr {[$core xMax] / double($unit)}]
set core_top [expr {[$core yMax] / double($unit)}]
set centre [expr {($core_left + $core_right) / 2.0}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# Keep macros this far inside the core, so that logic and routes pass round them
set standback 30.0

# Leave the MAC pins' span between the FIFOs' keep-outs, with 10 um to spare at each end
# The pins stand 2.88 um apart (pins.tcl), so that the top's port buffers fit under them.
set mac_pins 0
foreach term [$block getBTerms] {
    if {[regexp {^(mac_|rclk$|rrst_n$)} [$term getName]]} {
        incr mac_pins
    }
}
set mac_gap [expr {$mac_pins * 2.88 + 2 * ($halo_x + 10.0)}]

proc find_macro {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    utl::error FLW 701 "no macro matches $pattern"
}

proc size_of {inst} {
    set master [$inst getMaster]
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($unit)}] [expr {[$master getHeight] / double($unit)}]]
}

proc on_grid {value origin step} {
    return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# Place one macro, fix it and give it its keep-out, the wider one on the edge that holds its pins
proc put_macro {inst x y orientation pin_edge} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
    set halo_south $halo_y
    set halo_north $halo_y
    set halo_$pin_edge $::env(MACRO_PIN_HALO)
    # A keep-out box is stored with its sides in order, so a wide south side would read as a wide north side:
    # a macro with its pins south keeps the wide margin on both.
    if {$pin_edge eq "south"} {
        set halo_north $halo_south
    }
    set x [on_grid $x [expr {[[$block getCoreArea] xMin] / double($unit)}] 0.48]
    set y [on_grid $y [expr {[[$block getCoreArea] yMin] / double($unit)}] 3.78]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst [expr {round($halo_x * $unit)}] [expr {round($halo_south * $unit)}] \
        [expr {round($halo_x * $unit)}] [expr {round($halo_north * $unit)}]
    puts [format "macro %-32s %-4s at %9.2f %8.2f" [$inst getName] $orientation $x $y]
}

# Place the rx and tx FIFOs in the north band, pins down towards the core logic
# The rx FIFO stands west of the MAC pins and the tx FIFO east of them.
set rx_fifo [find_macro *u_rx_fifo*]
set tx_fifo [find_macro *u_tx_fifo*]
lassign [size_of $rx_fifo] fifo_width fifo_height
set north_row [expr {$core_top - $standback - $fifo_height}]
put_macro $rx_fifo [expr {$centre - $mac_gap / 2 - $halo_x - $fifo_width}] $north_row R0 south
put_macro $tx_fifo [expr {$centre + $mac_gap / 2 + $halo_x}] $north_row R0 south

# Place the class queues along the south edge from the west, pins up towards the core logic
# Queue A sits nearest the open east end, where the switch pins and the egress logic are. The queues stand on the
# core's edge and neighbours share one margin, so no cell lies south of them: a strip of rows there had every
# net leave through the gaps between the queues, more than their tracks could carry.
set x [expr {$core_left + $standback}]
foreach pattern {*u_queue_c* *u_queue_b* *u_queue_a*} {
    set queue [find_macro $pattern]
    lassign [size_of $queue] width height
    put_macro $queue $x [expr {$core_bottom + $halo_y}] MX north
    set x [expr {$x + $width + $halo_x}]
}
