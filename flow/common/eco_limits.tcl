# Design-rule limits of the routed layout

# Resistance of each cut layer as the technology LEF states it
# The platform's wire settings put the vias at a tenth of that, and sign-off extracts with the LEF's values.
proc eco_cut_resistances {} {
    set stream [open $::env(TECH_LEF)]
    set text [read $stream]
    close $stream
    set resistances {}
    foreach {whole name body} [regexp -all -inline -lineanchor {^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\M} $text] {
        if {[regexp -lineanchor {^\s*TYPE\s+CUT\s*;} $body] \
                && [regexp -lineanchor {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $body -> ohms]} {
            dict set resistances $name $ohms
        }
    }
    return $resistances
}

# Read each corner from a parasitics file of its own
# Sign-off extracts once with the kit's nominal rules and the LEF's via resistances, and reads the slow corner
# with 12% more wire capacitance and the typical corner as extracted.
proc eco_read_parasitics {} {
    set folder $::env(RESULTS_DIR)
    set tech [ord::get_db_tech]
    set held {}
    dict for {name ohms} [eco_cut_resistances] {
        set layer [$tech findLayer $name]
        if {$layer ne "NULL"} {
            dict set held $name [$layer getResistance]
            $layer setResistance $ohms
        }
    }
    catch {define_process_corner -ext_model_index 0 X}
    extract_parasitics -ext_model_file $::env(ECO_RULES)
    write_spef $folder/eco_slow.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $folder/eco_nominal.spef
    dict for {name ohms} $held {
        [$tech findLayer $name] setResistance $ohms
    }
    read_spef -corner slow $folder/eco_slow.spef
    foreach corner $::env(CORNERS) {
        if {$corner ne "slow"} {
            read_spef -corner $corner $folder/eco_nominal.spef
        }
    }
}

# Read the rows of a violator report as {check pin limit value}
# A row that the pattern does not take stops the stage, since a pin left out would pass unseen.
proc eco_read_violators {file} {
    set rows {}
    set check {}
    set stream [open $file]
    foreach line [split [read $stream] \n] {
        if {[regexp {^max (slew|capacitance|fanout)$} $line -> check]} {
            continue
        }
        if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> pin limit value]} {
            if {$check eq {}} {
                close $stream
                error "eco: violator row before its heading in $file: $line"
            }
            lappend rows [list $check $pin $limit $value]
        } elseif {[string match *VIOLATED* $line]} {
            close $stream
            error "eco: unread violator row in $file: $line"
        }
    }
    close $stream
    return $rows
}

# Find every pin over a limit: slew, capacitance and fanout at the slow corner, and register clock pins over the
# clock slew limit at the typical corner
# Data slews are held ECO_SLEW_AIM below the limit and clock pins ECO_CLOCK_SLEW_AIM, because the change's
# extraction and sign-off's differ by a few percent. Rows are {check corner pin limit value}.
proc eco_limit_targets {tag} {
    set folder $::env(RESULTS_DIR)
    set targets {}

    set_max_transition $::env(ECO_SLEW_AIM) [current_design]
    set_max_transition -clock_path $::env(ECO_SLEW_AIM) [all_clocks]
    set_max_transition -data_path $::env(ECO_SLEW_AIM) [all_clocks]
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4 -scenes slow > $folder/eco_${tag}_slow.rpt
    foreach row [eco_read_violators $folder/eco_${tag}_slow.rpt] {
        lassign $row check pin limit value
        lappend targets [list $check slow $pin $limit $value]
    }

    set_max_transition -clock_path $::env(ECO_CLOCK_SLEW_AIM) [all_clocks]
    report_check_types -max_slew -violators -digits 4 -scenes typ > $folder/eco_${tag}_typ.rpt
    foreach row [eco_read_violators $folder/eco_${tag}_typ.rpt] {
        lassign $row check pin limit value
        set sta_pin [get_pins -quiet $pin]
        if {$sta_pin ne {} && [get_property $sta_pin is_register_clock]} {
            lappend targets [list clock typ $pin $limit $value]
        }
    }
    return $targets
}

# Print the targets with their figures
proc eco_print_targets {title targets} {
    puts "eco: $title: [llength $targets] pins"
    foreach target $targets {
        lassign $target check corner pin limit value
        puts [format "eco:   %-11s %-4s %-60s %8.3f (aim %.3f)" $check $corner $pin $value $limit]
    }
}

