# test straps
# test_mode puts every register on clk through the test clock muxes and bypasses the reset synchronizers,
# and the tester holds scan_en low for the capture cycle, in which every register and clock gate takes its
# functional input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# capture clock
create_clock -name clk -period 40.0 [get_ports clk]
create_generated_clock -name trig_clk -source [get_ports clk] -edges {2 4 6} [get_ports trig_clk]

source [file join [file dirname [info script]] common.sdc]

# tester strobes
set tester_inputs [get_ports {rst_n scan_in[*] trace_ctl[*] trace_data[*] ring_in ring_in_frame}]
set_input_delay -clock clk -max 16.0 $tester_inputs
set_input_delay -clock clk -min 2.0 $tester_inputs
set tester_outputs [get_ports {scan_out[*] ring_out ring_out_frame trig_out[*]}]
set_output_delay -clock clk -max 20.0 $tester_outputs
set_output_delay -clock clk -min 0.0 $tester_outputs
