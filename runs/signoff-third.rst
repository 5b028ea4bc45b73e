Third whole sign-off run
========================

The layout of commit a68a579 went through one whole ``signoff run signoff/hinnoya.toml -j 8`` in the
three modes at the three corners, in 41 minutes. It differs from the layout of the second run in four
ways, each fixed at its cause:

* The bond pads are instances of the kit's cell, placed by the floorplan outside each of the 81 pads and
  kept on their pads' nets, and the GDS stage merges the kit's own layout of the cell. The DRC deck then
  counts no Pad.fR marker, because each lies where a bond pad meets its own I/O cell, inside the kit's
  cells. The router had read unconnected bond pads as 486 shorts.
* The scan stitch ends every chain on a register with a driven reset, so chain 0 now ends on a trigger
  output register instead of a head window slot, and scan_out[0] is known after reset.
* The clock stage moves each sink on the clk pad's falling edge (the trig_clk divider behind its clock
  inverter and the two lockup latches) up its own branch, because the pad falls about 0.8 ns slower than
  it rises and the tree builder balances the rising edge alone (run record Clock skew).
* The load repairs at global route and in the ECO run with scan_en free of its case analysis, which
  hides its buffer tree in both modes. A trial layout without that had an inverter of the tree driving
  0.45 pF (2.80 ns of slew against 2.51).

Verdict: SIGNOFF FAIL, 30 checks passed and one failed. Only ``record`` failed, because the bench now
prints its steady window and sign-off's power takes it (92.1 mW against the 61.4 mW recorded for the
whole run). ``--record`` over the checks that give the recorded figures then renewed runs/signoff.csv.
The virus_power_window row of the pending list had been removed while the run was going, and the run
did not report it.

Worst paths
-----------

Setup at the slow corner binds in func and mbist, which time the same functional paths::

    0.347  u_core.u_task_tracker.pseudo_id[0]$_DFFE_PP_/Q  ->  u_core.u_task_tracker.write_a_data[4]$_DFFE_PP_/D
    0.402  u_core.u_event_demux.newest[4]$_DFFE_PN0P_/Q    ->  u_core.u_event_demux.seen[7]$_DFF_PN0_/D
    0.411  u_core.u_histogram.bypass_jitter_hit$_DFF_PN0_/Q ->  u_core.u_histogram.write_jitter_data[60]$_DFFE_PP_/D

The first is a select of the tracker's table write data, whose register drives 245 fF into a chain of
repair buffers and inverters before the and-or select, so its limit is fanout rather than logic depth.
The second is the demux's seen-bit update and the third the histogram's bypass of a same-bin write. In
scan mode setup holds 2.08 ns (recovery of the trig_clk divider from rst_n) at the 40 ns shift period.

Hold at the fast corner binds on the same three paths in every mode::

    0.142  u_core.u_merge.gen_core[7].u_window.slot[2][35]$_DFFE_PP_/Q -> .slot[2][40]$_DFFE_PP_/SCD
    0.145  u_core.u_trigger_unit.pseudo_valid_s5$_DFF_PN0_/Q -> u_core.u_trigger_unit.u_log.u_macro/A_REN
    0.145  u_core.u_merge.gen_core[3].u_window.slot[2][19]$_DFFE_PP_/Q -> .slot[1][15]$_DFFE_PP_/SCD

The first and third are scan shift paths between neighbouring window registers, held by the hold
buffers; the second is the log macro's read enable, for which the flow's hold margin of 0.1 ns was set.

Before and after
----------------

=======================================  ============  ============
Figure                                   Second run    Third run
=======================================  ============  ============
Setup slack, worst mode, slow (ns)       0.399         0.347
Hold slack, worst mode and corner (ns)   0.139         0.142
Clock latency, clk, slow (ns)            2.50          2.66
Clock skew, sign-off's figure (ns)       0.952         0.434
Port skew (ns)                           0.776         0.224
Static IR drop at virus power (%)        0.489         0.638
Power, virus run, typical (mW)           61.4 (whole)  92.1 (window)
Line / branch coverage (%)               97.6 / 97.2   97.6 / 97.2
Mutants, all / control (%)               93.3 / 90.0   93.3 / 90.0
Standard cell area (um2)                 786,141       791,140
Utilization, whole core (%)              51.50         51.64
DRC markers                              943           0
Checks passed                            28            30
=======================================  ============  ============

In the flow, setup read +0.272 ns at global route and -0.707 ns after detailed routing, on two
histogram write-data paths (write_response_data[56] and [40]); the ECO stage repaired them on the
extracted wires to +0.280 ns, with 504 hold buffers of the route stage and 122 of the ECO.

Own checks
----------

``make own-checks`` on the same layout passed every check but one:

==================  ====================================================================
Check               Result
==================  ====================================================================
clock-report        clk 0.364 ns skew (func, mbist), 0.427 ns (scan), insertion 2.843 ns
hold-buffers        1,966 cells, 22,718 um2, 2.87% of cell area
scan-shift          four chains of 1,636 registers, pattern through each
scan-capture        5,775 captured bits equal the synthesized netlist's, 754 of them changed
xprop-reset         every output known 4.2 ns after rst_n falls
power-compare       virus 94.3 mW against workload 79.6 mW (steady) and 83.1 mW (drain)
mbist-netlist       0x0000_0002 on the final netlist, 0x0200_0006 with tracker table B stuck
cases               queue-full race, MBIST fail bits, FIFO_LOST and PARITY_ERRORS pass
view-checks         LEF and SDC pass; the timing views' setup arcs miss by 25 to 29 ps
==================  ====================================================================

The clock report reads sign-off's slow extraction. The flow's own extraction counts the pad's and the
bond pad's pin plates on every port net (1.64 pF on clk against 0.24 pF of pad capacitance in
sign-off's), which slows the board's falling edge into the clk pad and reads 3.56 ns of insertion and
0.66 ns of skew in scan mode. The bond pad's real plate capacitance is estimated at 0.2 pF; with that
load added at each clock pin the report reads 2.91 ns and 0.45 ns. The view-lib miss stands in the
pending list.

Not covered by this run: the faults of the own checks were run by sign-off's faults check (8 of 8
caught); IR drop of the sustained workload ran in its own ``--only power,ir`` run (runs/ir-maps.rst).
