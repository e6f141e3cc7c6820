# Engineering change on the routed layout

set ::env(CORNERS) $::env(ECO_CORNERS)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(REREAD_CONSTRAINTS_TCL)
reread_constraints $::env(FLOW_SDC_FILE)
source $::env(ECO_LIMITS_TCL)

# Take the filler cells out, so that repair cells find room
set fillers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}
puts "eco: $fillers filler cells taken out"

# Split the nets that sign-off's extraction reads as open with a buffer at their driver, so that both halves are
# routed anew
# The router can draw a net whose paths meet only end to end, which it counts as joined and the extraction as
# open, and routing such a net again drew the same paths. The names are given without escapes, so they are split on
# spaces and compared with the escapes taken out.
if {[info exists ::env(ECO_SPLIT_NETS)] && [string trim $::env(ECO_SPLIT_NETS)] ne ""} {
    set wanted [split [string trim $::env(ECO_SPLIT_NETS)]]
    set found {}
    follow_edits
    foreach net [[ord::get_db_block] getNets] {
        set name [string map {\\ {}} [$net getName]]
        if {$name ni $wanted} {
            continue
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
        if {$driver eq {}} {
            error "eco: net $name has no driver to split it at"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        set index [llength $found]
        insert_buffer -buffer_cell $::env(ECO_BUFFER) -net [get_nets -of_objects $driver] \
            -location [eco_location $driver] -buffer_name eco_split_$index -net_name eco_split_net_$index
        lappend found $name
        puts "eco: $name split by $::env(ECO_BUFFER) at its driver"
    }
    if {[llength $found] != [llength $wanted]} {
        error "eco: of the nets to split, only these were found: $found"
    }
    set outcome [follow_edits -detailed -extract_args [list -ext_model_file $::env(RCX_RULES)]]
    puts "eco: split nets routed: $outcome"
    global_route -end_incremental
}

# Keep synchronizer first stages off the scan chains' lockup latches, ahead of the timing repair
set moves [eco_scan_sync_moves]
if {[llength $moves] > 0} {
    follow_edits
    eco_scan_sync_apply $moves
    set outcome [follow_edits -detailed -extract_args [list -ext_model_file $::env(RCX_RULES)]]
    puts "eco: scan order routed: $outcome"
    global_route -end_incremental
}

if {$::env(ECO_REPAIR_TIMING)} {
    # Hold slews to the change's own limit, where the level sets one
    if {[info exists ::env(ECO_MAX_TRANSITION)] && $::env(ECO_MAX_TRANSITION) ne ""} {
        set_max_transition $::env(ECO_MAX_TRANSITION) [current_design]
    }

    # Repair setup on wires extracted with sign-off's slow capacitance
    # Every failing end counts, and a round stays for any gain, since the worst ends are memory reads that sizing
    # cannot speed up. Hold waits for the nominal wires, on which the fast corner is no slower than sign-off's.
    repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -skip_hold -all_gains \
        -repair_args {-repair_tns 100} -extract_args [list -ext_model_file $::env(ECO_RULES)]

    # Repair hold on the nominal wires
    set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne "" ? $::env(ECO_HOLD_MARGIN) : 0.08}]
    repair_routed_timing -setup_margin 0.0 -hold_margin $hold_margin -extract_args [list -ext_model_file $::env(RCX_RULES)]
    reread_constraints $::env(FLOW_SDC_FILE)
}

# Size up the slowest cell of each path that still misses setup on the slow wires
# The repair can leave input-port paths that the full extraction reads as misses (eco_setup_targets).
if {$::env(ECO_REPAIR_TIMING)} {
    eco_read_parasitics
    eco_report_slack "before setup"
    set misses [eco_setup_targets]
    for {set round 1} {$round <= $::env(ECO_SETUP_ROUNDS) && [dict size $misses] > 0} {incr round} {
        follow_edits
        eco_mend_setup $misses $round
        set outcome [follow_edits -detailed -extract_args [list -ext_model_file $::env(RCX_RULES)]]
        puts "eco: setup round $round routed: $outcome"
        global_route -end_incremental
        eco_read_parasitics
        set misses [eco_setup_targets]
    }
    puts "eco: setup misses left: [dict size $misses] cells"
}

# Mend every pin over a design-rule limit at its driver, whether or not timing gains
# Each round resizes or buffers the drivers, then places the changed cells and routes the changed nets.
eco_read_parasitics
set targets [eco_limit_targets round_0]
eco_print_targets "pins over the aims" $targets
eco_report_slack before
for {set round 1} {$round <= $::env(ECO_LIMIT_ROUNDS) && [llength $targets] > 0} {incr round} {
    follow_edits
    eco_mend_targets $targets $round
    set outcome [follow_edits -detailed -extract_args [list -ext_model_file $::env(RCX_RULES)]]
    puts "eco: round $round routed: $outcome"
    global_route -end_incremental
    eco_read_parasitics
    set targets [eco_limit_targets round_$round]
    eco_print_targets "pins over the aims after round $round" $targets
}
eco_print_targets "pins left over the aims" $targets
eco_report_slack after
reread_constraints $::env(FLOW_SDC_FILE)

# Fill the rows again and save the layout for the final stage
filler_placement $::env(FILL_CELLS)
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
