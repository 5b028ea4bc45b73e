# test straps
# the board ties test_mode, scan_en and scan_in low outside test
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_in[*]}]

# memory self-test idle
# mbist_ctrl holds every macro's BIST request low outside a test, and the mbist mode times these ports
set_case_analysis 0 [get_pins *u_macro/A_BIST_MEN]

source [file join [file dirname [info script]] functional.sdc]
