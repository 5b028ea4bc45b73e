Second whole sign-off run
=========================

The layout of commit 47b5389 (window of three, the placed clock trunk, hold repair in the functional and
scan modes, the ECO stage, fill, seal ring and bond pads) went through one whole
``signoff run signoff/hinnoya.toml --record`` in the three modes at the three corners, on eight cores,
in 36 minutes. Every fix found by the first run had landed: the scan tie net has its own name, the
I/O supply is fed from its pads, fill keeps off the seal ring and the pads, the bond pads carry no
TopVia2, and Metal3 and Metal5 are filled to the window density.

Verdict: SIGNOFF FAIL, 28 checks passed and one failed. The pending row for the remaining DRC rule was
added after the run had started, so the run could not count it as open.

Only DRC failed, on the kit's recommended exit-metal rule at the bond pads::

    fail rule/Pad.fR_M2: 508 of '6.9. Pad.fR_M2 : Min. recommended M2 exit length is 7.0 um'
    fail rule/Pad.fR_TM2: 111 of '6.9. Pad.fR_TM2 : Min. recommended TM2 exit length is 7.0 um'

and 81 on each of Metal3 to TopMetal1, 943 markers in all. The GDS step adds the bond pads as flat
shapes, so the check does not see the kit's bond pad cell, whose markers against the I/O pads it leaves
uncounted. The fix is to place the bond pads in the database at the floorplan stage and give the sign-off
configuration their LEF. It was not made in this run.

=======================================  ============  ============
Figure                                   First run     Second run
=======================================  ============  ============
Setup slack, worst mode, slow (ns)       -0.018        0.399
Hold slack, worst mode and corner (ns)   -0.183        0.139
Clock latency, clk, slow (ns)            2.49          2.50
Static IR drop at virus power (%)        not run       0.489
Power, virus run, typical (mW)           not run       61.4
Line / branch coverage (%)               97.6 / 97.0   97.6 / 97.2
Standard cell area (um2)                 770,362       786,141
Utilization, whole core (%)              51.07         51.50
Router violations                        0             0
DRC markers                              12,635        943
Checks passed                            16            28
=======================================  ============  ============

The IR drop limit is 1.6% at the virus power (2% at 1.25 times that power), so 0.489% leaves a factor of
three. Gate simulation passed every run on the synthesized and final netlists from three random starts
and from all ones. Mutants caught 28 of 30 over all modules and 18 of 20 in control logic; the four
survivors are listed with their reasons in the README.

Not covered by this run: the project's own checks (run separately with ``make own-checks``), and IR
drop of the sustained workload (a separate ``--only power,ir`` run with the workload set through
``-D workload=test=workload``).
