# Stage report

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $::env(REPORT_ODB) $::env(REPORT_SDC)

# Time with the parasitics that the stage gives
if {$stage eq "floorplan"} {
} elseif {$stage in {place}} {
    estimate_parasitics -placement
} else {
    source $::env(REREAD_CONSTRAINTS_TCL)
    reread_constraints $::env(FLOW_SDC_FILE)
    if {$stage in {cts}} {
        estimate_parasitics -placement
    } elseif {$stage in {grt}} {
        estimate_parasitics -global_routing
    }
}

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set design $::env(DESIGN_NAME)

# Write the start of placement as DEF alone, for the utilization that the floorplan starts from
if {$stage eq "floorplan"} {
    report_design_area > $report_dir/area.txt
    write_def $report_dir/$design.def
    exit
}

# Extract a routed layout, and time it on the written parasitics
if {$stage in {route eco final}} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $report_dir/$design.spef
    read_spef $report_dir/$design.spef
}

# Report slack for each clock, over all paths and between registers alone
proc clock_slack {name corner delay args} {
    set worst {}
    set total 0.0
    foreach path [find_timing_paths -path_group $name -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 \
                      -corner $corner -path_delay $delay {*}$args] {
        set slack [get_property $path slack]
        if {$worst eq {} || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
    }
    if {$worst eq {}} {
        return "no constrained path"
    }
    return [format "WNS %8.3f ns  TNS %10.3f ns" $worst $total]
}
set out [open $report_dir/timing.txt w]
set registers_from [all_registers -clock_pins]
set registers_to [all_registers -data_pins]
foreach {corner delay} {slow max fast min} {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        puts $out [format "%-4s %-4s %-10s all paths %s" $corner $delay $name [clock_slack $name $corner $delay]]
        puts $out [format "%-4s %-4s %-10s registers %s" $corner $delay $name \
            [clock_slack $name $corner $delay -from $registers_from -to $registers_to]]
    }
}
close $out
puts [exec cat $report_dir/timing.txt]

# Report the worst paths at the slow corner
report_checks -path_delay max -group_path_count 5 -corner slow -format full_clock_expanded \
    -fields {slew cap input_pins fanout} > $report_dir/worst_paths.txt
report_checks -path_delay min -group_path_count 5 -corner fast -format full_clock_expanded \
    -fields {slew cap input_pins fanout} > $report_dir/worst_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.txt

# Report area and utilization
report_design_area > $report_dir/area.txt
puts [exec cat $report_dir/area.txt]

# Write the layout as DEF for pictures and checks
write_def $report_dir/$design.def
write_verilog $report_dir/$design.v
