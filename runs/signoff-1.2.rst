Whole sign-off run of release 1.2
=================================

``signoff run signoff/hinnoya.toml -j 8 --record`` ran on the layout of commit 928b0ee (flow run R of
runs/global-route.rst) from 04:28 to 05:21 on 2026-12-24, in the four modes (func, scan, capture, mbist)
at the three corners, beside the own checks, the views, the view checks and the IR maps on the same
layout. Verdict **SIGNOFF PASS**, 30 checks passed, with frozen, rebuilt and levels having nothing to
judge on a flat top and record writing runs/signoff.csv afresh::

    PASS  slack        84 of 84 items passed, 231 s
    PASS  constrained  33 of 33 items passed, 493 s
    PASS  clocks       32 of 32 items passed, 493 s
    PASS  power        5 of 5 items passed, 1116 s
    PASS  gatesim      20 of 20 items passed, 2484 s
    PASS  mutants      2 of 2 items passed, 2634 s
    PASS  lvs          26 of 26 items passed, 3012 s
    PASS  drc          3 of 3 items passed, 3106 s
    PASS  faults       11 of 11 items passed, 95 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hinnoya: 30 passed; not applicable: frozen, rebuilt, levels, record

The spare groups passed LVS, DRC, equivalence (``instances dropped: 173 in the candidate``, the spare
cells that drive nothing), the rtl, structure and constrained checks. The faults check ran the three new
directed cases of the mutation survivors as well (11 of 11).

Worst paths
-----------

Slack in ns at the binding corner of each mode, setup at the slow corner and hold at the fast one:

=======  =====================================================================  =======
Mode     Setup, slow corner                                                     Slack
=======  =====================================================================  =======
func     u_task_tracker.offset_s4[0] to u_trigger_unit.trigger_fire_s5          +0.816
func     u_merge head window core 0 slot 0 slot_q[19] to winner_entry_q[17]     +0.864
func     the same slot_q[19] to winner_entry_q[43]                              +0.870
mbist    as func                                                                +0.816
scan     rst_n to the trig_clk divider (recovery)                               +2.624
scan     scan_in[0] to the trig_clk divider's SCD                               +3.522
scan     u_event_demux.last_seen[242] to scan_out[2]                            +11.072
capture  as scan, rst_n recovery, scan_in[0] at SCD, last_seen[242] to          +2.624
         scan_out[2]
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

The capture mode's other items: recovery +2.624 ns and removal +1.190 ns (rst_n through the synchronizer
bypass), output setup +11.072 ns and output hold +2.477 ns, pulse width +18.803 ns. The worst hold paths of
the capture cycle by kind are in runs/capture-mode.rst.

Before and after
----------------

=====================================  ===================  ===================
Figure                                 Release 1.1          Release 1.2
=====================================  ===================  ===================
Modes judged                           func, scan, mbist    func, scan, capture,
                                                            mbist
Setup slack (ns)                       +0.147               +0.816
Hold slack (ns)                        +0.110               +0.117
Removal slack, func (ns)                                    +0.292
Clock skew, sign-off's measure (ns)    0.459                0.407
Clock insertion at sinks (ns)                               2.255
Port skew (ns)                                              0.218
Virus power (mW)                       72.80                73.02
Workload power (mW)                    59.70                60.40
IR drop at virus power                 0.511%               0.491%
Cell area (um2)                        813,591              823,095
Utilization, whole core                52.26%               52.52%
Placed cells                                                43,302
Wire length (m)                                             4.01
Coverage, lines / branches             97.6% / 97.1%        97.6% / 97.1%
Mutants, all / control                 28 of 30 / 17 of 20  28 of 30 / 17 of 20
Faults                                 8 of 8               11 of 11
=====================================  ===================  ===================

The setup slack grew by 0.67 ns, since the spread placement and the wider channels took the detours off
the tracker's and the merge's long nets (runs/global-route.rst). The cell area grew by 9,504 um2, of which
the spare groups are 16,526 um2 and the shorter repairs of the spread placement gave some back. The
workload's power rose by 0.70 mW with the longer wires of the spread cells, and stays 6.0 mW under its
target of 66.4 mW.

Utilization with and without the spares, from the figures of this run (cells 823,095 um2, spares
16,526 um2, macros 1,083,191 um2, core 3,629,482 um2, reserved corner 90,000 um2): 52.5% and 52.1% of the
whole core, 53.9% and 53.4% of the core less the reserved corner.

Own checks on the same layout
-----------------------------

``make own-checks`` passed every check on this layout, run in two parts beside the sign-off run: clock
report (insertion at most 2.472 ns, skew 0.551 ns over every sink in all four modes with 2,480 gate pins
counted), hold buffers 2.52% (1,854 cells), scan shift (4 x 1,636), scan capture, outputs after reset
(4.2 ns), virus against workload (73.55 against 60.64 mW in the router's timer), MBIST on the final
netlist (0x0000_0002, and the stuck-cell cases), the directed cases, the spare groups (99 complete,
farthest register 136.4 um), the capture paths, and the view checks with both timers.

Not checked
-----------

Power and IR rest on the SRAMs' typical Liberty. The sign-off mutants check runs the bench only, and the
directed cases that catch its five survivors run in the faults check, not in the mutation check.
