# Bank clock gates

# Move each bank's clock gate to the middle of the registers that it clocks
# Placement leaves clock nets out, so a gate lands by its enable logic, up to hundreds of microns from its bank,
# and the tree behind it would run back that far. Detailed placement legalizes them later. Gates that drive
# gates or blocks, as the partition's root gate does, stay.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend sinks [$iterm getInst]
        }
    }
    set bank 1
    foreach sink $sinks {
        if {[[$sink getMaster] getName] eq "sg13g2_slgcp_1" || [[$sink getMaster] isBlock]} {
            set bank 0
        }
    }
    if {!$bank || [llength $sinks] == 0 || [llength $sinks] > 200} {
        continue
    }
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        lassign [$sink getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    $inst setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    incr moved
}
puts "clock gates moved to their banks: $moved"
