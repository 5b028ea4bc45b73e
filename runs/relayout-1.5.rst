Quiet flush, trig_out in a core reset and stand-alone views: three products laid out again
==========================================================================================

Three faults were found on the shipped RTL and flow, and each needed a change of RTL or flow in every product
that carries it: the 137 MHz chip (until release 1.4 the frozen design of release 1.2 with the metal revision of
release 1.3), the 156.25 MHz grade and the derivative hinnoya_log2k. All three were mended and laid out again in
full on 2026-12-25, at 8 threads for the layout stages.

Faults and mends
----------------

============================  ================================================================  ============
Fault                         Cause and mend                                                    Commit
============================  ================================================================  ============
A message accepted as a       flush_end = quiet_active && all_empty was not stopped by a        e9f1995
quiet flush ends loses its    message until msg_pulse, a cycle after the accept, cleared
seen bit and newest           quiet_active, and clear_seen was a register of flush_end, so the
                              clear reached the demux one cycle late and erased a message of
                              the flush_end cycle or the cycle before. flush_end now requires
                              msg_pulse = 0, and clear_seen is flush_end itself. The cycle-level
                              model carried the same clear and now has the same hold-off
                              (4e1d60c, make model: no error, every seeded fault caught).
A core reset or MBIST start   trig_out took core_rst_n as asynchronous clear, and core_rst_n    e9f1995
moves trig_out off its        falls at the first clk edge after the write at either trig_phase.
update edge                   trig_out is now cleared asynchronously by the chip reset only; a
                              core reset drops the pending requests and loads 0 into trig_out
                              at the next update edge (core_held). The pin assertion is armed
                              by the chip reset, so it runs through core resets.
The grade's hand-off SDC      the views' writer wrote in place only sources of files beside     1d7a4d3
times clk at 7.299 ns         the constraints and let the indented source of FLOW_GRADE pass.
                              It now writes the settings' values that the constraints read
                              (core_period, log_read_multicycle), stops on any other source or
                              on a view that reads the environment, and make view-sdc reads a
                              view with none of the product's settings.
============================  ================================================================  ============

rtl/ took the drop alert in (eco/drop_alert/rtl.patch) with the mends, so the 137 MHz chip is now laid out in
full from rtl/. The revision's make file, script, patch and configuration stay in eco/drop_alert and run at
commit e2cbf4a. The grade and the derivative copy rtl/, and the derivative's patch was made again against it.

Directed cases
--------------

