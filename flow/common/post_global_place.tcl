# After global placement

# Place bank clock gates, then stitch the scan chains by location
source $::env(BANK_GATES_TCL)
source $::env(SCAN_STITCH_TCL)
