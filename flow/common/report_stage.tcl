# Placed design report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report_dir $::env(PLACE_REPORT_DIR)
file mkdir $report_dir
set design $::env(DESIGN_NAME)

# Report slack at the slow corner for each clock, over all paths and between registers alone
proc clock_slack {name args} {
    set worst {}
    set total 0.0
    foreach path [find_timing_paths -path_group $name -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 \
                      -corner slow {*}$args] {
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
foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $out [format "%-10s all paths %s" $name [clock_slack $name]]
    puts $out [format "%-10s registers %s" $name [clock_slack $name -from $registers_from -to $registers_to]]
}
close $out
puts [exec cat $report_dir/timing.txt]

# Report the worst paths at the slow corner
report_checks -path_delay max -group_path_count 5 -corner slow -format full_clock_expanded \
    -fields {slew cap input_pins fanout} > $report_dir/worst_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.txt

# Report area and utilization
report_design_area > $report_dir/area.txt
puts [exec cat $report_dir/area.txt]

# Write the placed layout as DEF for pictures and checks
write_def $report_dir/$design.def
write_verilog $report_dir/$design.v
