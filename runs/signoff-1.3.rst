Whole sign-off run of release 1.3
=================================

Release 1.3 is the first metal revision of release 1.2. ``make revision`` rebuilt release 1.2's layout in
build/base from release 1.2's RTL (final DEF sha256 f83f250e..., equal to release 1.2's), joined twelve
spare cells of six groups to build the drop alert and routed the touched nets again, in 40 s. The
revision's final DEF is 858d676c..., its netlist f3db70cb.... On that layout
``signoff run signoff/hinnoya.toml -j 8 --record`` ran from 08:29 to 09:26 on 2026-12-24 in the four modes
(func, scan, capture, mbist) at the three corners. Verdict **SIGNOFF PASS**, 31 checks passed, with
rebuilt and levels having nothing to judge and record writing runs/signoff.csv afresh::

    PASS  equiv        6 of 6 items passed, 131 s
    PASS  slack        84 of 84 items passed, 194 s
    PASS  frozen       5 of 5 items passed, 203 s
    PASS  rtl          6 of 6 items passed, 259 s
    PASS  lvs          26 of 26 items passed, 1495 s
    PASS  power        5 of 5 items passed, 1732 s
    PASS  gatesim      20 of 20 items passed, 2172 s
    PASS  mutants      2 of 2 items passed, 2271 s
    PASS  drc          3 of 3 items passed, 3303 s
    PASS  faults       15 of 15 items passed, 96 s
    SIGNOFF PASS hinnoya: 31 passed; not applicable: rebuilt, levels, record

The frozen check compared the revision with release 1.2's final DEF over base layers, pins, pin order,
outline and ports, and gave cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 and
nets_rerouted 68. The equiv check compared the final netlist, the used spares included, with the
synthesis of the changed RTL, and rtl with the RTL itself. The locked testbench ran unchanged in bench
and gatesim, so the revision with the alert off behaves at the pins as the bench expects of release 1.2.

The revision stage
------------------

Each part of the change took the nearest complete spare group to the logic that it joins:

=============  =====  ============  ==========================================================
Part           Group  Distance um   Cells
=============  =====  ============  ==========================================================
CTRL bit 2     76     116.3         flop, mux
Read back      66     189.1         nand0, nand1, inv0
Drop request   87     135.5         flop, nand0, aoi21
Wire           68     65.5          buf (a third of the way)
Wire           48     126.5         buf (two thirds of the way)
Pin 7          29     93.8          nor0, inv0
=============  =====  ============  ==========================================================

The stage touched 33 nets, the tie nets that lost loads among them. After the incremental global route and
the detailed route it found no router marker and no antenna violation, so no spare diode or further
buffer was needed. The flow's timer gave setup +0.638 ns and hold +0.116 ns over the design, against
+0.769 and +0.116 ns on the base. The clock leaves of the two flops went from 3 to 4 sinks each.

New paths
---------

Slack in ns of the paths through the spare cells. Sign-off reports its worst paths, and one of them is
new. The others come from the revision stage's own report (the flow's timer on its extraction, slow
corner for setup, fast for hold), build/flow/reports/revision_paths.rpt.

===========================================================  ==========  =========  =========
Path                                                         Check       Sign-off   Flow
===========================================================  ==========  =========  =========
cmd_addr_q[0] through spare_66 to rdata_q[2]                 setup       +0.705     +0.638
spare_87_flop (drop_request_q) to trigger_request[7]         setup                  +4.340
spare_76_flop (drop_alert_q) to rdata_q[2]                   setup                  +4.992
spare_76_flop to spare_87_flop                               hold                   +0.172
cmd_wdata_q[2] to spare_76_flop                              hold                   +0.291
===========================================================  ==========  =========  =========

The read term's last inverter in group 66 drives 189 um of wire back to the read multiplexer, which makes
the cmd_addr_q[0] to rdata_q[2] path the worst of the chip, 0.111 ns below release 1.2's worst. No path
through a spare cell is among sign-off's worst hold paths.

Worst paths
-----------

Slack in ns at the binding corner of each mode, setup at the slow corner and hold at the fast one:

