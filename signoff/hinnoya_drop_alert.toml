# release 1.3, the drop alert: the frozen design, release 1.2, with spare cells joined in its metal layers by
# eco/drop_alert (make eco). The same locked limits; the RTL is the patched copy, on which the locked bench runs
include = "signoff/hinnoya.limits.toml"
name = "hinnoya_drop_alert"
design = "eco/drop_alert/design.json"

[vars]
workload = "test=virus"
layout = "build/eco/drop_alert/final"

[files]
synth = "build/eco/drop_alert/synth/hinnoya_chip.v"
def = "$layout/hinnoya_chip.def"
gds = "$layout/hinnoya_chip.gds"

# the frozen design's final layout, whose base masks the revision keeps
[frozen]
start = "build/flow/final/hinnoya_chip.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
reason = "release 1.3 changes only Metal1 to TopMetal2, their vias and fill, so the base masks of release 1.2 stay"

# the revision's own targets: no cell of the frozen design added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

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

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/scan.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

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

# the drop alert, each planted error (a change of the revision's RTL patch) caught by one of its directed cases
[[fault]]
name = "drop_alert_ignored"
patch = "eco/drop_alert/tests/faults/drop_alert_ignored.patch"
command = "make case-drop-alert-rate"
says = "with CTRL 0x2: high samples of trig_out[7] is"

[[fault]]
name = "drop_trigger_enable_ignored"
patch = "eco/drop_alert/tests/faults/drop_trigger_enable_ignored.patch"
command = "make case-drop-alert-rate"
says = "with CTRL 0x4: high samples of trig_out[7] is"

[[fault]]
name = "drop_alert_pin6"
patch = "eco/drop_alert/tests/faults/drop_alert_pin6.patch"
command = "make case-drop-alert-rate"
says = "high samples of trig_out[6] is"

[[fault]]
name = "drop_request_kept"
patch = "eco/drop_alert/tests/faults/drop_request_kept.patch"
command = "make case-drop-alert-capture"
says = "high samples on every pin after the reset"

[[fault]]
name = "drop_alert_sampled_late"
patch = "eco/drop_alert/tests/faults/drop_alert_sampled_late.patch"
command = "make case-drop-alert-write"
says = "write edge +1 from the drop pulse: high samples of trig_out[7] is"

[[fault]]
name = "drop_alert_saturated_gated"
patch = "eco/drop_alert/tests/faults/drop_alert_saturated_gated.patch"
command = "make case-drop-alert-saturated"
says = "through the top: high samples of trig_out[7] is"

# the revision's masks, with one logic cell of its GDS moved by a site
[[fault]]
name = "mask_cell_moved"
build = "klayout -zz -rd gds_path=build/eco/drop_alert/final/hinnoya_chip.gds -r eco/drop_alert/tests/faults/move_cell.py"
command = "make mask-xor"
says = "base layers differ; the placements of 1 cells differ"
needs = ["build/eco/drop_alert/final/hinnoya_chip.gds", "build/flow/final/hinnoya_chip.gds",
         "build/eco/drop_alert/final/hinnoya_chip.def", "build/flow/final/hinnoya_chip.def"]
