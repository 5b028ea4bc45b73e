Capture mode
============

The capture mode (constraints/capture.sdc) times the capture cycle of scan test: test_mode at 1, scan_en
at 0, every register on clk at 40 ns through the test clock muxes, trig_clk at 80 ns, and the tester's
strobes on every pin. From the clock tree on, the flow times it at the slow and fast corners beside the
mbist and scan modes, and sign-off judges it as a fourth mode. ``make capture-paths`` lists the worst hold
path of each kind in this mode at both corners, on the extracted wires beside the layout, and times
scan_en's own tree, which every sign-off mode holds constant.

Release 1.1 layout
------------------

Before any change to the flow, sign-off's timing (``signoff run signoff/hinnoya.toml --only timing``) on
the release 1.1 layout passed the capture mode at every corner::

    hold/capture/fast_1p32V_m40C       0.10968 ns, slot_q[46] to g_queue[3] ... rdata[46]/SCD
    recovery/capture/slow_1p08V_125C   0.87218 ns, rst_n to trig_clk_q/RESET_B
    removal/capture/fast_1p32V_m40C    1.6932 ns, rst_n to u_ring_reset.stage2_q/RESET_B

No capture path failed hold, so nothing was repaired for it. The worst paths by kind at the fast corner
(``make capture-paths`` on that layout) were the shift paths (0.111 ns), which the cells' checks on SCD
time in this mode too, the macro inputs (0.121 ns), and the former crossings between 0.147 ns
(trace_clk to clk, the event FIFO's seen bits) and 0.243 ns (clk to trace_clk, the read pointer). Lockup
latches had 0.359 ns and clock gate enables 0.280 ns. The try of run 6 of runs/clock-gating-layout.rst
left scan_en free in the scan mode, which timed shift and capture together and let the hold repair
rebuild the histogram's write path; the capture mode holds scan_en at 0 instead.

Two faults found on the spread layout
-------------------------------------

The release 1.2 floorplan and placement (runs/global-route.rst, run L) broke two things that the capture
mode's checks found.

``make capture-paths`` failed at the slow corner::

    scan_en setup   9026 paths, worst 1.260 ns at u_core.u_clock_reset.trig_clk_q$_DFF_NN0_/SCE
    capture_paths FAIL: scan_en setup -3.674 ns at u_core.u_clock_reset.trig_clk_q$_DFF_NN0_/SCE

The trig_clk divider samples on the falling edge of clk, 20 ns after the rising edge, and the tester may
change scan_en up to 16 ns after it. The repairs had built scan_en's tree from 17 levels of inv_1 and
buf_1, 9.2 ns from the pin to the divider, because every mode that the flow timed held scan_en constant
and only its load limits were repaired. The flow's capture mode now leaves scan_en free with the tester's
strobes, so the repairs see that path. Sign-off's capture mode keeps scan_en at 0, as its definition says.

``make clock-report`` failed with a skew of 1.167 ns over clk. The lockup latch scan_lockup_0 had been
clocked from a clock gate's output, because the chain's last register before it was gated, and the clock
stage could not move it up the tree for its falling edge (3.196 ns against 2.307 ns). The same late sink
kept the test clock muxes' scan inputs where they were (predicted spread 1.047 ns). A lockup latch now
takes the clock ahead of the gate, which is the same clock while scan_en holds every gate open.

Release 1.2 layout
------------------

On the release layout (run R) ``make capture-paths`` passes. Worst hold (ns) by kind:

=====================================  =====  =====
Kind                                    slow   fast
=====================================  =====  =====
clk register to register               0.404  0.137
clk to ring_clk register               0.570  0.176
clk to trace_clk register              0.593  0.180
ring_clk to clk register               0.568  0.196
trace_clk to clk register              0.516  0.188
ring_clk register to register          0.477  0.168
trace_clk register to register         0.462  0.148
into a macro input                     0.348  0.116
clock gate enable                      0.844  0.256
through a lockup latch                 >1.0   0.407
shift path (SCD)                       0.398  0.131
=====================================  =====  =====

The worst path at the fast corner is a macro input, u_mbist_ctrl.bus_addr_q[4] to A_BIST_ADDR[4] of
queue 4 (0.116 ns), and the worst former crossing is the read pointer's Gray bit 0 into its trace_clk
synchronizer (0.180 ns). No path from a macro output, and at the slow corner no path through a lockup
latch, comes within 1 ns of failing hold. scan_en reaches every
scan select and clock gate test enable with 3.209 ns of setup and 1.076 ns of hold at the slow corner,
and 3.582 and 1.502 ns at the fast corner. The clock report gives the same skew over every sink in the
capture mode as in scan, 0.551 ns.

The check was seen to fail once on a bad input: with the tester's scan_en strobe moved to 1.5 ns before
the edge (CAPTURE_SCAN_EN_DELAYS="-1.5 16.0") on the release 1.1 layout::

    scan_en hold    8834 paths, worst -2.520 ns at u_core.u_reg_block.g_monitor[9].u_clock_gate.u_cell_copy_3/SCE
    capture_paths FAIL: scan_en hold -2.520 ns at u_core.u_reg_block.g_monitor[9].u_clock_gate.u_cell_copy_3/SCE

In the whole sign-off run of runs/signoff-1.2.rst the capture mode passed at every corner. Its worst hold
is +0.341, +0.222 and +0.117 ns at the slow, typical and fast corners, the last from
u_mbist_ctrl.bus_addr_q[4] into queue 4's A_BIST_ADDR[4], and its worst setup +2.624, +3.191 and
+3.491 ns, all at the falling-edge trig_clk divider (rst_n recovery and scan_in[0] at SCD). Removal is
+1.190 ns at the slow corner.

Not checked
-----------

The pattern generator's treatment of the macro outputs and of the untimed spare flops was not run, since
no ATPG patterns are delivered. ``make scan-capture`` captures once with the synthesized netlist as its
reference and does not measure timing.
