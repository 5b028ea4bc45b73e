# core clock: 7.299 ns on the 137 MHz chip; a speed grade's settings file, named by FLOW_GRADE, sets its own
# core_period, and trig_clk, the crossings and scan_out follow it
set core_period 7.299
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
    source $::env(FLOW_GRADE)
}
create_clock -name clk -period $core_period [get_ports clk]

# trace port
create_clock -name trace_clk -period 10.0 [get_ports trace_clk]
set trace_inputs [get_ports {trace_ctl[*] trace_data[*]}]
set_input_delay -clock trace_clk -max 4.5 $trace_inputs
set_input_delay -clock trace_clk -min 1.0 $trace_inputs

# register ring
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set ring_inputs [get_ports {ring_in ring_in_frame}]
set_input_delay -clock ring_clk -max 16.0 $ring_inputs
set_input_delay -clock ring_clk -min 2.0 $ring_inputs
set ring_outputs [get_ports {ring_out ring_out_frame}]
set_output_delay -clock ring_clk -max 20.0 $ring_outputs
set_output_delay -clock ring_clk -min 0.0 $ring_outputs

# trigger port
create_generated_clock -name trig_clk -source [get_ports clk] -edges {2 4 6} [get_ports trig_clk]
set trigger_outputs [get_ports {trig_out[*]}]
set_output_delay -clock trig_clk -max 6.5 $trigger_outputs
set_output_delay -clock trig_clk -min 0.0 $trigger_outputs
# trig_out loads only at the clk edge that ends a trig_phase cycle, which the assertion on trig_out in trigger_unit
# checks, so a change has 1.5 core cycles to reach the rising edge of trig_clk and stays until half a cycle after it
set_multicycle_path 2 -setup -start -from [get_clocks clk] -to $trigger_outputs
set_multicycle_path 1 -hold -start -from [get_clocks clk] -to $trigger_outputs

source [file join [file dirname [info script]] common.sdc]

# test clock muxes
# test_mode holds each mux's select, but a timer that still counts the select's slew into the late edge at the mux
# output gives trace_clk and ring_clk a slower clock than the layout has
set_disable_timing -from S -to X [get_cells {u_core.u_clock_reset.u_trace_clock_mux.u_cell u_core.u_clock_reset.u_ring_clock_mux.u_cell}]

# chip reset
# rst_n is asynchronous and meets only reset synchronizers, so its paths are bounded and hold is left to them
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# crossings
# the event FIFO pointers, the trace link reset and the ring handshake pass through two-flop synchronizers, and the
# words and commands they qualify are held still, so each path is bounded by one core period and hold is left out
set_max_delay $core_period -ignore_clock_latency -from [get_clocks trace_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks trace_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks trace_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks trace_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# scan output
# outside scan mode scan_out repeats the last register of its chain and nothing on the board reads it,
# so it is bounded like an asynchronous pin
set_max_delay $core_period -ignore_clock_latency -to [get_ports {scan_out[*]}]

# violation log read
# the derivative's 2,048-word log gives A_DOUT 9.05 ns after A_CLK at the slow corner, more than a period, so
# rdata takes it at the second edge after a read and the log is never accessed on consecutive edges, as the
# assertions access_spacing and dout_capture in sram_2048x64 check. only the derivative's settings file sets
# log_read_multicycle, and scan and capture, which do not read this file, keep the path in one 40 ns cycle
if {[info exists log_read_multicycle] && $log_read_multicycle} {
    set log_dout [get_pins {u_core.u_trigger_unit.u_log.u_macro/A_DOUT[*]}]
    set_multicycle_path 2 -setup -through $log_dout
    set_multicycle_path 1 -hold -through $log_dout
}
