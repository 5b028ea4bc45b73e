First whole sign-off run
========================

The first routed layout (window of three, 1,905.12 um core, routed on Metal2 to Metal5, filled, with seal
ring) went through one whole ``signoff run signoff/hinnoya.toml`` in all three modes at the three corners.
It ran 44 minutes on six cores. DRC reported after 35 minutes and LVS after 44. The
layout was the router's first result from commit 71244ad plus the uncommitted clock-tree and routing
scripts of that time, so the run decided the fixes below rather than any figure in the README.

Verdict: SIGNOFF FAIL, 16 checks passed. Passed in full: lock, design, size, bench, coverage (97.6% of
lines, 97.0% of branches), placement, antenna, corners, sdc, constrained, exceptions, clocks, routing
(no router violation), macros, lvs (25 of 25) and goals (merge_cycles_per_event 2.0, workload_dropped 0).

Failures and their causes
-------------------------

Six checks could not read the layout netlist::

    ERROR: Cannot add cell `\scan_tie_high' because a signal with the same name was already created

The scan stitching named the tie cell and its net alike. rtl, structure, crossings, equiv, power, ir and the
final-netlist half of gatesim stopped there, and the net had no parasitics. The stitching must name the
net apart from the cell.

mutants could not start: with no mutant inserted the workload dropped 928 events. Two run-time indexed
part-select writes (last-seen timestamps in the demux, histogram lanes) were written by the mutation
netlist as selects with a negative base, which its simulator places in slice 0. They were rewritten as
loops over fixed slices (commit d3f21e2), and a separate ``--only mutants`` run then passed: 28 of 30
caught over all modules and 18 of 20 in control logic.

gatesim failed every run on the synthesized netlist from an all-ones start, because the bench judged a
one-bit ring frame while rst_n was still low. The bench now discards ring bits during the chip reset
(commit 58dea28).

slack::

    setup/func/slow_1p08V_125C: -0.018 ns, u_core.u_merge.gen_core[3].u_window.slot[0][2] to u_core.u_merge.winner_entry_q[12]
    removal/scan/slow_1p08V_125C: -0.171 ns, rst_n to u_core.u_clock_reset.u_ring_reset.stage2_q/RESET_B
    hold/scan/slow_1p08V_125C: -0.183 ns, ring_in_frame to u_core.u_ring_node.frame_line[0]/D

The scan-mode misses are input ports with the tester's 2 ns minimum delay against the clk tree's 2.5 ns
latency. Hold was repaired only in the functional constraints, so the repair must also see the scan mode.

electrical: one driver, ``_47690_/X``, at 337 fF against 300 fF at the slow corner.

grid: IOVDD and IOVSS had no block pin and no source, so the pad ring's I/O supply was not fed.

drc (12,635 markers): fill too close to the seal ring corner (AFil.c, GFil.d), 22 Metal2 fill shapes
spaced under 0.42 um (M2Fil.c), Metal3 and Metal5 density under 25% in an 800 um window (M3Fil.h,
M5Fil.h), pad exit-metal lengths (Pad.fR on Metal2 to TopMetal2) and 11,664 TopVia2 cuts under the bond
pads (Pad.kR).

record: runs/signoff.csv had no row yet, so the record check cannot pass before a run with ``--record``.

Figures
-------

=======================================  =============
Figure                                   First run
=======================================  =============
Setup slack, func and mbist, slow (ns)   -0.018
Hold slack, scan, slow (ns)              -0.183
Hold slack, func, fast (ns)              0.070
Clock latency, clk, slow (ns)            2.49
Standard cell area (um2)                 770,362
Utilization, whole core (%)              51.07
Wire length (m)                          4.01
Router violations                        0
DRC markers                              12,635
=======================================  =============

Not run or not judged in this run: power and IR drop (stopped at the netlist), crossings and equivalence
(same), and the final-netlist gate simulations.
