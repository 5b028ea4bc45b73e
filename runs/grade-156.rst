Speed grade 156.25 MHz
======================

The grade hinnoya_156 is the 137 MHz chip's design at a core period of 6.4 ns on new masks: rtl/ with the drop
alert's patch applied to a copy and synthesized in full, placed and routed by the flow of the 137 MHz chip with
the grade's settings (grade/156/settings.tcl), and judged by signoff/hinnoya_156.toml against the locked limits
of the grade. Every run below was made on 2026-12-24 in the working tree, at 8 threads for the layout stages.

Shared files
------------

The flow and the constraints read the grade's settings where the environment names them (FLOW_GRADE), and
keep the 137 MHz values otherwise. The shared files that changed for the grade:

==================================  ========================================================================
File                                Change
==================================  ========================================================================
constraints/functional.sdc          the core period, the crossings' bound and scan_out's bound read
                                    ``core_period``, 7.299 ns unless the grade's settings set it
flow/settings.tcl                   sources the grade's settings; new settings, off by default: the rail
                                    via options, the strap shift, the macro clock lead, the branch buffer
                                    cell and the useful-skew buffer delay
flow/pdn.tcl                        the rail-to-strap vias take the rail via options, the main straps the
                                    shift
flow/cts.tcl                        branch buffers, the memories' clock pins joined on one leaf and led
                                    ahead of their A_DOUT registers, each only where its setting is set
flow/eco.tcl                        the useful-skew moves held inside the latest register's arrival, only
                                    where the buffer delay is set
Makefile                            the RTL list and the grade's settings in the stage keys; the grade's
                                    make include; make signoff over the three configurations; pictures
                                    in a given folder
tools/synth.tcl, tools/tools.mk     synthesis reads the grade's settings folder, and a constraint that
                                    it could not read stops the stage
scripts/ (checks, cases, power)     the clock report's memory table and both corners, the budgets
                                    report, the cases' period and the queue race's arguments, the IR
                                    maps' configuration
tests/benches/cases_tb.sv,          the core period from +period_ns, 7.299 ns by default
tests/cases/gating_tb.sv
==================================  ========================================================================

rtl/ and eco/drop_alert are unchanged (``git diff 87fdca2 -- rtl eco/drop_alert`` is empty). A clean clone of
commit c6a3f72 rebuilt the 137 MHz chip (``make gds eco-gds && make eco-masks``, 34 min) and ``make
eco-masks`` passed with the four digests. A clean clone of commit dcdd79f, whose flow files equal the release's,
rebuilt the frozen design and the revision (``make eco eco-revision``): final DEF f83f250e1fbe75fc and
858d676c39972f0f, as before. Its GDS merge was stopped, because the GDS follows from the DEF and an unchanged
script; the release build shows all four digests again (record *Release 1.4*).

Layouts
-------

Each layout was built by the flow's stages from the same synthesis of the patched copy at 6.4 ns, in
build/grade/156 (run 1, and the release layout) or in a scratch folder of its own (T2 to T8). Overflow is the
count of gcell edges over the global router's adjusted capacity, after the first global route and after the
stage's repair. Setup and hold are the flow's figures at the slow and fast corners. Skew is ``make
clock-report`` over every sink of clk in func mode at the slow corner, on the flow's extraction.

====  ======================================================  =========  ===========  =============  =============  =====
Run   Change from the run above it                            Overflow   Global       Routed         After eco      Skew
                                                                         route setup  setup/hold     setup/hold     ns
====  ======================================================  =========  ===========  =============  =============  =====
1     the 137 MHz settings at 6.4 ns                          67 / 58    -0.077       +0.035/+0.086  +0.096/+0.087  0.692
T2    rail-to-strap via stacks four cuts wide                 4 / 2      -0.104       -0.057/+0.030  +0.071/+0.087  0.809
T3    T2, each macro's leaf moved up its own branch for a     0 / 0      +0.146       +0.192/+0.043  +0.192/+0.125  0.828
      0.15 ns lead of A_CLK
T5    T3, branch buffers sg13g2_buf_16, a 0.05 ns lead        8 / 4      +0.071       +0.217/+0.036  +0.216/+0.134  0.506
      found on a net of the A_DOUT registers' branch
