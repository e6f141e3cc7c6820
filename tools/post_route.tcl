# After detailed routing

# Repair setup and hold on extracted parasitics, against the built tree's port budgets
# Hold aims 0.08 ns above zero, since sign-off extracts afresh with its fast corner's rules and read up to 0.05 ns
# less hold slack at ports than the flow on the first routed build.
source $::env(REREAD_CONSTRAINTS_TCL)
reread_constraints $::env(FLOW_SDC_FILE)
repair_routed_timing -setup_margin 0.02 -hold_margin 0.08 \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
