Fourth whole sign-off run
=========================

The layout of commit b2ac399 went through one whole ``signoff run signoff/hinnoya.toml -j 8 --record`` in
the three modes at the three corners, from 10:21 to 10:56 on 2026-12-23. It differs from the layout of the
third run (commit a68a579, release 1.0) in two ways, each fixed at its cause:

* Every layout stage draws its estimates from the extraction rules with the slow corner's capacitance,
  where the platform's layer values had put Metal5 at half of its extracted capacitance
  (runs/route-estimates.rst).
* The flow's extraction writes each port net with no wire and the bond pad's plate of 0.165 pF at the
  pad's pin. It had hung the bond pad's six stacked pin plates (1.62 pF) on every port net behind 60 ohms,
  which made the timing views fail with input slew and kept the clock report on sign-off's extraction
  (runs/views.rst).

Verdict: **SIGNOFF PASS**, 30 checks passed, and frozen, rebuilt, levels and record not applicable (the
run wrote its 19 figures to runs/signoff.csv instead of comparing them)::

    PASS  slack        63 of 63 items passed, 176 s
    PASS  power        5 of 5 items passed, 520 s
    PASS  ir           2 of 2 items passed, 1122 s
    PASS  mutants      2 of 2 items passed, 1438 s
    PASS  lvs          26 of 26 items passed, 1586 s
    PASS  drc          3 of 3 items passed, 2015 s
    SIGNOFF PASS hinnoya: 30 passed; not applicable: frozen, rebuilt, levels, record

Worst paths
-----------

Setup at the slow corner binds in func and mbist, which time the same functional paths::

    0.518  u_core.u_task_tracker.offset_s4[3]$_DFFE_PP_  ->  u_core.u_task_tracker.bypass_b_data[23]$_DFFE_PP_
    0.523  u_core.u_task_tracker.offset_s4[3]$_DFFE_PP_  ->  u_core.u_task_tracker.bypass_b_data[24]$_DFFE_PP_
    0.531  u_core.u_task_tracker.offset_s4[1]$_DFFE_PP_  ->  u_core.u_trigger_unit.trigger_fire_s5$_DFF_PN0_

In scan mode setup holds 2.498 ns, from rst_n into the recovery check of the trig_clk divider, at the 40 ns
shift period. Hold binds at the fast corner, the same in every mode on its first path::

    0.122  u_core.u_event_demux.q_wr_entry[42]$_DFFE_PP_  ->  u_core.g_queue[2].u_core_queue.u_sram.u_macro/A_DIN[42]
    0.131  u_core.u_mbist_ctrl.bus_addr_q[1]$_DFFE_PN0P_   ->  u_core.g_queue[5].u_core_queue.u_sram.u_macro (scan, mbist)
    0.144  u_core.u_trigger_unit.hist_jitter_bin[0]$_DFFE_PP_ -> u_core.u_histogram.jitter_lane_s6[0]$_DFF_P_ (func)

The first two are SRAM inputs, for which the flow keeps a hold margin of 0.1 ns.

Before and after
----------------

=======================================  ============  ============
Figure                                   Third run     Fourth run
=======================================  ============  ============
Setup slack, worst mode, slow (ns)       0.347         0.518
Hold slack, worst mode and corner (ns)   0.142         0.122
Clock latency, clk, slow (ns)            2.66          2.70
Clock skew, sign-off's figure (ns)       0.434         0.488
Port skew (ns)                           0.224         0.263
Static IR drop at virus power (%)        0.638         0.555
Power, virus run, typical (mW)           92.1          91.6
Line / branch coverage (%)               97.6 / 97.2   97.6 / 97.2
Mutants, all / control (%)               93.3 / 90.0   93.3 / 90.0
Standard cell area (um2)                 791,140       779,481
Utilization, whole core (%)              51.64         51.32
DRC markers                              0             0
Checks passed                            30            30
=======================================  ============  ============

In the flow the worst setup slack read +0.170 ns after the repair on global routes, +0.420 ns after the
detailed route and +0.416 ns after the ECO, which repaired no setup path and added 603 hold buffers up to
the flow's margin. The stage-by-stage figures are in runs/route-estimates.rst.

Own checks
----------

``make own-checks`` on the same layout passed every check:

==================  ====================================================================
Check               Result
==================  ====================================================================
clock-report        clk skew 0.469 ns (func, mbist), 0.483 ns (scan), insertion 2.996 ns
hold-buffers        1,825 cells, 20,802 um2, 2.67% of cell area
scan-shift          four chains of 1,636 registers, pattern through each
scan-capture        6,544 registers captured and unloaded, no bit differs from the reference
xprop-reset         every output known 4.2 ns after rst_n falls
power-compare       virus 92.1 mW against workload 77.9 mW (steady) and 81.4 mW (drain)
mbist-netlist       0x0000_0002 on the final netlist, and a fail with one stuck macro cell
cases               queue-full race, MBIST fail bits, FIFO_LOST and PARITY_ERRORS pass
view-checks         view-lef, view-lib at all three corners and both conditions, view-sdc
==================  ====================================================================

The clock report now reads the flow's own slow extraction. Not covered by this run: the IR drop of the
sustained workload, which ran in its own ``--only power,ir`` run (``make ir-maps``, runs/ir-maps.rst).
The faults of the own checks ran in sign-off's faults check.
