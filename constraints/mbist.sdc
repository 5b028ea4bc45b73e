# test straps
# test_mode and scan_en are tied low on the board outside test
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] functional.sdc]
