# Abstract of a routed level, one corner a session

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).odb

# Read the functional constraints without the drivers, which a timing view would count into every arc
# The flow's own constraints also put the test clock on the clk_core pin, which would give the MAC inputs arcs
# against clk_core that no functional path has. A routed level is timed on its built tree.
set routed [expr {$::env(ABSTRACT_STAGE) eq "6_final"}]
set ::clock_tree_built $routed
set ::env(SDC_NO_DRIVERS) 1
read_sdc $::env(ABSTRACT_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/abstract_$::env(CORNERS).spef
    read_spef $::env(RESULTS_DIR)/abstract_$::env(CORNERS).spef
} else {
    estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# Write the timing view of this corner and the LEF
# The LEF grows the partition's own shapes into obstructions rather than closing each layer it uses, which
# would cover its TopMetal1 supply pins with an obstruction and leave the top no TopMetal1 tracks between them.
set corner $::env(CORNERS)
set design $::env(DESIGN_NAME)
write_timing_model -scene $corner -library_name ${design}_$corner $::env(ABSTRACT_DIR)/${design}_$corner.lib
write_abstract_lef -bloat_factor 10 $::env(ABSTRACT_DIR)/$design.lef
