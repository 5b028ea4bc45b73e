# hinnoya_156, the 156.25 MHz speed grade on new masks: the same die, pad ring and pin-out as the 137 MHz chip,
# with a copy of rtl/ synthesized in full and built by the same flow with grade/156/settings.tcl
include = "signoff/hinnoya_156.limits.toml"
name = "hinnoya_156"
design = "grade/156/design.json"

[vars]
workload = "test=virus"
layout = "build/grade/156/final"

[files]
synth = "build/grade/156/synth/hinnoya_chip.v"
def = "$layout/hinnoya_chip.def"
gds = "$layout/hinnoya_chip.gds"

# the kit's cells and its pads
[platform]
lef = [
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]

# pad views at each corner's core supply
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# memories
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# modes, each with the grade's settings, from which the constraints read its period
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { FLOW_GRADE = "grade/156/settings.tcl" }

[[mode]]
name = "scan"
sdc = ["constraints/scan.sdc"]
vars = { FLOW_GRADE = "grade/156/settings.tcl" }

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]
vars = { FLOW_GRADE = "grade/156/settings.tcl" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { FLOW_GRADE = "grade/156/settings.tcl" }

# board loads on the output pads
[[timing.macro_pin]]
name = ["u_pad_ring_out/pad", "u_pad_ring_out_frame/pad", "u_pad_trig_clk/pad", "u_pad_trig_out_*/pad", "u_pad_scan_out_*/pad"]
reason = "the board load of 10 pF lies above the pad's Liberty limit of about 2 pF, though within its delay tables"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and scan_out is tied low until then"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the shift data where a chain passes from one clock tree to the next"

# event FIFO between trace_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_event_cdc.wr_gray"]
reason = "write pointer in Gray code, so one bit changes for each word"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_event_cdc.rd_gray"]
reason = "read pointer in Gray code, so one bit changes for each word"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_event_cdc.g_entry*"]
reason = "a FIFO word is read only after the write pointer that covers it has passed its synchronizer"

# trace link reset
[[crossing]]
scheme = "reset"
from = ["u_core.u_clock_reset.link_rst_q"]
modes = ["func", "mbist"]
reason = "the link reset is asserted at once on trace_clk and released through the trace reset synchronizer"

# ring handshake between ring_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring_node.req_q"]
reason = "four-phase request, held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_reg_block.ack_q"]
reason = "four-phase acknowledge, held until the request falls"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring_node.write_q", "u_core.u_ring_node.addr_q", "u_core.u_ring_node.wdata_q"]
reason = "the command is held still from the rise of req until ack rises"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_reg_block.accepted_q", "u_core.u_reg_block.rdata_q"]
reason = "the response is held still from the rise of ack until req falls"

# chip reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "rst_n is asserted asynchronously and released through a reset synchronizer in each domain"

# power of the virus run over its steady window, fed at the supply pins that stand on the twelve core supply pads
[power]
workload = "$workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

# the grade's own checks, each seen to fail on a damaged copy
[[fault]]
name = "bist_clock_buffered"
build = "env FAULT_DEF=build/grade/156/final/hinnoya_chip.def FAULT_OUT=build/grade/156/final/hinnoya_chip.def openroad -no_splash -no_init -exit tests/faults/bist_clock_buffer.tcl"
command = "make clock-report CLOCK_SECTIONS=memories CLOCK_MODES=mbist CLOCK_CORNERS=slow FLOW_GRADE=grade/156/settings.tcl CLOCK_DEF=build/grade/156/final/hinnoya_chip.def CHECKS=build/checks-clk/bist_clock"
says = "macros with A_BIST_CLK unclocked or more than 0.020 ns from A_CLK"
needs = ["build/grade/156/final/hinnoya_chip.def", "build/grade/156/final/hinnoya_chip_slow.spef"]

# the functional view as it was written before the grade's settings were resolved in it, which a user without
# FLOW_GRADE times at 7.299 ns
[[fault]]
name = "view_sdc_grade_settings_sourced"
build = '''perl -0pi -e 's/# grade or derivative settings\nset core_period 6.4\n/if {[info exists ::env(FLOW_GRADE)] && \$::env(FLOW_GRADE) ne ""} {\n    source \$::env(FLOW_GRADE)\n}\n/' build/grade/156/views/hinnoya_chip_func.sdc'''
command = "make view-sdc BUILD=build/grade/156 FLOW_GRADE=grade/156/settings.tcl VIEW_FINAL=build/grade/156/final/hinnoya_chip VIEWS=build/grade/156/views VIEW_CHECKS=build/checks-view-fault VIEW_MODES=func"
says = "FAIL clocks: missing from the view"
needs = ["build/grade/156/final/hinnoya_chip.odb"]