# Driver of the net on a pin: an instance pin, a port, or {} for a pin that drives nothing
proc eco_driver {pin} {
    set sta_pin [get_pins -quiet $pin]
    if {$sta_pin eq {}} {
        return [list port $pin]
    }
    if {[get_property $sta_pin direction] eq "output"} {
        return [list pin $sta_pin]
    }
    set net [get_nets -quiet -of_objects $sta_pin]
    if {$net eq {}} {
        return {}
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$drivers ne {}} {
        return [list pin [lindex $drivers 0]]
    }
    set ports [get_ports -quiet -of_objects $net]
    if {$ports ne {}} {
        return [list port [get_full_name [lindex $ports 0]]]
    }
    return {}
}

# Larger cells of the same function, smallest first, as {cell drive}
proc eco_larger_cells {cell_name} {
    if {![regexp {^(.*)_([0-9]+)$} $cell_name -> base drive]} {
        return {}
    }
    set cells {}
    foreach lib_cell [get_lib_cells -quiet ${base}_*] {
        set name [get_name $lib_cell]
        if {![regexp "^[string map {. \\.} $base]_(\[0-9\]+)\$" $name -> other_drive] || $other_drive <= $drive} {
            continue
        }
        if {[lsearch -exact $::env(DONT_USE_CELLS) $name] >= 0} {
            continue
        }
        lappend cells [list $name $other_drive]
    }
    return [lsort -integer -index 1 $cells]
}

# Location of an instance pin's cell in microns
proc eco_location {sta_pin} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set inst [$block findInst [get_full_name [get_cells -of_objects $sta_pin]]]
    lassign [$inst getLocation] x y

    # Take a macro's pin where it lies, since the macro's origin can be hundreds of microns away
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm [get_property $sta_pin lib_pin_name]]
        if {$iterm ne "NULL"} {
            lassign [$iterm getAvgXY] found pin_x pin_y
            if {$found} {
                set x $pin_x
                set y $pin_y
            }
        }
    }
    return [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]]
}