T6    T5, TopMetal1 straps shifted by 60 um                   2 / 0      -0.026       +0.101/+0.042  +0.101/+0.119  0.615
T7    T5, straps shifted by 110 um                            1 / 1      +0.016       +0.162/+0.056  +0.162/+0.133  0.516
T8    T7, table channels of 100 um                            0 / 0      +0.076       +0.232/+0.028  +0.231/+0.132  0.580
====  ======================================================  =========  ===========  =============  =============  =====

T2's eco ran with the useful-skew bound, which let 32 registers through; T4 is that run. The release layout
(``make grade-gds`` at commit dcdd79f) has the settings of T8, and its final DEF equals T8's (sha256
068c5a3f811a9df3...): the flow repeats exactly at 8 threads.

Causes and fixes
----------------

Run 1 overflowed on 67 gcell edges, 43 of them vertical on Metal4, in two places: the merge band by the west
ends of queues 4 and 5, and the east end of the channel between the histogram response table and table_b.
Both lie under TopMetal1 straps. Each strap met every Metal1 rail with a via stack as wide as the strap
(1 by 24 cuts on Via1 to Via4, 10 um across), and such a stack takes about 20 vertical tracks of Metal2 to
Metal5 at every row, so a whole strap column of 10 um was lost to vertical routing; the merge band's straps
stand 50 um apart. Four cuts (1.4 um) gave the tracks back (T2) for the same current path.

The remaining overflow (T5) sat at x 2,074 to 2,081 um, under the strap at 2,080 um, 53 um inside the tables'
east end at 2,133 um, where the channels carry their pins out. The straps' phase was moved so that none
stands within 57 um of either end of the tables (T7, 110 um); a shift of 60 um put one 7 um east of the end
and moved the overflow there (T6). The last edge was horizontal at the east mouth of the channel under
table_b, and table channels of 100 um in place of 90 um took it off (T8).

Run 1's spread over every sink was 0.692 ns, between a clock gate at 2.118 ns and registers that the eco had
moved behind skew buffers, up to 2.810 ns. T2 and T3 read 0.81 to 0.83 ns: the tree builder had given the
level-one branch clkbuf_1_0_0 an sg13g2_buf_4 (0.42 ns, 0.32 ns of slew), and the level-three subtrees under
it arrived at 2.26 to 2.78 ns against 2.15 to 2.45 ns on the other side. Every buffer that drives other tree
buffers now takes sg13g2_buf_16 (313 of them in T5, 310 in the release layout), and the spread fell to 0.506 ns in T5. The eco's useful skew
may only move a register that stays ahead of the latest register, and no move was needed from T3 on.

The SRAM read missed by 0.057 ns in T2 with queue 1's A_CLK at 2.624 ns against its A_DOUT register at
2.172 ns (late and early arrivals), about 0.2 ns behind the register at nominal. Moving each trailing macro's
own leaf up its branch (T3) led the macros, but it hung the leaf on high-level nets and slowed their other
sinks; bounds' own A_DOUT registers became the latest sinks. From T5 on, a trailing macro's leaf goes onto a
net up the branch of one of its own A_DOUT registers, beside the macro. With the branch buffers no macro
trailed by more than 0.05 ns in T5. The tree had also put A_CLK and A_BIST_CLK of eight macros on two leaves
in T7, and the clock tree stage now joins them on one; the release layout needed no join, and two of its
macros (queue 0 and the histogram response table) had their leaf moved.

Budgets
-------

``make budgets`` on the release layout, slow corner, func mode (the specification's section Speed grade gives
the whole table). Placed: placement estimate and ideal clocks. Routed: the flow's slow extraction.

======================================  ========  ========  =============================================
Row                                     Placed    Routed    Worst endpoint, routed
======================================  ========  ========  =============================================
SRAM read, queue 0 to 7                 +0.284    +0.232    queue 0, rdata[1] (queues +0.232 to +0.359)
SRAM read, tables                       +0.405    +0.308    histogram response (tables +0.308 to +0.503)
SRAM inputs                             +0.461    +0.868    histogram jitter, A_DIN[23]
Register read                           -0.205    +0.473    cmd_addr_q[12] to rdata_q[1]
Tracker offset_s4 to trigger_fire_s5    +0.659    +0.534
Merge window slot to winner entry       +0.042    +0.310    winner_entry_q[8]
scan_out, 6.4 ns bound                  -0.617    +0.273    quiet_count[22] to scan_out[1]
Trigger port                            not timed +2.756    trig_out[3]
Crossings and rst_n                     +3.973    +3.596    rst_n to the link reset bypass
======================================  ========  ========  =============================================

