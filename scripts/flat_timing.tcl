# Flat timing across the hierarchy

set levels {ringlet_port tonopah_mrb}
set copies {u_port0 u_port1 u_port2 u_port3}
set build [file normalize $::env(FLAT_BUILD)]
set stage(ringlet_port) $::env(FLAT_PORT_STAGE)
set stage(tonopah_mrb) $::env(FLAT_TOP_STAGE)
foreach level $levels {
    set netlist($level) $build/$level/$stage($level)/$level.v
    set layout($level) $build/$level/$stage($level)/$level.def
}

# Check the inputs of a step before it starts
proc require {kind path} {
    if {![file isfile $path]} {
        error "flat timing: $kind $path is missing"
    }
}

# Estimate one level's parasitics from its layout
# A level without extracted parasitics gets placement estimates, with the kit's extraction rules behind them.
if {$::env(FLAT_STEP) eq "parasitics"} {
    set level $::env(FLAT_LEVEL)
    require layout $layout($level)
    puts "flat timing: estimating $level parasitics from its $stage($level) layout"
    foreach lef $::env(FLAT_LEFS) {
        require LEF $lef
        read_lef $lef
    }
    define_corners slow fast
    foreach corner {slow fast} {
        foreach library $::env(FLAT_LIBS_[string toupper $corner]) {
            read_liberty -corner $corner $library
        }
    }
    read_def $layout($level)
    source $::env(FLAT_SET_RC)
    set_extraction_rules_file $::env(FLAT_RCX_RULES)
    file mkdir [file dirname $::env(FLAT_SPEF)]
    estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
    exit
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_dir [file normalize $::env(FLAT_REPORTS)]
file mkdir $report_dir
puts "flat timing: $mode mode at the $corner corner, ringlet_port at $stage(ringlet_port), tonopah_mrb at $stage(tonopah_mrb)"

# Find each level's parasitics
# The final stage must have extracted parasitics. An earlier stage takes them where the flow wrote them, and the
# placement estimate elsewhere.
foreach level $levels {
    set parasitics($level) $build/$level/$stage($level)/$level.spef
    set source($level) extracted
    if {$stage($level) ne "final" && ![file isfile $parasitics($level)]} {
        set parasitics($level) $::env(FLAT_ESTIMATES)/${level}_$stage($level)_$corner.spef
        set source($level) "placement estimate"
    }
    require netlist $netlist($level)
    require parasitics $parasitics($level)
}

# Read the corner's views and link both netlists
define_corners $corner
foreach library $::env(FLAT_LIBS_[string toupper $corner]) {
    require Liberty $library
    read_liberty -corner $corner $library
}
read_verilog $netlist(tonopah_mrb)
read_verilog $netlist(ringlet_port)
if {![link_design -no_black_boxes tonopah_mrb]} {
    error "flat timing: tonopah_mrb does not link from the two netlists and the kit's Liberty"
}
foreach copy $copies {
    if {[llength [get_cells -quiet $copy/*]] == 0} {
        error "flat timing: $copy holds no cells, so the partition's netlist is not linked into it"
    }
}
puts "flat timing: linked [llength [get_cells -hierarchical *]] instances"

# Annotate the top and each copy of the partition
proc read_parasitics {} {
    global parasitics copies
    read_spef $parasitics(tonopah_mrb)
    foreach copy $copies {
        read_spef -path $copy $parasitics(ringlet_port)
    }
}
read_parasitics

# Propagate the clocks once both levels have their trees
# Behind both trees the SDC's port budgets count from the built tree. Where one level has none, its clock nets
# would give the other's tree an unbuilt net's delay and slew, so every clock stays ideal and no latency is measured.
set trees 0
foreach level $levels {
    if {$stage($level) in {cts grt route final}} {
        incr trees
    }
}
set propagated [expr {$trees == 2}]
set ::clock_tree_built $propagated

# Map the partition's clocks onto the top's for one copy
proc copy_clocks {copy mode} {
    set index [string range $copy end end]
    if {$mode eq "func"} {
        return [dict create clk_core clk_core rclk rclk$index]
    }
    return [dict create scan_clk scan_clk]
}

# Rewrite a partition exception for one copy and apply it
# The partition's ports are the copy's module pins in the flat design, where no path can start or end. An
# exception from or to a port therefore passes through that pin instead.
set port_pins {}
proc copy_exception {command args} {
    global port_pins
    set before {}
    set after {}
    set rest {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-from -to -through -rise_from -rise_to -rise_through -fall_from -fall_to -fall_through -comment}} {
            set value [lindex $args [incr index]]
            if {$word eq "-from" && [llength $value] > 0 && [dict exists $port_pins [lindex $value 0]]} {
                lappend before -through $value
            } elseif {$word eq "-to" && [llength $value] > 0 && [dict exists $port_pins [lindex $value 0]]} {
                lappend after -through $value
            } else {
                lappend rest $word $value
            }
        } else {
            lappend rest $word
        }
    }
    $command {*}$before {*}$rest {*}$after
}

# Read a partition's own exceptions for one copy
# The partition's SDC for the mode is read in a child interpreter. Its object queries take the copy's prefix and
# its clock names the top's, and only its path exceptions reach the timer. Clocks, port budgets, drivers, loads,
# derates, case analysis and the latches' borrow bound come from the top's SDC, which drives the copy in the flat
# design.
proc read_copy_exceptions {sdc copy mode} {
    set child [interp create]
    foreach command {create_clock set_clock_uncertainty set_input_delay set_output_delay set_driving_cell set_load
        set_timing_derate set_max_fanout set_max_transition set_case_analysis set_clock_groups set_sense
        set_max_time_borrow all_registers} {
        $child eval [list proc $command args {}]
    }
    foreach command {all_inputs all_outputs current_design} {
        $child eval [list proc $command args {}]
    }
    $child eval {proc at_mean_arrival {clock} { list -clock $clock }}
    $child alias copy_objects copy_objects $copy
    $child eval {
        proc get_pins {args} { copy_objects get_pins $args }
        proc get_cells {args} { copy_objects get_cells $args }
        proc get_nets {args} { copy_objects get_nets $args }
        proc get_ports {args} { copy_ports $args }
    }
    $child alias copy_ports copy_ports $copy
    $child alias get_clocks copy_clock_objects [copy_clocks $copy $mode]
    foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing} {
        $child alias $command copy_exception $command
    }

    # Skip every file outside the constraints folder, such as the sign-off's arrival helper, whose budgets
    # the top's own SDC replaces
    $child alias constraints_folder file dirname [file normalize $sdc]
    $child eval {
        rename source tcl_source
        proc source {path} {
            if {[file dirname [file normalize $path]] ne [constraints_folder]} {
                return
            }
            uplevel 1 [list tcl_source $path]
        }
    }
    $child eval [list source [file normalize $sdc]]
    interp delete $child
}

# Query the copy's objects by the partition's names
proc copy_objects {copy command words} {
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {$word in {-filter -of_objects}} {
            lappend options $word [lindex $words [incr index]]
        } elseif {[string match -* $word]} {
            lappend options $word
        } else {
            foreach pattern $word {
                lappend patterns $copy/$pattern
            }
        }
    }
    $command {*}$options $patterns
}

# Query the copy's module pins by the partition's port names
proc copy_ports {copy words} {
    global port_pins
    set pins [copy_objects $copy get_pins $words]
    foreach pin $pins {
        dict set port_pins $pin 1
    }
    return $pins
}

# Query the top's clocks by the partition's names
proc copy_clock_objects {names args} {
    set found {}
    foreach pattern [lindex $args end] {
        if {![dict exists $names $pattern]} {
            error "flat timing: the partition's clock $pattern has no clock at the top in this mode"
        }
        lappend found [dict get $names $pattern]
    }
    get_clocks {*}[lrange $args 0 end-1] $found
}

# Read the constraints of the mode
set constraints [file normalize $::env(FLAT_CONSTRAINTS)]
puts "flat timing: reading tonopah_mrb_$mode.sdc and each copy's exceptions from ringlet_port_$mode.sdc"
read_sdc $constraints/tonopah_mrb_$mode.sdc
foreach copy $copies {
    read_copy_exceptions $constraints/ringlet_port_$mode.sdc $copy $mode
}

# Propagate the built trees
if {$propagated} {
    set_propagated_clock [all_clocks]
}

# Read the parasitics again, since the SDC's loads came after them
read_parasitics

# Count the nets that drive a load but have no parasitics
# The placement estimate leaves out the nets of tie cells, which hold a constant and need none.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare 0
foreach name [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $name]
    if {$name eq ""} {
        continue
    }
    set driver [get_pins -quiet $name]
    if {[llength $driver] == 0} {
        set driver [get_ports -quiet $name]
    } elseif {[string match *_tie* [get_property [get_property [get_property $driver instance] liberty_cell] name]]} {
        continue
    }
    foreach net [get_nets -quiet -of_objects $driver] {
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
                incr bare
                break
            }
        }
    }
}

# Write the summary as the checks run
set summary [open $report_dir/summary.txt w]
set verdicts 0
set misses 0
proc say {text} {
    global summary
    puts $summary $text
    puts $text
}
proc verdict {ok name text} {
    global verdicts misses
    incr verdicts
    if {!$ok} {
        incr misses
    }
    say [format "%-4s  %-34s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
}
say "Flat timing, $mode mode, $corner corner"
foreach level $levels {
    say "  $level: $stage($level) netlist, $source($level) parasitics"
}
say "  clocks: [expr {$propagated ? "propagated" : "ideal, since a level has no clock tree"}]"
say ""
verdict [expr {$bare == 0}] "parasitics" "$bare nets with loads have no parasitics"

# Report the worst slack of each group of paths
# Switch and configuration paths cross between a copy and the top, so they pass the copies' module pins.
set groups [list \
    switch [list -through [get_pins [lmap copy $copies { list $copy/ing_* $copy/egr_* }]]] \
    configuration [list -through [get_pins [lmap copy $copies { list $copy/cfg_* }]]] \
    mac_inputs [list -from [get_ports -filter "direction == input" mac*]] \
    mac_outputs [list -to [get_ports -filter "direction == output" mac*]] \
    ahb_inputs [list -from [get_ports -filter "direction == input" ahb_*]] \
    ahb_outputs [list -to [get_ports -filter "direction == output" ahb_*]] \
    all {}]
file mkdir $report_dir/paths
foreach {group filter} $groups {
    foreach {check delay} {setup max hold min} {
        puts "flat timing: $group $check paths"
        set worst {}
        # Count a latch input that borrows, whose slack reads exactly 0, apart from a miss
        set failing 0
        set at_zero 0
        set total 0.0
        foreach end [find_timing_paths {*}$filter -path_delay $delay -sort_by_slack -group_path_count 1000000 \
                         -endpoint_path_count 1 -slack_max 0.0] {
            set slack [get_property $end slack]
            if {$slack < 0.0} {
                incr failing
                set total [expr {$total + $slack}]
            } else {
                incr at_zero
            }
        }
        foreach end [find_timing_paths {*}$filter -path_delay $delay -sort_by_slack -group_path_count 1 \
                         -endpoint_path_count 1] {
            set slack [get_property $end slack]
            if {$worst eq {} || $slack < $worst} {
                set worst $slack
                set worst_end [get_full_name [get_property $end endpoint]]
            }
        }
        if {$worst eq {}} {
            verdict 0 "$group $check" "no constrained path"
            continue
        }
        verdict [expr {$worst >= 0.0}] "$group $check" \
            [format "WNS %7.3f ns  TNS %9.3f ns  %5d failing  %5d at 0 ns  worst at %s" $worst $total $failing $at_zero \
                $worst_end]
        report_checks {*}$filter -path_delay $delay -group_path_count 5 -endpoint_path_count 1 \
            -format full_clock_expanded -fields {slew cap input_pins fanout} > $report_dir/paths/${group}_$check.txt
    }
}

# Measure each clock's latency at every register and SRAM clock pin
# A pin's latency is midway between its early and late arrival, which leaves the derates out, as the sign-off's
# mean clock arrival does. The clocks rise at time 0. all_registers also names the ringlet side for clk_core,
# through the ringlet clock mux that case analysis holds, so each pin counts only for the clocks that reach it.
# A pin that two clocks reach has no single latency and fails.
set latency [open $report_dir/latency.txt w]
set shared {}
puts $latency "# clock corner level sinks earliest_ns latest_ns mean_ns earliest_pin latest_pin"
puts $latency "# stages ringlet_port=$stage(ringlet_port) tonopah_mrb=$stage(tonopah_mrb) propagated=$propagated"
say ""
say "Clock latency at register and SRAM clock pins, midway between early and late"
say [format "  %-9s %-8s %6s %9s %9s %9s" clock level sinks earliest latest mean]
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set values {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set reaching [lmap other [get_property $pin clocks] { get_full_name $other }]
        if {$name ni $reaching} {
            continue
        }
        if {[llength $reaching] > 1} {
            lappend shared [get_full_name $pin]
            continue
        }
        set time [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
        set level [lindex [split [get_full_name $pin] /] 0]
        if {$level ni $copies} {
            set level top
        }
        dict lappend values $level [list $time [get_full_name $pin]]
        dict lappend values all [list $time [get_full_name $pin]]
    }
    foreach level [concat all top $copies] {
        if {![dict exists $values $level]} {
            continue
        }
        set sinks [dict get $values $level]
        if {!$propagated} {
            puts $latency "$name $corner $level [llength $sinks] ideal"
            say [format "  %-9s %-8s %6d  ideal" $name $level [llength $sinks]]
            continue
        }
        set sorted [lsort -real -index 0 $sinks]
        lassign [lindex $sorted 0] earliest earliest_pin
        lassign [lindex $sorted end] latest latest_pin
        set mean [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 0 }]] / [llength $sinks]}]
        puts $latency [format "%s %s %s %d %.4f %.4f %.4f %s %s" $name $corner $level [llength $sinks] \
            $earliest $latest $mean $earliest_pin $latest_pin]
        say [format "  %-9s %-8s %6d %9.3f %9.3f %9.3f" $name $level [llength $sinks] $earliest $latest $mean]
        set window($name,$level) [list $earliest $latest]
    }
}
close $latency
say ""
verdict [expr {[llength $shared] == 0}] "one clock at each sink" \
    "[llength [lsort -unique $shared]] register clock pins reached by more than one clock"

# Hold clk_core's sinks of both levels to one latency window
# Every clk_core register and SRAM clock pin of both levels must lie in one window at most 0.7 ns wide that ends
# by 5.1 ns. Each level can meet its own skew target and still miss this, which costs the switch paths the gap.
if {$mode eq "func"} {
    if {[info exists window(clk_core,all)]} {
        lassign $window(clk_core,all) earliest latest
        verdict [expr {$latest - $earliest <= 0.7 && $latest <= 5.1}] "clk_core latency window" \
            [format "%.3f to %.3f ns, %.3f ns wide (window 0.7 ns, ending by 5.1 ns)" $earliest $latest \
                 [expr {$latest - $earliest}]]
    } else {
        verdict 0 "clk_core latency window" "not measured, since the clocks are ideal"
    }
}

say ""
say "$misses of $verdicts checks failed"
close $summary
