Whole sign-off runs of the gated design
=======================================

Two whole ``signoff run signoff/hinnoya.toml -j 8 --record`` runs were made on 2026-12-23 on layouts of
the clock-gated RTL, in the three modes at the three corners. Neither is signed off. The gate structure of
both layouts is described in runs/clock-gating-layout.rst.

Fifth run, layout of commit 8bda361
-----------------------------------

From 18:18 to 19:05 (the own checks and further layouts ran beside it). Verdict **SIGNOFF FAIL**, 26
checks passed, four failed::

    PASS  slack        63 of 63 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          26 of 26 items passed
    PASS  drc          3 of 3 items passed
    ERROR rtl          0 of 1 items passed
    FAIL  crossings    12 of 13 items passed
    FAIL  clocks       24 of 27 items passed
    FAIL  faults       7 of 8 items passed
    SIGNOFF FAIL hinnoya (not signed off): 26 passed; failed: rtl, crossings, clocks, faults

Its figures (written by --record, not committed): setup +0.132 ns, hold +0.105 ns, virus power 68.96 mW,
cell area 805,904 um2, 28,206 cells after synthesis. The four failures:

* rtl: sign-off's reading of the RTL leaves a memory ($mem_v2) that it cannot map to registers::

      read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

  The gated RTL writes the entries of two arrays (storage in event_cdc, slot in head_window) from
  generate blocks, each entry on its own gated clock, so such an array can read as one memory with write
  ports on several clocks, which the reading's memory mapping leaves alone. Which of the two it kept was
  not traced. The likely fix is a register of its own for each entry in its generate block. Not yet
  changed.
* crossings: scan chain 0 left the trace_clk tree on the first stage of the Gray-pointer synchronizer
  (u_wr_gray_sync.stage1_q[3]), whose output then also fed the lockup latch scan_lockup_0. The stitching
  now never ends a tree's part of a chain on such a stage (commit d691f14).
* clocks: two registers of a head window saw 178 ps of clock slew at the typical corner, against 150 ps,
  behind a gate copy whose two registers the placement repairs had moved 110 um apart. The flow now
  copies the gates again before the tree (commit d691f14).
* faults: the planted fault scan_capture_gates_swapped (the first 100 two-input NAND cells of the final
  netlist turned into NOR cells) was not caught by ``make scan-capture``, which exited 0. Not yet traced.

The own checks on the same layout: clock report FAIL in scan mode (1.466 ns of skew, ring_clk registers
at 3.395 ns behind the test clock mux), func and mbist pass (0.577 ns); hold buffers 3.53% (2,859 cells);
power-compare, scan shift, scan capture, outputs after reset, MBIST on the final netlist, the directed
cases and the view checks pass. In the router's timer at the typical corner the virus draws 69.45 mW
against 56.51 mW for the workload over their steady windows.

Sixth run, layout of commit d691f14
-----------------------------------

From 19:23 (views first) to 20:17, with the power breakdown beside it. Verdict **SIGNOFF FAIL**, 27
checks passed, three failed (rtl, clocks, faults); crossings and the clock slew now pass, and slack, power,
ir, lvs, drc, mutants and gatesim pass::

    ERROR rtl          0 of 1 items passed
    PASS  crossings    13 of 13 items passed
    PASS  slack        63 of 63 items passed
    FAIL  clocks       26 of 27 items passed
    PASS  lvs          26 of 26 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  faults       7 of 8 items passed
    SIGNOFF FAIL hinnoya (not signed off): 27 passed; failed: rtl, clocks, faults

Setup +0.182 ns, hold +0.107 ns, virus power 70.12 mW. runs/signoff.csv keeps the record of release
1.0.1, since neither gated run is signed off.

* faults: scan_capture_gates_swapped was again not caught by ``make scan-capture``; not traced.
* rtl: the memory read as above, unchanged.
* clocks, port_skew in scan mode at the slow corner: the ring_clk reset synchronizer
  (u_ring_reset.stage1_q), a register on a port path, arrives at 3.433 ns against a mean of 2.16 ns, over
  the 1.2 ns that sign-off allows. It is the scan-mode lateness of the ring_clk registers behind their test
  clock mux, which the own clock report shows too (1.663 ns of skew in scan mode, 0.583 ns in func and
  mbist).

Power before and after
----------------------

Sign-off's power check over each run's steady window (``make power-breakdown`` on the layout of
d691f14, beside the sixth run; release 1.0.1 from runs/power-breakdown.rst), in sign-off's terms:

=================================  ==============  ==============  ==============  ==============
Group (mW)                         Workload 1.0.1  Workload gated  Virus 1.0.1     Virus gated
=================================  ==============  ==============  ==============  ==============
Clock tree buffers and inverters   16.89           16.66           16.89           16.66
Register clock pins                31.11           13.28           31.17           13.75
Register data and outputs          1.01            1.13            1.38            1.52
Combinational logic                3.63            3.67            5.16            5.08
SRAMs                              15.38           8.84            24.71           16.45
Pads                               9.46            8.70            12.11           11.06
Clock gates                        0.13            5.18            0.13            5.61
Total (power_mw)                   77.62           **57.47**       91.56           70.12
=================================  ==============  ==============  ==============  ==============

By unit, workload (sign-off's column, SRAMs with their unit): receiver and FIFO 2.55 to 1.91, queues 8.51
to 4.23, demux 2.69 to 1.71, merge and head windows 10.57 to 5.77, tracker 14.87 to 12.05, histogram 3.24
to 1.53, trigger unit 2.39 to 1.47, register block and ring 5.96 to 2.90, MBIST 0.30 to 0.30, clock
tree 16.89 to 16.65, pads 9.46 to 8.70.

The workload draws 57.47 mW against the target of at most 66.4 mW, and the virus still draws more
(70.12 mW). The saving is in the register clock pins (17.8 mW) and the SRAMs (6.5 mW, from holding
A_REN and A_WEN low outside an access), less 5.0 mW for the 2,160 gate copies. The clock tree itself
did not shrink: the gate copies take the place of the registers as its sinks.
