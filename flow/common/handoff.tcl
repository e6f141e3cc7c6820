# Hand-off views of a routed level

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

if {![info exists ::env(HANDOFF_MODE_SDC)]} {
    # Extract the final layout with the platform's rules
    # The platform has one set of rules and no corners, so this one extraction serves the slow and fast corners.
    source $::env(PLATFORM_DIR)/setRC.tcl
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(HANDOFF_SPEF)
} else {
    # Resolve one mode's constraints at one corner on the built tree
    # The port budgets name the register nearest the mean clock arrival, which moves with the corner, so each
    # corner is resolved in a session of its own. The written file needs no other source.
    read_spef $::env(HANDOFF_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_MODE_SDC)
    write_sdc $::env(HANDOFF_SDC)
}