=======  =====================================================================  =======
Mode     Setup, slow corner                                                     Slack
=======  =====================================================================  =======
func     u_reg_block.cmd_addr_q[0] to rdata_q[2] (through spare group 66)       +0.705
func     u_reg_block.cmd_addr_q[9] to rdata_q[24]                               +0.713
func     u_reg_block.cmd_addr_q[9] to rdata_q[16]                               +0.753
mbist    as func                                                                +0.705
scan     rst_n to the trig_clk divider (recovery)                               +2.631
scan     scan_in[0] to the trig_clk divider's SCD                               +3.522
scan     u_event_demux.last_seen[242] to scan_out[2]                            +11.072
capture  as scan                                                                +2.631
=======  =====================================================================  =======

=======  =====================================================================  =======
Mode     Hold, fast corner                                                      Slack
=======  =====================================================================  =======
func     g_queue[7] wr_ptr[6] to its macro's A_ADDR[6]                          +0.129
func     head window core 3 slot 1 slot_q[3] to slot 2 slot_q[2]                +0.131
func     u_task_tracker.tbl_rdata[26] to bypass_b_data[30]                      +0.131
scan     u_mbist_ctrl.bus_addr_q[4] to queue 4's A_BIST_ADDR[4]                 +0.117
scan     g_queue[7] wr_ptr[6] to A_ADDR[6]                                      +0.129
scan     head window core 3 slot_q[3] to slot_q[2]                              +0.131
capture  as scan                                                                +0.117
mbist    as scan                                                                +0.117
=======  =====================================================================  =======

Before and after
----------------

=====================================  ===================  ===================
Figure                                 Release 1.2          Release 1.3
=====================================  ===================  ===================
Setup slack (ns)                       +0.816               +0.705
Hold slack (ns)                        +0.117               +0.117
Clock skew, sign-off's measure (ns)    0.407                0.416
Clock skew over every sink, own (ns)   0.551                0.559
Clock insertion at sinks, own (ns)     2.472                2.480
Port skew (ns)                         0.218                0.219
Virus power (mW)                       73.02                73.05
Workload power (mW)                    60.40                60.43
IR drop at virus power                 0.491%               0.491%
Hold buffers                           2.52%                2.52%
Cell area (um2)                        823,095              823,095
Wire length (m)                        4.014                4.019
Timed endpoints                        81,232               81,248
Synthesized cells                      28,353               28,328
Coverage, lines / branches             97.6% / 97.1%        97.6% / 97.1%
Mutants, all / control                 28 of 30 / 17 of 20  28 of 30 / 17 of 20
Faults                                 11 of 11             15 of 15
Spare groups complete                  99                   93
=====================================  ===================  ===================

The synthesized cell count is that of the reference netlist only: the revision's synthesis maps the RTL
afresh, while the layout keeps release 1.2's cells. The workload figure is from ``make ir-maps`` on the
same layout (08:45 to 09:08), the virus figure from this run.

Own checks on the same layout
-----------------------------

``make views`` and then ``make own-checks`` ran from 08:29 to 09:10 beside this run and passed every
check: clock report (insertion at most 2.480 ns, skew 0.559 ns over every sink in all four modes), hold
buffers 2.52%, scan shift (4 x 1,636), scan capture with rdata_q[2] and trigger_request[7] masked,
outputs after reset, virus against workload (73.58 against 60.67 mW in the router's timer), MBIST on the
final netlist, the directed cases with the six drop alert cases at RTL and on the final netlist (worst
latency 89.33 ns), the view checks, and the spare groups (6 used, 93 complete). ``make ir-maps`` redrew
the four maps (0.491% virus, 0.435% workload). ``make mask-xor`` compared every base layer of the
revision's GDS with the base's and found none changed (record Mask comparison).

Not checked
-----------

The faults check of this run took 15 entries; the entry of the moved-cell mask comparison was added
during the run and runs first in the release. The spare groups' bound of 150 um now counts complete
groups only, and the farthest register lies 210.6 um from one, so a later change near the trigger unit
or the register block reaches a group further away. The new paths other than the worst one have flow
figures only. Power and IR rest on the SRAMs' typical Liberty.