# Mend each target at its driver: a larger cell where one gives the needed drive, else a buffer
# A slew or load over its aim asks for the drive to grow by the ratio of the figure to the aim, with a fifth more
# for the wire. A driver that cannot grow (a port, a macro, a held cell or the largest of its kind) gets a buffer
# halfway to each load pin over its aim, or behind it for a load over its limit, and a net over the fanout limit
# hands half of its loads to a buffer at their centre.
proc eco_mend_targets {targets round} {
    set block [ord::get_db_block]
    set groups [dict create]
    foreach target $targets {
        lassign $target check corner pin limit value
        set driver [eco_driver $pin]
        if {$driver eq {}} {
            puts "eco: $pin has no driver"
            continue
        }
        lassign $driver kind object
        set key [expr {$kind eq "pin" ? [get_full_name [get_cells -of_objects $object]] : "port $object"}]
        set factor [expr {$check eq "fanout" ? 1.0 : 1.2 * $value / $limit}]
        if {![dict exists $groups $key]} {
            dict set groups $key [dict create kind $kind driver $object factor 1.0 pins {}]
        }
        dict set groups $key factor [expr {max([dict get $groups $key factor], $factor)}]
        dict set groups $key pins [linsert [dict get $groups $key pins] end [list $check $pin]]
    }

    set resized 0
    set inserted 0
    dict for {key group} $groups {
        set checks [lsort -unique [lmap entry [dict get $group pins] {lindex $entry 0}]]

        # Larger driver
        if {[dict get $group kind] eq "pin" && $checks ne "fanout"} {
            set db_inst [$block findInst $key]
            set cell_name [[$db_inst getMaster] getName]
            set choice {}
            if {![$db_inst isDoNotTouch] && ![[$db_inst getMaster] isBlock] && [regexp {_([0-9]+)$} $cell_name -> drive]} {
                foreach candidate [eco_larger_cells $cell_name] {
                    lassign $candidate choice candidate_drive
                    if {$candidate_drive >= $drive * [dict get $group factor]} {
                        break
                    }
                }
            }
            if {$choice ne {} && [regexp {_([0-9]+)$} $choice -> chosen_drive] \
                    && $chosen_drive >= $drive * min(2.0, [dict get $group factor])} {
                replace_cell $key $choice
                puts [format "eco: %s %s -> %s (%.2f times the drive asked)" $key $cell_name $choice \
                    [dict get $group factor]]
                incr resized
                continue
            }
        }

        # A buffer at a port that drives the net, since the chip's own driver stands behind the pin
        # A buffer in front of each load would still hang on the port's whole wire.
        if {[dict get $group kind] eq "port"} {
            set port [dict get $group driver]
            set bterm [$block findBTerm $port]
            set net [get_nets -of_objects [get_ports $port]]
            if {$bterm ne "NULL" && $net ne {}} {
                set unit [$block getDbUnitsPerMicron]
                set port_box [$bterm getBBox]
                set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
                set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
                set checks_of_port [lmap entry [dict get $group pins] {lindex $entry 0}]
                set buffer_cell [expr {"clock" in $checks_of_port ? $::env(ECO_CLOCK_BUFFER) : $::env(ECO_BUFFER)}]

                # Free held loads, such as a clock mux, for the move to the buffer's net, and hold them again after
                set held {}
                foreach iterm [[$bterm getNet] getITerms] {
                    if {[[$iterm getInst] isDoNotTouch]} {
                        lappend held [$iterm getInst]
                        [$iterm getInst] setDoNotTouch 0
                    }
                }
                insert_buffer -buffer_cell $buffer_cell -net $net \
                    -location [list [expr {$port_x / double($unit)}] [expr {$port_y / double($unit)}]] \
                    -buffer_name eco_limit_${round}_$inserted -net_name eco_limit_net_${round}_$inserted
                foreach inst $held {
                    $inst setDoNotTouch 1
                }
                puts "eco: $buffer_cell behind port $port takes its loads"
                incr inserted
                continue
            }
        }

        # Buffers where the driver cannot grow
        foreach entry [dict get $group pins] {
            lassign $entry check pin
            set sta_pin [get_pins -quiet $pin]
            set name eco_limit_${round}_$inserted
            set net_name eco_limit_net_${round}_$inserted
            if {$check eq "fanout"} {
                set net [get_nets -of_objects $sta_pin]
                set loads [lsort -real -index 1 [lmap load [get_pins -of_objects $net -filter "direction==input"] \
                    {list $load [lindex [eco_location $load] 0]}]]
                set moved [lmap entry [lrange $loads [expr {[llength $loads] / 2}] end] {lindex $entry 0}]
                set x 0.0
                set y 0.0
                foreach load $moved {
                    lassign [eco_location $load] load_x load_y
                    set x [expr {$x + $load_x / [llength $moved]}]
                    set y [expr {$y + $load_y / [llength $moved]}]
                }
                insert_buffer -buffer_cell $::env(ECO_BUFFER) -load_pins $moved -location [list $x $y] \
                    -buffer_name $name -net_name $net_name
                puts "eco: $::env(ECO_BUFFER) takes [llength $moved] loads of $pin (fanout)"
            } elseif {$sta_pin ne {} && [get_property $sta_pin direction] eq "input"
                    && [[$block findInst [get_full_name [get_cells -of_objects $sta_pin]]] isDoNotTouch]
                    && [get_property $sta_pin lib_pin_name] ne "SCE"} {
                # A held cell, such as a latch word's clock gate, takes no buffer in front of its pin
                puts "eco: $pin ($check) is on a held cell, left to the report"
                continue
            } elseif {$sta_pin ne {} && [get_property $sta_pin direction] eq "input"} {
                # Halfway along the wire, since a long wire's far half is what slows the edge
                lassign [eco_location $sta_pin] x y
                if {[dict get $group kind] eq "pin"} {
                    lassign [eco_location [dict get $group driver]] driver_x driver_y
                    set x [expr {($x + $driver_x) / 2.0}]
                    set y [expr {($y + $driver_y) / 2.0}]
                }

                # Free a held clock gate for the buffer in front of its test enable, which is static in
                # the functional mode, and hold it again after
                set load_inst [$block findInst [get_full_name [get_cells -of_objects $sta_pin]]]
                set held [$load_inst isDoNotTouch]
                if {$held} {
                    $load_inst setDoNotTouch 0
                }
                set buffer_cell [expr {$check eq "clock" ? $::env(ECO_CLOCK_BUFFER) : $::env(ECO_BUFFER)}]
                insert_buffer -buffer_cell $buffer_cell -load_pins [list $sta_pin] -location [list $x $y] \
                    -buffer_name $name -net_name $net_name
                if {$held} {
                    $load_inst setDoNotTouch 1
                }
                puts [format "eco: %s in front of %s (%s) at %.1f %.1f" $buffer_cell $pin $check $x $y]
            } elseif {$sta_pin ne {}} {
                set net [get_nets -of_objects $sta_pin]
                insert_buffer -buffer_cell $::env(ECO_BUFFER) -net $net -location [eco_location $sta_pin] \
                    -buffer_name $name -net_name $net_name
                puts "eco: $::env(ECO_BUFFER) behind $pin ($check)"
            } else {
                puts "eco: port $pin ($check) left to the report"
                continue
            }
            incr inserted
        }
    }
    puts "eco: round $round: $resized drivers resized, $inserted buffers inserted"
    return [expr {$resized + $inserted}]
}

