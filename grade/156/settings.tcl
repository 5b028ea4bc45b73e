# hinnoya_156, the 156.25 MHz speed grade: its differences from the 137 MHz chip's settings (flow/settings.tcl),
# which the flow and the constraints read when FLOW_GRADE names this file. Every value here sets over the 137 MHz
# value; a value derived from another one there is set again here.

# core clock 156.25 MHz; trig_clk (half the core clock), the crossings' bound and scan_out's bound follow it
set core_period 6.4
