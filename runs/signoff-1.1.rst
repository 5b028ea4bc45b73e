Whole sign-off run of release 1.1
=================================

``signoff run signoff/hinnoya.toml -j 8 --record`` ran on the gated layout of commit dee64d9 from 23:46
on 2026-12-23 to 00:32 on 2026-12-24, in the three modes at the three corners, beside the own checks, the
IR maps and the power breakdown on the same layout. Verdict **SIGNOFF PASS**, 30 checks passed, with
frozen, rebuilt and levels having nothing to judge on a flat top and record writing runs/signoff.csv
afresh::

    PASS  slack        63 of 63 items passed, 143 s
    PASS  clocks       27 of 27 items passed, 375 s
    PASS  lvs          26 of 26 items passed, 1439 s
    PASS  power        5 of 5 items passed, 2157 s
    PASS  mutants      2 of 2 items passed, 2332 s
    PASS  ir           2 of 2 items passed, 2377 s
    PASS  drc          3 of 3 items passed, 2689 s
    PASS  faults       8 of 8 items passed, 73 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hinnoya: 30 passed; not applicable: frozen, rebuilt, levels, record

Setup +0.147 ns (func and mbist, slow corner, from a head window slot into winner_entry_q), hold
+0.110 ns (fast corner, every mode), clock skew 0.459 ns in sign-off's measure, virus power 72.80 mW,
IR drop 0.429% over the virus window in sign-off's figure, cell area 813,591 um2 and 28,353 cells after
synthesis. The record's figures of release 1.0.1 were replaced.

The own checks on the same layout passed every check: clock report 0.535 ns func and mbist and 0.568 ns
scan over every sink with the 2,290 gate pins counted, insertion at most 2.957 ns; hold buffers 2.56%
(1,967 cells); scan shift; scan capture of 8 patterns; outputs after reset; virus against workload
(73.30 against 59.95 mW in the router's timer); MBIST on the final netlist; the directed cases; the view
checks.

A run on the layout of commit 9b29815 (run 11 of runs/clock-gating-layout.rst) from 22:19 to 23:14 had
passed 28 checks and failed three only for the record of release 1.0.1 and for two pending rows whose
checks no longer failed (port skew in scan mode, the scan capture fault). Its layout failed the own
clock report (0.716 ns), which led to the tree of dee64d9.

Power before and after
----------------------

Sign-off's power check over each run's steady window (``make power-breakdown`` on the same layout; release
1.0.1 from runs/power-breakdown.rst), in sign-off's terms:

=================================  ==============  ==============  ==============  ==============
Group (mW)                         Workload 1.0.1  Workload 1.1    Virus 1.0.1     Virus 1.1
=================================  ==============  ==============  ==============  ==============
Clock tree buffers and inverters   16.89           18.61           16.89           18.61
Register clock pins                31.11           13.29           31.17           13.75
Register data and outputs          1.01            1.13            1.38            1.51
Combinational logic                3.63            3.66            5.16            5.17
SRAMs                              15.38           8.84            24.71           16.45
Pads                               9.46            8.73            12.11           11.44
Clock gates                        0.13            5.44            0.13            5.87
Total (power_mw)                   77.62           **59.70**       91.56           72.80
=================================  ==============  ==============  ==============  ==============

=======================  ==============  ==============  ==============  ==============
Unit (mW)                Workload 1.0.1  Workload 1.1    Virus 1.0.1     Virus 1.1
=======================  ==============  ==============  ==============  ==============
receiver and FIFO        2.55            1.91            2.56            1.91
queues                   8.51            4.31            9.25            4.62
demux                    2.69            1.77            2.69            1.77
merge and head windows   10.57           5.58            10.92           6.06
tracker                  14.87           12.19           19.27           18.60
histogram                3.24            1.51            6.77            3.38
trigger unit             2.39            1.55            4.62            2.75
register block and ring  5.96            3.09            5.97            3.21
MBIST                    0.30            0.30            0.30            0.30
clock and reset          0.13            0.10            0.14            0.10
clock tree               16.89           18.60           16.89           18.60
pads                     9.46            8.73            12.11           11.44
=======================  ==============  ==============  ==============  ==============

Units take their SRAMs and their clock gates, and the clock tree group holds every buffer and inverter on
a clock net. The workload draws 59.70 mW against the target of at most 66.4 mW (78.1 mW for release 1.0,
so 23.6% less), and the virus still draws more (72.80 mW). The saving is in the register clock pins
(17.8 mW) and the SRAMs (6.5 mW, from holding A_REN and A_WEN low outside an access), less 5.3 mW for
the 2,290 gate copies and 1.7 mW more in the clock tree, whose leaf buffers now drive the gates a gate
delay earlier than the registers (1,081 leaf cells, 14.6 mW). The router's timer, which the breakdown
uses, gives 53.22 and 65.93 mW. It leaves out the eighth, unconditioned clock-pin table of the scan flop
that sign-off adds on every edge (runs/power-breakdown.rst), and both timers agree on every other group
within 0.03 mW.
