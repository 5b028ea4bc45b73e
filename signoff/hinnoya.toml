include = "signoff/hinnoya.limits.toml"
design = "design.json"

[vars]
workload = "test=virus"
layout = "build/flow/final"

[files]
synth = "build/flow/synth/hinnoya_chip.v"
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

# behaviours that the bench at the pins cannot raise, each in its own directed case
[[fault]]
name = "queue_full_race"
patch = "tests/faults/queue_full_race.patch"
command = "make case-queue-full-race"
says = "QUEUE_LEVEL after the pair"

[[fault]]
name = "mbist_fault"
patch = "tests/faults/mbist_fault.patch"
command = "make case-mbist-fault"
says = "MBIST_STATUS at the end"

[[fault]]
name = "fifo_lost"
patch = "tests/faults/fifo_lost.patch"
command = "make case-fifo-lost"
says = "FIFO_LOST after two runs"

[[fault]]
name = "parity_errors"
patch = "tests/faults/parity_errors.patch"
command = "make case-parity-errors"
says = "PARITY_ERRORS is"

# hand-off views, each damaged once built
[[fault]]
name = "view_lef_pin_moved"
build = "sed -i '/^  PIN clk$/,/^ *RECT /s/RECT  [0-9.]* /RECT  1.0 /' build/flow/views/hinnoya_chip.lef"
command = "make view-lef"
says = "view_lef FAIL"
needs = ["build/flow/final/hinnoya_chip.def"]

[[fault]]
name = "view_lib_fast_from_slow"
build = "cp build/flow/views/hinnoya_chip_slow_1p08V_125C.lib build/flow/views/hinnoya_chip_fast_1p32V_m40C.lib"
command = "make view-lib VIEW_CORNERS=fast_1p32V_m40C"
says = "view_lib FAIL"
needs = ["build/flow/final/hinnoya_chip.def", "build/flow/final/hinnoya_chip_fast.spef"]

[[fault]]
name = "view_sdc_multicycle_lost"
build = "sed -i '/set_multicycle_path 2 -setup/d' build/flow/views/hinnoya_chip_func.sdc"
command = "make view-sdc VIEW_MODES=func"
says = "view_sdc FAIL"
needs = ["build/flow/final/hinnoya_chip.odb"]

[[fault]]
name = "scan_capture_gates_swapped"
build = "perl -pi -e '$n += s/^ sg13g2_nand2_1 / sg13g2_nor2_1 / if $n < 100' build/flow/final/hinnoya_chip.v"
command = "make scan-capture"
says = "scan_capture FAIL"
needs = ["build/flow/final/hinnoya_chip.v", "build/flow/synth/hinnoya_chip.v"]

# mutation survivors of the bench, each killed by a directed case
[[fault]]
name = "mbist_settle"
patch = "tests/faults/mbist_settle.patch"
command = "make case-mbist-settle"
says = "A_BIST_EN first sampled high at edge 3"

[[fault]]
name = "reset_pulses"
patch = "tests/faults/reset_pulses.patch"
command = "make case-reset-pulses"
says = "functional requests with the core reset low"

[[fault]]
name = "capture_reset"
patch = "tests/faults/capture_reset.patch"
command = "make case-capture-reset"
says = "ACT_OVERRUNS after a reset on the overrun pulse"

# a message lost to the quiet flush's clear, and trigger pins cleared off their update edges by a core reset
[[fault]]
name = "quiet_flush_clear_late"
patch = "tests/faults/quiet_flush_clear_late.patch"
command = "make case-quiet-flush-end"
says = "the activate waited for the quiet flush"

[[fault]]
name = "trig_out_core_reset_clear"
patch = "tests/faults/trig_out_core_reset_clear.patch"
command = "make case-trig-out-core-reset"
says = "which is not an update edge"

# the drop alert, each planted error caught by one of its directed cases
[[fault]]
name = "drop_alert_ignored"
patch = "tests/faults/drop_alert_ignored.patch"
command = "make case-drop-alert-rate"
says = "with CTRL 0x2: high samples of trig_out[7] is"

[[fault]]
name = "drop_trigger_enable_ignored"
patch = "tests/faults/drop_trigger_enable_ignored.patch"
command = "make case-drop-alert-rate"
says = "with CTRL 0x4: high samples of trig_out[7] is"

[[fault]]
name = "drop_alert_pin6"
patch = "tests/faults/drop_alert_pin6.patch"
command = "make case-drop-alert-rate"
says = "high samples of trig_out[6] is"

[[fault]]
name = "drop_request_kept"
patch = "tests/faults/drop_request_kept.patch"
command = "make case-drop-alert-capture"
says = "high samples on every pin after the reset"

[[fault]]
name = "drop_alert_sampled_late"
patch = "tests/faults/drop_alert_sampled_late.patch"
command = "make case-drop-alert-write"
says = "write edge +1 from the drop pulse: high samples of trig_out[7] is"

[[fault]]
name = "drop_alert_saturated_gated"
patch = "tests/faults/drop_alert_saturated_gated.patch"
command = "make case-drop-alert-saturated"
says = "through the top: high samples of trig_out[7] is"
