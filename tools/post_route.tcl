# After detailed routing

# Repair setup and hold on extracted parasitics, against the built tree's port budgets
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
repair_routed_timing -setup_margin 0.02 -hold_margin 0.03 \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