Each new case was run on the RTL before the mends (rtl/ of e2cbf4a with the alert's patch), on the mended RTL,
on rtl/ with its planted fault (a patch that puts the old code back) and at +period_ns=6.4.

========================  ===========================  ===============================  ==========  =========
Case                      Before the mends             Mended                           Fault       6.4 ns
========================  ===========================  ===============================  ==========  =========
case-quiet-flush-end      fails at offsets -1 and 0,   passes, 53 checks, activate      fails       passes
                          RETIRED counted 2,998.5 ns   counted 93 to 100 ns after its
                          after beat 1                 beat 1 at every offset -2 to +5
case-trig-out-core-reset  fails in the 5 of 10 rounds  passes, 5,320 checks, pins low   fails       passes
                          that met a high pin between  7.3 or 14.6 ns after the reset
                          update edges                 begins
========================  ===========================  ===============================  ==========  =========

A line from the old RTL::

    CASE FAIL at 881715.9 ns: trig_out changed at the clk edge at 881697.650 ns, which is not an update edge

Both cases also pass on the grade's and the derivative's copies. A probe bound into the bench reads the demux's
acceptance, the quiet flush and the core reset, so the cases run at RTL only. The sign-off faults check of the
137 MHz chip caught both planted faults with their messages.

The drop alert's directed cases moved to tests/ with the netlist view bound to reg_block's drop_alert_q, and its
six planted faults became patches of rtl/ (commit 958b170). alert-cases and alert-cases-netlist pass 8 of 8 on
the new 137 MHz RTL and netlist, and each fault fails its case.

Layouts
-------

The layout inputs are those of commit e9f1995 for all three products (make gds, grade-gds, log2k-gds, then views,
16:27 to 17:30). The flow's figures after its eco stage:

==========  ============  =============  ==============  ========================  ===============
Product     Synthesis     Setup / hold   Global route    Clock spread              Placed
            cells         (flow, ns)     edges over,     (flow)                    utilization
                                         first / after
                                         repair
==========  ============  =============  ==============  ========================  ===============
137 MHz     28,332        +0.146 /       23 / 9          2,477 gates, 0 buffers    51.6%
                          +0.119
Grade       28,555        +0.101 /       11 / 11         16 registers behind a     51.9%
                          +0.089                         buffer of their own
Derivative  28,677        +0.725 /       1 / 1           28 clock gates delayed    50.9%
                          +0.099
==========  ============  =============  ==============  ========================  ===============

Detailed routing ended with 0 violations in each. The 137 MHz chip's 9 edges lie at the west end of the queue
strips (x 360 to 612 um, y 1,130 to 1,180 um) and the grade's 11 at the east mouth of the channel between the
jitter and response tables (x 2,110 to 2,117 um, y 994 to 1,066 um), over by one or two tracks. The grade's
release layout had none with the same settings. One trial with that channel 110 um high instead of 100 um
(build/gtry, not kept) gave 26 edges, now at the west mouth as well, so the placement, not the channel height, sets
them; no further attempt was made.

Sign-off
--------

=============================================  ============  ===========  ==================================
Run (``signoff run ... --record``)             Time          Verdict      Failed
=============================================  ============  ===========  ==================================
signoff/hinnoya_log2k.toml -j 4                17:14-19:00   SIGNOFF      none (29 passed; faults, record
                                                             PASS         not applicable)
signoff/hinnoya_156.toml -j 4                  17:31-19:02   SIGNOFF      none (30 passed)
                                                             PASS
signoff/hinnoya.toml -j 5                      18:38-19:49   SIGNOFF      none (30 passed, 19 of 19 faults)
                                                             PASS
=============================================  ============  ===========  ==================================

=====================================  ================  ================  ================  ================
Figure (sign-off)                      137 MHz, 1.2      137 MHz, new      Grade, 1.4        Grade, new
=====================================  ================  ================  ================  ================
Setup slack, worst mode and corner     +0.816 ns         +0.237 ns         +0.227 ns         +0.098 ns
Hold slack                             +0.117 ns         +0.114 ns         +0.131 ns         +0.089 ns
Clock skew (sign-off's clocks check)   0.407 ns          0.365 ns          0.462 ns          0.456 ns
Virus power, IR drop on VDD            73.02 mW, 0.491%  71.75 mW, 0.601%  86.43 mW, 0.665%  88.11 mW, 0.715%
Lines / branches covered               97.6 / 97.1%      97.6 / 97.2%      97.6 / 97.1%      97.6 / 97.2%
Mutants caught, all / control          28/30, 17/20      28/30, 17/20      28/30, 17/20      28/30, 17/20
Cells (synthesis), routed cell area    28,353, 823,095   28,332, 817,171   28,323, 830,874   28,555, 849,654
=====================================  ================  ================  ================  ================

The 137 MHz chip's worst setup path is now in the merge's select (slot_q[30] of core 6's window to
winner_entry_q[29]), which the release 1.2 placement had put closer; the grade's is queue 0's read
(A_DOUT[29] to rdata[29]), as at its release. The derivative: setup +0.754 ns, hold +0.096 ns, skew
0.386 ns, virus 83.35 mW (74.39 mW on the first pass, of which pads now take 21.90 mW; the cause was not looked
into), IR 0.566%, coverage 97.5 / 97.1%, mutants 27/30 and 16/20. DRC and LVS are clean in all three.

Project checks
--------------

``make own-checks`` (and view-checks after the sign-off) on the 137 MHz chip, ``make own-checks-grade`` and
``make own-checks-log2k``, 19:04 to 20:02: every check passes.

========================  ===========================================  ===========================================
Check                     137 MHz                                      Grade
========================  ===========================================  ===========================================
clock-report              2.744 ns insertion, 0.589 ns skew over       2.669 ns, 0.594 ns over every sink
                          every sink (slow, every mode)
hold-buffers              1,739 cells, 2.30%                           2,965 cells, 3.69%
scan-shift, scan-capture  chains 1636, 1636, 1636, 1637; 8 patterns    pass
spares                    99 groups, 2.06%, none used, farthest        99 groups, 1.98%, farthest 134.5 um
                          register 139.9 um
power-compare (typical)   workload 59.66 mW, virus 72.25 mW            workload 72.46 mW, virus 86.45 mW
mbist-netlist             0x0000_0002, stuck cells found               0x0000_0002, stuck cells found
capture-paths             hold at least +0.316 ns (into a macro)       pass
view-checks               every view, both timers                      every view, both timers
========================  ===========================================  ===========================================

The derivative misses its workload power: ``power-compare`` gives 67.82 mW for the workload against the
specification's 66.4 mW (62.45 mW on the first pass), and 83.97 mW for the virus. The sign-off power report of the
virus run puts 21.90 mW in the pads, of which scan_out[0] takes 8.48 mW and scan_out[1] 2.40 mW, as much as
trig_clk. The scan stitch ended chain 0 at u_core.u_task_tracker.write_a_strobe and chain 1 at u_core.u_merge.ev_ts[1],
which toggle with the events, and scan_out follows the chain's last flop in function. On the 137 MHz chip chain 0
ends at a queue's read pointer and scan_out[0] is not among the busiest pads. A stitch that ends every chain at a
flop quiet in function, and a new layout and sign-off of the derivative, were not done in this session.

Two checks failed first and were mended. The floorplan check stopped chain 2 of the grade's placement at 1,288
flops where a hold repair had put a delay cell on the scan path; it now passes through delay cells as through
buffers (commit 7bb480f). The derivative's netlist cases and self-test stopped at compile, because its case
include declared four constants that the shared bench now declares too (commit 5be1194).

The grade's view check was seen to fail on its functional view written in the old form (the source of FLOW_GRADE
in place of set core_period 6.4): clk at 7.299 ns and the four crossing bounds at 7.299 ns, against 6.4 ns signed.
That form is now a planted fault of the grade's configuration, not yet run by a whole sign-off.

Not run
-------

``make ir-maps`` on the 137 MHz layout (20:10 to 20:35) redrew its maps: the virus run 71.75 mW, 7.21 mV (0.601%)
on VDD and 0.312% on VSS, the sustained workload 59.44 mW and 0.516% on VDD.

No release run (``signoff run --release`` from a clean clone) was made for this layout. The IR maps of the grade
and the derivative were not drawn again. The derivative's planted faults (make log2k-faults) were not run again.
