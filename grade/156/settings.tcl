# hinnoya_156, the 156.25 MHz speed grade: its differences from the 137 MHz chip's settings (flow/settings.tcl),
# which the flow and the constraints read when FLOW_GRADE names this file. Every value here sets over the 137 MHz
# value; a value derived from another one there is set again here.

# core clock 156.25 MHz; trig_clk (half the core clock), the crossings' bound and scan_out's bound follow it
set core_period 6.4

# floorplan
# the tables' channels carry their macros' pins out at both ends, and at 90 um the east end of the channel under
# table_b still took one track more than it had
set table_channel_height 100.0

# power grid
# a full-width via stack from each rail to a 10 um TopMetal1 strap blocks about 20 vertical tracks of Metal2 to
# Metal5 under every strap, and at 6.4 ns the merge band and the tables' east ends overflowed there at global route
set rail_via_options {-max_columns 4}
# with the straps at their 137 MHz places one stood 53 um inside the tables' east end, across the channels' mouths;
# shifted by 110 um, every strap stands at least 57 um from either end of the tables
set main_strap_shift 110.0

# clock tree
# the 256x48 macro's read takes 5.56 ns of the 6.4 ns period at the slow corner with the derate, which leaves
# about 0.17 ns with A_CLK and its A_DOUT registers clocked together, and the tree gave some A_CLK 0.2 ns after
# those registers
set macro_clock_lead 0.05
# the tree builder gave a level-one branch an sg13g2_buf_4, which put half of the registers 0.2 ns behind the rest
set clock_branch_buffer sg13g2_buf_16

# eco
# at 6.4 ns the last setup misses put 26 registers behind a clock buffer each, and those set the late end of a
# 0.692 ns spread over every sink
set skew_buffer_delay 0.15