# Report setup and hold at each corner
proc eco_report_slack {tag} {
    foreach corner $::env(CORNERS) {
        puts [format "eco: %s %s setup %.3f ns hold %.3f ns" $tag $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
}

# Find the setup misses left on the slow wires, as {instance {cell endpoints}}
# The repair judges input ports against the register that the constraints pick as the clock's mean arrival, and
# after the hold repair on the top it no longer saw the scan inputs' long spine wires that the full extraction
# reads as misses. For the worst path into each missing endpoint, the cell with the longest delay from its input to
# its output is taken, where it has a larger size: on the scan wires that is the last inverter, which drives the
# partition's pin and its long internal wire.
proc eco_setup_targets {} {
    set block [ord::get_db_block]
    set targets [dict create]
    set paths [find_timing_paths -path_delay max -group_path_count $::env(ECO_SETUP_PATHS) -endpoint_path_count 1 \
        -slack_max $::env(ECO_SETUP_SLACK) -sort_by_slack]
    foreach path $paths {
        set endpoint [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        set points [get_property $path points]
        set chosen {}
        set longest 0.0
        for {set i 1} {$i < [llength $points] - 1} {incr i} {
            set pin [get_property [lindex $points $i] pin]
            if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
                continue
            }
            set name [get_full_name [get_cells -of_objects $pin]]
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
                continue
            }
            set cell [[$inst getMaster] getName]
            if {[eco_larger_cells $cell] eq {}} {
                continue
            }
            set stage [expr {[get_property [lindex $points $i] arrival] - [get_property [lindex $points $i-1] arrival]}]
            if {$stage > $longest} {
                set longest $stage
                set chosen [list $name $cell]
            }
        }
        if {$chosen eq {}} {
            puts [format "eco: setup %-60s %8.3f ns, no cell to size" $endpoint $slack]
            continue
        }
        lassign $chosen name cell
        puts [format "eco: setup %-60s %8.3f ns, cell %s (%s) %.3f ns" $endpoint $slack $name $cell $longest]
        dict set targets $name $cell
    }
    return $targets
}

# Size each chosen cell up to at least twice its drive, or to the largest of its kind
proc eco_mend_setup {targets round} {
    set resized 0
    dict for {name cell} $targets {
        regexp {_([0-9]+)$} $cell -> drive
        set choice {}
        foreach candidate [eco_larger_cells $cell] {
            lassign $candidate choice candidate_drive
            if {$candidate_drive >= 2 * $drive} {
                break
            }
        }
        replace_cell $name $choice
        puts "eco: setup round $round: $name $cell -> $choice"
        incr resized
    }
    puts "eco: setup round $round: $resized cells sized up"
    return $resized
}

# Instance that drives a net, or NULL
proc eco_net_driver_inst {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Find each synchronizer first stage that scan stitching left last before a lockup latch
# There its output also drives the latch, which scan_en does not block, and the crossing check takes that for a
# second load of the first stage. The stage trades places in its chain with the nearest flop before it that is no
# first stage; no lockup latch lies between them, so both are on the same clock. Each move is {stage middle flop
# latch}, with the first stages between the two, in chain order, as middle.
proc eco_scan_sync_moves {} {
    set moves {}
    foreach latch [[ord::get_db_block] getInsts] {
        if {![string match scan_lockup_* [$latch getName]] || [$latch findITerm D] eq "NULL"} {
            continue
        }
        set stage [eco_net_driver_inst [[$latch findITerm D] getNet]]
        if {$stage eq "NULL" || ![string match *sync_stage1* [$stage getName]]} {
            continue
        }
        set middle {}
        set flop [eco_net_driver_inst [[$stage findITerm SCD] getNet]]
        while {$flop ne "NULL" && [regexp {^sg13g2_sdf} [[$flop getMaster] getName]] && [string match *sync_stage1* [$flop getName]]} {
            set middle [linsert $middle 0 $flop]
            set flop [eco_net_driver_inst [[$flop findITerm SCD] getNet]]
        }
        if {$flop eq "NULL" || ![regexp {^sg13g2_sdf} [[$flop getMaster] getName]]} {
            error "eco: [$stage getName] drives [$latch getName], and no flop before it in its chain can take its place"
        }
        puts "eco: scan order: [$stage getName] trades places with [$flop getName] before [$latch getName]"
        lappend moves [list $stage $middle $flop $latch]
    }
    return $moves
}

# Make each move: ... -> flop -> middle -> stage -> latch becomes ... -> stage -> middle -> flop -> latch
proc eco_scan_sync_apply {moves} {
    foreach move $moves {
        lassign $move stage middle flop latch
        set order [concat [list $stage] $middle [list $flop]]
        set previous [[$flop findITerm SCD] getNet]
        set links {}
        foreach inst $order {
            lappend links [$inst findITerm SCD] $previous
            set previous [[$inst findITerm Q] getNet]
        }
        lappend links [$latch findITerm D] $previous
        foreach {iterm net} $links {
            $iterm disconnect
            $iterm connect $net
        }
    }
}
