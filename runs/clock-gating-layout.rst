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

Capture timing
--------------

A scan mode with scan_en left free, so that the capture cycle would be timed too, was run once on the flow
of run 6. Its repairs ran differently, and the histogram's write path then missed setup by 1.8 ns at the
global route, so the scan mode keeps scan_en at 1 and the capture cycle stays untimed (listed).

Not run
-------

Power was measured on runs 3 and 6 only. No run placed the copies before global placement, and no run
tried a stronger gate cell, since the kit has only sg13g2_slgcp_1 with a test enable.
