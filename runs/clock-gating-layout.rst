Layout of the clock gates
=========================

The gated RTL (Hinnoya-RTA specification, section Clock gating) has 171 gates in the netlist: 107 new ones
over 3,538 registers and the 64 monitor gates of release 1.0. The first layout of it, with the flow of
release 1.0.1, built a buffer tree behind every gate before the main tree. This record gives the layouts
that were run on 2026-12-23 to find a gate structure that meets setup, the power target and the skew limit
of 0.6 ns with the clock pins of the gates counted as sinks. All figures are the flow's own, at the slow
corner, with the clock report (``make clock-report``) on the flow's slow-corner SPEF of the routed layout,
or on the placement estimate where the layout was not routed. Power is sign-off's own check over the
workload's steady window (``-D workload=test=workload``).

Gates with trees of their own
-----------------------------

A gate of up to 64 registers drove a tree of its own. The tree builder balanced the registers behind it,
so the gate's clock pin arrived up to 1.7 ns ahead of them (u_log_word_clock_gate at 1.25 ns against 2.93 ns
for the registers), which broke the skew limit and took the same time off the enable's setup. The 64-pin
gate nets also pulled their registers together in global placement, away from their data::

    release 1.0.1 flow, ungated RTL    global route: setup  0.170 ns, 1 gcell edge short of tracks
    gated RTL, gates with trees        global route: setup -0.254 ns, 549 gcell edges short of tracks

Copies of a few registers
-------------------------

Each gate is now copied after global placement (flow/gate_split.tcl), so that every copy drives a cluster of
registers directly, found by halving the gate's registers along the longer side until a part holds few
enough of them within a span. The copies share the gate's enable, test enable and clock. A copy of eight
registers with 60 um of wire would pass the 150 ps clock slew that sign-off allows at the typical corner
only with short wires, so the clusters are smaller.

=====  ===============  ==========  ========  ===========  =========  ==========  ==========  ===========
Run    Cluster          Placement   Gates     Tree         Eco setup  Skew func   Skew scan   Workload
=====  ===============  ==========  ========  ===========  =========  ==========  ==========  ===========
1      8 registers      pulled      587       default      (a)        1.64 (b)
2      6, 60 um         pulled      1,474     default      (c)        0.84 (b)
3      6, 60 um         detached    1,737     default      +0.178     0.860                   56.7 mW
4      4, 40 um         detached    2,111     default      -0.821
5      6, 60 um         detached    1,737     no delay     +0.108     0.759
6      4, 40 um         detached    2,111     no delay     +0.028     **0.577**   1.466       56.3 mW
7      as 6             detached    2,111     no delay,    -0.137     0.797       1.052
                                              muxes moved
8      as 6             detached    2,111     as 7, with   -0.038     0.635       0.635
                                              feed buffers
9      4, 40 um, again  detached    2,160     no delay     +0.102     0.583       1.663       57.5 mW
       before the tree
=====  ===============  ==========  ========  ===========  =========  ==========  ==========  ===========

(a) -0.482 ns at global route. (b) At the clock tree, on the placement estimate. (c) -0.727 ns at global
route, with the read multiplexer of reg_block on 0.27 pF wires.

"Pulled" is a global placement with the gate nets in place, "detached" one with the gated clock pins taken
off their gates until it ends, so that each register lies where its data put it. Detached placement cost
the copies their size (2.0 to 2.5 registers a copy on average) and gained setup and routing room. The
power of run 3, against 77.6 mW for release 1.0.1, shows that the copies still pay: the register clock
pins fell from 31.1 to 13.3 mW and the SRAMs from 15.4 to 8.8 mW, and the 1,737 gates drew 4.2 mW.

"Default" trees balance the registers behind a gate, so the gate leads them by its own delay (0.15 to
0.35 ns) and the skew over registers and gate pins is the spread of the registers plus that delay. In runs 3
and 5 the spread of the registers alone was 0.717 and 0.759 ns, with the tracker's registers 0.3 ns late
behind a slow branch and the memory pins early. "No delay" (clock_tree_synthesis -no_insertion_delay)
balances the gate pins with the free-running registers, so the gated registers trail by the gate delay,
and the tree came out tighter: free-running registers within 0.14 ns from the 5th to the 95th
percentile in run 5.

The same option also ignores the time behind the test clock muxes, which carry clk to the trace_clk and
ring_clk registers in scan mode. In run 6 the ring_clk registers arrive 0.8 ns after the rest of clk in
scan mode (3.395 ns), where release 1.0.1 had 0.483 ns of skew in scan mode. Moving the scan input of both
muxes up the tree (run 7) and feeding each from there through a buffer of its own (run 8) brought scan mode
in line with the functional modes, but the upper tree then carried the extra loads, and both setup and the
functional skew were lost.

