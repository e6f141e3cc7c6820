# Rows around macros

# Cut the rows under each macro and its halo, and drop pieces narrower than the level allows
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set row_min_width [expr {[info exists ::env(ROW_MIN_WIDTH)] ? $::env(ROW_MIN_WIDTH) : 0}]
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $row_min_width

# Block placement in the wider halo that a macro may carry of its own
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set halo [$inst getHalo]
    if {![[$inst getMaster] isBlock] || $halo eq "NULL"} {
        continue
    }
    set box [$inst getBBox]
    set wider [expr {[$halo xMin] > round($halo_x * $unit) || [$halo xMax] > round($halo_x * $unit)
        || [$halo yMin] > round($halo_y * $unit) || [$halo yMax] > round($halo_y * $unit)}]
    if {$wider} {
        odb::dbBlockage_create $block [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
    }
}
