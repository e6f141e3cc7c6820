# Synthesis of one level

proc setting { name { default "" } } {
    if { [info exists ::env($name)] && [string trim $::env($name)] ne "" } {
        return [string trim $::env($name)]
    }
    return $default
}

set top [setting SYNTH_TOP]
set output [setting SYNTH_OUTPUT]
file mkdir $output
puts "synthesis of $top into $output"

# Read the slow corner, macros last
set_thread_count [setting SYNTH_THREADS 1]
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_LIBS]
foreach lef [setting SYNTH_LEFS] {
    read_lef $lef
}

# Set ties, port buffers and design rules
lassign [setting SYNTH_TIEHI] tiehi_cell tiehi_pin
lassign [setting SYNTH_TIELO] tielo_cell tielo_pin
set_tie_cells -per_port -high [list $tiehi_cell $tiehi_pin] -low [list $tielo_cell $tielo_pin]
set_port_buffer [setting SYNTH_PORT_BUFFER]
set_design_rules -same_polarity -keep_tap_names

# Keep every register of the source, so that checks can pair them by name
set_register_policy keep
set_keep_registers

# Read the sources
set arguments [list -top $top -ignore_assertions]
foreach module [setting SYNTH_BLACKBOXES] {
    lappend arguments -blackbox $module
}
foreach parameter [setting SYNTH_PARAMETERS] {
    lappend arguments -parameter $parameter
}
read_rtl {*}$arguments {*}[setting SYNTH_FILES]
link_design

# Keep the clock gates and clock muxes of the source as they are
set clock_cells {}
foreach cell [get_cells -hierarchical *] {
    if { [get_property $cell ref_name] in [setting SYNTH_CLOCK_CELLS] } {
        lappend clock_cells $cell
    }
}
puts "keeping [llength $clock_cells] clock gates and clock muxes"
if { [llength $clock_cells] > 0 } {
    set_dont_touch $clock_cells
}

# Read the constraints
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# Build the netlist
synthesize
write_netlist $output/$top.v

# Write the reports
report_results > $output/results.txt
report_cell_usage > $output/cells.txt
report_design_area > $output/area.txt
report_checks -path_count 20 > $output/paths.txt
report_estimate > $output/estimate.txt