Run 9 (commit d691f14) copies the gates again before the tree, where the repairs of placement had moved
two registers of one copy 110 um apart (178 ps of clock slew at the typical corner in the fifth whole
sign-off run), never ends a clock tree's part of a scan chain on a synchronizer's first stage, and repairs
load limits again after the eco's hold buffers with a wider margin (a buffer 400 um from the A_REN pin of
queue 3 had left 0.61 ns of slew against 0.60 ns). A span of 32 um in place of 40 um lost 2.6 ns of setup
at the global route and was not routed.

Run 6 is the layout of the commit that copies the gates (8bda361). Its eco clocks two registers of
task_tracker.bypass_b_data behind a buffer of their own, since the carry chain into them missed by
0.008 ns after the routed repair.

Synthesis aim and the skew over every sink
------------------------------------------

With each FIFO word and window slot made a register of its own (commit e6aacf4), the same flow placed the
design differently and missed setup: global route at -0.953 ns, the eco at -0.728 ns with three delay
cells on a data pin of the tracker's table, and at -0.146 ns once the ring_clk mux was moved as well. The
misses were the tracker's 32-bit and 50-bit sums, which synthesis had built as ripple chains arriving 5 to
6.6 ns into the 7.3 ns period because it saw slack on ideal clocks. Synthesis now aims at 90% of the
period (commit 55dd78d, 147 more cells, 0.04% more area), and the same layout reached +0.303 ns setup and
+0.107 ns hold after the eco (run 11).

Run 11 also moves the scan input of both test clock muxes (commit 9b29815), which put the ring_clk
registers in line with clk in scan mode. Its clock report failed in every mode, though (0.716 ns in func),
and the two ends told the cause: the memories' clock pins at 2.181 ns, which the tree builder placed early
as useful skew for the read paths (the bounds memory's read path was the worst at +0.30 ns), and gated
registers at up to 2.898 ns, trailing their gates by 0.16 to 0.30 ns (median 0.16 for one register, 0.23
for four). The runs below tried to close that spread.

=====  ==============================================  ==========  =========  ==========  ==========
Run    Change on run 11                                Global      Eco setup  Skew func   Skew scan
                                                       route                  (limit 0.6)
=====  ==============================================  ==========  =========  ==========  ==========
11     none (commit 9b29815)                           +0.129      +0.303     0.716       0.764
12     tree stage: gates moved up their branch and     not read    +0.238     0.660
       early sinks delayed, on placement estimates
12a    as 12, gate pins delayed too                    -0.671      +0.133     0.977
13     the router's own clock tree repair on the       +0.129      +0.303     0.716
       routed tree                                                 (rounds
                                                                   undone)
14     eco: gates moved up to any net of their branch  +0.129      +0.316     0.817
14a    eco: gates moved one level within 80 um, early  +0.129      +0.324     0.627 (a)
       sinks and memory pins behind one buffer
14b    as 14a with a tail of 0.22 ns and two buffers   +0.129      -0.094
15     tree stage: a buffer in front of early memory   -1.026                 not routed
       pins
16     tree that counts the time behind each gate      -0.551      +0.212     0.536       0.679 (b)
17     as 16, eco buffers at the test clock mux's      -0.551      +0.040     **0.535**   **0.568**
       scan input, load limits repaired once more
=====  ==============================================  ==========  =========  ==========  ==========

(a) Two data pins of the response memory over the 0.60 ns slew limit after the eco's hold buffers, which
the later memory clock had asked for. (b) The trace_clk subtree behind its mux arrived early in scan mode
(gate pins at 2.274 ns against 2.417 ns for clk).

Moving gates up their branch failed on the wire to the new driver, which the prediction left out (run 14
moved two tracker gates to 2.194 ns), and most late gates had no room on the net above (run 14b kept 69 of
73). Delaying memory pins took the read paths' useful skew, and the router's repair undid its rounds when
they cost hold (0.03 ns) or raised the skew (1.204 ns). The default tree (run 16) shifts the gated
registers onto the free-running ones and the gate pins early by the gate's delay, so the early end stays
the memory pins and the late end falls by that delay. Two further runs that changed the tree stage's mux
prediction stopped at global route (-2.507 and -1.116 ns), where congestion near the clock channel (1.9%
of the die over 100%, 11 to 30 gcell edges without a free track) makes the global route's timing swing by
over 1 ns between placements that differ little.

Run 17 is the flow of the commit that follows these records. Its eco puts one buffer at the scan input of
the trace_clk mux (the subtree at 1.947 to 2.600 ns against 2.044 to 3.109 ns for the rest of clk, in the
eco's late arrivals) and none at the ring_clk mux, and it ends at +0.040 ns setup, +0.111 ns hold and no
limit violation. Clock insertion is at most 2.957 ns.

Capture timing
--------------

A scan mode with scan_en left free, so that the capture cycle would be timed too, was run once on the flow
of run 6. Its repairs ran differently, and the histogram's write path then missed setup by 1.8 ns at the
global route, so the scan mode keeps scan_en at 1 and the capture cycle stays untimed (listed).

Not run
-------

Power was measured on runs 3, 6 and 17 only. No run placed the copies before global placement, and no run
tried a stronger gate cell, since the kit has only sg13g2_slgcp_1 with a test enable.
