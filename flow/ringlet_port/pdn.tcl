# Ringlet port power grid

# Connect cells and memories to the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($unit)}]
set core_left [expr {([[$block getCoreArea] xMin] - [[$block getDieArea] xMin]) / double($unit)}]

# TopMetal1 straps, which are the partition's supply pins
# VDD straps stand symmetric about the vertical centre line and VSS straps midway between them, so a copy mirrored
# east to west lands on the same straps, and the top's grid of the same pitch meets every copy.
set strap_pitch $::env(STRAP_PITCH)
set strap_width 2.2
set edge_clearance 10.0
set strap_count [expr {int(floor(($die_width - 2 * $edge_clearance) / $strap_pitch))}]
set first_strap [expr {($die_width - $strap_count * $strap_pitch) / 2.0}]
set strap_offset [expr {$first_strap - $core_left}]
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
puts [format "TopMetal1 VDD straps from %.3f um, every %.2f um; VSS midway" $first_strap $strap_pitch]

# Core grid: Metal1 rails and TopMetal1 straps north to south, joined by via stacks
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
    -spacing $strap_spacing -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Memory grid: Metal5 straps across each memory's Metal4 supply pins
# The rails stop at the narrowest keep-out, so that every row that takes cells beside a memory has its rails.
set rail_halo [lindex $::env(MACRO_PLACE_HALO) 0]
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {RM_IHPSG13_.*} -halo [list $rail_halo $rail_halo] \
    -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0 -spacing 8.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
