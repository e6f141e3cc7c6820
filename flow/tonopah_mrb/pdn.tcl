# Tonopah-MRB power grid

# Connect cells, memories and partitions to the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($unit)}]

# Find the first full-height VDD strap of the west partition, which sets the top's strap grid
set partition [$block findInst u_port0]
set master [$partition getMaster]
set first_strap {}
foreach pin [[$master findMTerm VDD] getMPins] {
    foreach box [$pin getGeometry] {
        if {[[$box getTechLayer] getName] eq "TopMetal1" && [$box getDY] > [$master getHeight] / 2} {
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
            if {$first_strap eq {} || $x < $first_strap} {
                set first_strap $x
            }
        }
    }
}
set partition_left [expr {[[$partition getBBox] xMin] / double($unit)}]

# TopMetal1 straps on the partitions' pitch, VDD on their VDD straps and VSS midway
# The top's straps over each partition coincide with the partition's own supply pins.
set strap_pitch $::env(STRAP_PITCH)
set strap_width 2.2
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
set strap_x [expr {$partition_left + $first_strap}]
set strap_offset [expr {fmod($strap_x - $core_left, $strap_pitch)}]
puts [format "TopMetal1 VDD straps through %.3f um, every %.2f um; VSS midway" $strap_x $strap_pitch]

# Core grid: Metal1 rails and TopMetal1 straps north to south, joined by via stacks
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
    -spacing $strap_spacing -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Memory grid: Metal5 straps across each memory's Metal4 supply pins
# The rails stop at the narrowest keep-out, so that every row that takes cells beside a memory has its rails.
set rail_halo $::env(MEMORY_HALO)
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {RM_IHPSG13_.*} -halo [list $rail_halo $rail_halo] \
    -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0 -spacing 8.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
