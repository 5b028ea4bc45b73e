# Hinnoya-RTA chip with a 2,048-word violation log: the specification's limits
# the 137 MHz chip's clocks, ports, modes and targets; the die follows from the larger log at 53% utilization
kind = "block"
kit = "ihp-sg13g2"

# about 32,000 cells planned; synthesis settings alone move the count by half
cells = 64000

[limits]
# 2% per rail at 1.25 times the power-virus power, so 1.6% at the virus power itself
ir_drop_pct = 1.6

[routing]
# signals and clocks on Metal1 to Metal5; TopMetal1 and TopMetal2 carry the grid
top_layer = "Metal5"

[decks]
# a filled chip
density = true

# slow 1.08 V 125 C for setup, fast for hold
[[corner]]
name = "slow_1p08V_125C"

[[corner]]
name = "typ_1p20V_25C"

[[corner]]
name = "fast_1p32V_m40C"

[timing]
# a crossing or an asynchronous input is bounded by one core clock period
max_delay_ns = 7.299

# scan shift and capture at 25 MHz: every register runs on clk through the test clock muxes
[[timing.clock]]
name = "trig_clk"
modes = ["scan", "capture"]
period_ns = 80.0
uncertainty_ns = [0.05, 0.22]
optional = true

[[timing.clock]]
name = "*"
modes = ["scan", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# the capture cycle (scan_en low in test mode) is a mode of its own, so that its hold is timed
[[timing.clock]]
name = "clk"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# functional and MBIST at speed
[[timing.clock]]
name = "trig_clk"
modes = ["func", "mbist"]
period_ns = 14.598
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "trace_clk"
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["func", "mbist"]
period_ns = 7.299
uncertainty_ns = [0.05, 0.22]

# scan shift and capture: the tester strobes every pin with the ring's board timing at 25 MHz
[[timing.port]]
name = "*"
modes = ["scan", "capture"]
input_ns = [2.0, 16.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_IOPadOut16mA"
load_ff = 10000

# trace port: forwarded 100 MHz clock
[[timing.port]]
name = "trace_*"
modes = ["func", "mbist"]
input_ns = [1.0, 4.5]
driver = "sg13g2_IOPadOut16mA"

# register ring: system synchronous at 25 MHz
[[timing.port]]
name = "ring_*"
modes = ["func", "mbist"]
input_ns = [2.0, 16.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_IOPadOut16mA"
load_ff = 10000

# trigger port: forwarded at half the core clock
[[timing.port]]
name = "trig_*"
modes = ["func", "mbist"]
output_ns = [0.0, 6.5]
load_ff = 10000

# every other pin: board driver and load; its timing is a budget above or a bound on an asynchronous pin
[[timing.port]]
name = "*"
driver = "sg13g2_IOPadOut16mA"
load_ff = 10000

# throughput: one event every two core cycles over a drain of at least 1,000 events
[[goal]]
figure = "bench_merge_cycles_per_event"
max = 2.01

# the port's peak rate is sustained with no event dropped
[[goal]]
figure = "bench_workload_dropped"
max = 0