The worst read::

    clkbuf_leaf_83__00792_/X (sg13g2_buf_4)            2.420  A_CLK of queue 0
    u_macro/A_DOUT[1]                          5.565   7.985
    clkbuf_leaf_771__00792_/X (sg13g2_buf_4)            8.657  CLK of rdata[1], 6.4 ns later
    clock uncertainty -0.220, reconvergence +0.101, library setup -0.322
    slack                                              0.232

Sign-off's run of the checks that give the run table's figures (``signoff run signoff/hinnoya_156.toml
--only bench,size,placement,slack,sdc,constrained,exceptions,power,routing,record --record``, 22:15 to 22:41)
gave setup +0.227 ns and hold +0.131 ns. Worst paths by mode at the slow corner for setup and the fast corner
for hold:

=======  ===================================================================  ====================================
Mode     Setup                                                                Hold (fast)
=======  ===================================================================  ====================================
func     +0.227, queue 0 A_DOUT[1] to rdata[1]; outputs +0.254, scan_out[1]   +0.131, tracker tbl_rdata[50] to
                                                                              reg_block table_rdata_q[20] SCD
mbist    as func                                                              as func
scan     +4.019, scan_in[0] to trig_clk_q SCD                                 +0.131
capture  +4.019, as scan                                                      +0.131
=======  ===================================================================  ====================================

Whole sign-off run
------------------

``signoff run signoff/hinnoya_156.toml -j 5 --record`` on the release layout ran from 22:56 on 2026-12-24 to 00:17 on
2026-12-25, in the four modes at the three corners, beside the release build of record *Release 1.4*.
Verdict **SIGNOFF PASS**, 30 checks passed; frozen, rebuilt and levels had nothing to judge, and record wrote
the run table, which kept the figures of the run above::

    PASS  equiv        6 of 6 items passed, 115 s
    PASS  lvs          26 of 26 items passed, 1375 s
    PASS  slack        84 of 84 items passed, 2143 s
    PASS  drc          3 of 3 items passed, 3207 s
    PASS  power        5 of 5 items passed, 3298 s
    PASS  ir           2 of 2 items passed, 4327 s
    PASS  gatesim      20 of 20 items passed, 4502 s
    PASS  mutants      2 of 2 items passed, 4750 s
    PASS  faults       1 of 1 items passed, 69 s
    SIGNOFF PASS hinnoya_156: 30 passed; not applicable: frozen, rebuilt, levels, record

Figures: setup +0.227 ns, hold +0.131 ns, clock_skew_ns 0.462 (sign-off leaves out the memory and clock gate
pins), clock slew 90 ps, virus power 86.43 mW (clock 32.41 mW, memories 18.24 mW, pads 13.78 mW), IR 0.665%
on VDD and 0.488% on VSS, coverage 97.6% of lines and 97.1% of branches, mutants 28 of 30 and 17 of 20 in
control, 28,323 cells, utilization 52.7% of the whole core. The bench at 6.4 ns gave 2.00 cycles an event, no
event dropped and a trigger latency of 137.23 ns. The fault bist_clock_buffered (an A_BIST_CLK moved behind a
buffer) made the clock report fail as it should. ``make grade-ir-maps`` gave the workload 69.84 mW with 0.578%
of drop (the four maps are in doc/grade-156).

Clock and memories
------------------

``make clock-report`` on the release layout, every mode, slow and fast corners: clk 1.959 to 2.539 ns, skew
0.580 ns over 7,998 sinks (2,165 clock gate pins among them) at the slow corner in every mode, 0.295 ns at the
fast corner; trace_clk 0.382 ns, ring_clk 0.034 ns. The trig_clk divider and the lockup latch on the pad's
fall arrive at 2.268 and 2.332 ns, inside the rising-edge range. Memory table: A_BIST_CLK equals A_CLK on every
macro at both corners (0.000 ns), and A_CLK leads its A_DOUT registers by at least +0.045 ns at the slow corner
(histogram response) and -0.012 ns at the fast corner (table_a), where the read has margin.

Not run or not judged here
--------------------------

The netlist simulations at 6.4 ns (self-test, drop alert cases, scan) have no cell or wire delays; they check
the function in cycles at the grade's period, and timing rests on sign-off. The queue-full race case needed up
to 400 rounds at 6.4 ns (3 races in 143), against 80 at 7.299 ns. The grade has no RTL patch of its own, so no
run measured a pipelined register read.
