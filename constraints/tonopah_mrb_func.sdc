# Tonopah-MRB functional mode

# Hold the scan controls off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

set constraints [file dirname [info script]]
source [file join $constraints tonopah_mrb_common.sdc]
source [file join $constraints tonopah_mrb_clocks.sdc]
