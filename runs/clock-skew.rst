Clock skew on the falling edge
==============================

The specification holds the core clock to 3.5 ns of insertion from the clk pad and 0.6 ns of skew at the slow
corner, over every sink of the clock. The second whole sign-off run (layout of commit 47b5389) gave
clock_skew_ns 0.952 ns, while the clock report of the project passed the same layout at 0.437 ns. This record
breaks the sign-off figure down, corrects the report and changes the tree so that the sinks on the falling edge
of the pad arrive with the rest.

Sign-off's figure
-----------------

Sign-off takes the latency at each sink's active edge, midway between the early and the late arrival, so the
constraints' derates (0.95 early, 1.05 late) cancel. The figure is the largest spread of any clock in any mode.
It is set at the slow corner in scan mode, between a rising-edge register and a lockup latch that opens on the
falling edge of the pad. In func and mbist the trig_clk divider is last, which gives 0.951 ns. At the fast
corner the spread is 0.458 ns and at the typical corner 0.658 ns.

=====  =========  =====  ===============================================================  ==========
Mode   Clock      Sinks  Earliest and latest sink                                         Latency ns
=====  =========  =====  ===============================================================  ==========
func   clk        5803   u_reg_block.g_monitor[21].slot_q[8] CLK, pad rise                2.316
func   clk               scan_lockup_0 GATE_N, pad fall                                   3.150
func   clk               trig_clk_q CLK behind the inverter _54419_, pad fall             3.267
func   trace_clk  514    u_event_cdc.storage[3][20] CLK, pad rise                         1.095
func   trace_clk         scan_lockup_1 GATE_N, pad fall                                   1.997
scan   clk        6546   u_reg_block.g_monitor[21].slot_q[8] CLK, pad rise                2.316
scan   clk               scan_lockup_1 GATE_N, pad fall                                   3.268
=====  =========  =====  ===============================================================  ==========

The rising-edge sinks alone span 2.316 to 2.752 ns. Sign-off lists no SRAM clock pins. The 28 pins of the
macros come earlier still (2.297 ns at the A_CLK pin of queue 0).

The cause is the pad. With the board driver of the constraints (an sg13g2_IOPadOut16mA driving the clk pin,
0.51 ns rise and 0.71 ns fall slew), the sg13g2_IOPadIn of clk delays its rise by 0.166 to 0.183 ns and its fall
by 0.928 to 1.031 ns (early to late). The tree after the pad is built and balanced for the rising edge, and its
buffers treat both edges alike. The same register shows this on the routed layout with the flow's slow-corner
SPEF, in the router's timer::

    g_monitor[21].slot_q[8]/CLK   pad rise  2.20 early  2.45 late
                                  pad fall  2.95 early  3.27 late
    trig_clk_q/CLK (via _54419_)  pad fall  3.11 early  3.45 late

Every sink that acts on the pad's fall is therefore about 0.8 ns late, whatever its branch. Its own branch is
ordinary. The divider's path has 15 cells (the pad, three trunk buffers, the root, nine tree buffers down to its
own sg13g2_buf_4 leaf, and the sg13g2_inv_8), and on the pad's rise it would arrive within the rising range.

The pad is at (1232, 140) um on the south edge. The trunk runs north up the channel to (1301, 1334) um, near the
core centre, and the root buffer of the tree is at (1550, 1539) um. The divider and its inverter sit east of the
root at (2077, 1561) um, and scan_lockup_0 north of it at (1413, 2162) um. scan_lockup_1 sits in the north-west
at (644, 2140) um, beside the trace_clk test mux at (776, 2196) um. That mux takes clk in scan mode from
clkbuf_leaf_1__00792_, a net three levels below the root.

The clock report
----------------

The report measured the rising edge at every sink and put the sinks on the pad's fall into a group of their own
("clk fall"), which it judged apart, so the divider passed as a group of one sink at 3.367 ns. It also read the
unscaled SPEF and the late arrival. It now takes every clock pin of the registers and latches and every pin of
the memories that clocks a check or an output, finds the active edge from the cell's arcs (the opening edge for a
latch), and gives one figure per clock over all of them, midway between early and late. The sinks of each pad
edge follow as detail lines. ``make clock-report`` runs it in the func, mbist and scan modes and reads the
slow-corner SPEF beside the layout. The former figures below are on the flow's unscaled SPEF, the corrected ones
on sign-off's extraction.

On the layout of the second whole run, with sign-off's own extraction, the corrected report fails as it
should. The figures differ from sign-off's only by the SRAM pins::

    clock insertion and skew at the slow corner, scan.sdc, 6574 sinks, .../slow_1p08V_125C.spef
    clock             sinks   min_ns   max_ns  skew_ns   limit_ns  result  earliest, latest
    clk                6574    2.297    3.268    0.971  3.5 / 0.6    FAIL  ...u_sram.u_macro/A_CLK, scan_lockup_1/GATE_N
      pad rise         6571    2.297    2.757    0.459
      pad fall            3    3.150    3.268    0.118

