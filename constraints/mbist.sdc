# test straps
# the board ties test_mode, scan_en and scan_in low outside test
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_in[*]}]

source [file join [file dirname [info script]] functional.sdc]
