# Partition abstract from the placed layout, one corner a session

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# Read the functional constraints without the drivers, which a timing view would count into every arc
# The flow's own constraints also put the test clock on the clk_core pin, which would give the MAC inputs arcs
# against clk_core that no functional path has.
set ::env(SDC_NO_DRIVERS) 1
read_sdc $::env(ABSTRACT_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
set design $::env(DESIGN_NAME)
write_timing_model -scene $corner -library_name ${design}_$corner $::env(ABSTRACT_DIR)/${design}_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$design.lef