=============================  ===================  ===================
Report on layout 47b5389       Former               Corrected
=============================  ===================  ===================
clk, func                      0.437 pass           0.970 FAIL
clk, scan                      not measured         0.971 FAIL
trace_clk, func                0.043 pass           0.902 FAIL
ring_clk, func                 0.111 pass           0.107 pass
=============================  ===================  ===================

The tree
--------

After the tree is built, the clock stage now finds every sink whose active edge comes from the pad's fall and
moves it, together with its own chain of single-load buffers and inverters, up its branch to the net whose
arrival brings it nearest the middle of the clock's rising-edge sinks. It climbs no higher than a mux or clock
gate, and only onto nets below the fanout limit of 8. Two passes are made, the second with the new wire in the
estimate. A latch behind a test clock mux can rise no higher than the mux, and in scan mode it then still trails
by most of the pad's fall. For that case the mux's clk input is moved up the clk tree to the net that gives the
least spread in scan mode, predicted from the delays behind the mux in mbist mode. The mux's other input, and so
func mode, is unchanged. Sinks, edges and muxes are found by query.

The trial took the placement of commit da9f31d (bond pads in the floorplan, new scan stitch) and ran the clock
and routing stages on copies with four threads. The same routing was run on the previous clock stage for the
before column. Both routes stopped with 486 router markers, all shorts at the new bond pads, after writing their
final views. On the tree of the new stage the divider's leaf went to clknet_1_0_0__00792_, scan_lockup_0's to
clknet_2_1__f__00792_, scan_lockup_1's to the mux output _00795_, and the mux's clk input from
clknet_leaf_1__00792_ to clknet_1_0_0__00792_.

==========================================  ===============  ===============
Placement of da9f31d, slow corner           Before           After
==========================================  ===============  ===============
clk skew, func, routed (ns)                 1.067            0.427
clk skew, scan, routed (ns)                 1.067            0.453
trace_clk skew, func, routed (ns)           0.888            0.434
clk insertion, largest, routed (ns)         3.165            2.768
Falling-edge sinks of clk, routed (ns)      3.058 to 3.165   2.420 to 2.744
scan_lockup_1 on trace_clk, routed (ns)     1.992            1.585
Sign-off clocks check, clock_skew_ns        0.981            0.450
Sign-off clock_latency_ns                   2.304            2.559
Sign-off port_skew_ns                       0.851            0.243
Setup WNS after the tree (ns)               0.129            0.153
Hold WNS after the tree (ns)                -0.593           -0.569
Setup / hold WNS after repair (ns)          0.473 / 0.101    0.543 / 0.100
Hold repair area (um2)                      14,742           8,272
Setup / hold WNS routed (ns)                -0.364 / 0.039   -0.023 / 0.035
==========================================  ===============  ===============

``signoff run --only clocks`` passed its 27 items on both routed layouts. After the change its largest spread is
in scan mode, between u_event_cdc.storage[7][18] at 2.292 ns and u_histogram.write_response_data[36] at
2.742 ns. The second whole run had 0.952, 2.501 and 0.776 for the three figures.

Every clk sink arrives 0.26 ns later on average after the change. About 0.1 ns of that is the load that the
moved pins put on clknet_1_0_0__00792_ (0.43 pF against 0.22 pF, a level-1 net), and most of the rest is a
detour of the trunk net between the first two trunk buffers, routed 1,901 um long against 460 um before. No
other route of these placements shows that detour, and the stage does nothing to prevent it.

A later placement from the flow went through the previous and the new clock stage as well, with placement
estimates. The new stage moved the same kinds of pins, to clknet_2_3_0, clknet_3_1__f and _00795_, and the mux
input to clknet_2_1_0.

==========================================  ===============  ===============
Second placement, placement estimate        Before           After
==========================================  ===============  ===============
clk skew, func / scan (ns)                  1.154 / 1.322    0.526 / 0.572
trace_clk skew, func (ns)                   0.872            0.412
clk insertion, largest (ns)                 3.794            3.052
Setup / hold WNS after the tree (ns)        -0.866 / -0.683  -0.858 / -0.683
Setup / hold WNS after repair (ns)          0.522 / 0.101    0.700 / 0.100
Hold repair area (um2)                      10,153           11,572
==========================================  ===============  ===============

The placement estimate of the report reads 0.1 to 0.3 ns more spread than the routed and extracted layout (on
the first placement, scan mode, 0.723 ns against 0.453 ns routed), so the routed figures decide. A lockup latch
now closes before its launching register, which only adds hold margin at the latch.

Not checked here: the fast corner beyond sign-off's clocks check, the whole sign-off run, the equivalence check,
the crossings check and the scan shift simulation on the new netlist, and a route without the bond pad shorts.
