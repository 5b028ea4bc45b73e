Routed timing against sign-off
==============================

The routed database was judged by ``signoff run --only slack,electrical`` after each change. The first routed
database met timing in the flow's own extraction (setup 0.257 ns, hold 0.082 ns) and failed at sign-off::

    fail setup/func/slow_1p08V_125C: -0.017981 ns (at least 0), u_core.u_merge.gen_core[3].u_window.slot[0][2]$_DFFE_PP_/Q to u_core.u_merge.winner_entry_q[12]$_DFFE_PP_/D
    fail removal/scan/slow_1p08V_125C: -0.17078 ns (at least 0), rst_n to u_core.u_clock_reset.u_ring_reset.stage2_q$_DFF_PN0_/RESET_B
    fail hold/scan/slow_1p08V_125C: -0.18271 ns (at least 0), ring_in_frame to u_core.u_ring_node.frame_line[0]$_DFF_PN0_/D
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _47690_/X 337.2 fF (at most 300)

Three causes were found. The platform's wire values set the resistance of every via to a tenth of the
technology LEF's (2 ohm for 20 on Via1 to Via4), and the database kept that value, so the flow's estimates and
extraction read vias as nearly free. The flow timed only the MBIST mode, while in scan mode clk reaches the
ring node through the test clock mux and a tree of its own, 2.6 ns after the pad, later than the tester's
inputs at 2.0 ns. And sign-off extracts the slow corner with 12% more wire capacitance and the fast corner with
12% less, where the flow used one nominal extraction.

The fixes, in the order they were judged:

* The cut layers take the technology LEF's resistance in every stage.
* From the clock tree on, both the MBIST and the scan mode are timed and repaired, each at both corners.
* Load limits are repaired with a 15% margin, and again after hold repair, because a hold buffer had been
  left as a weak driver across two queue SRAMs (A_DIN[15] at a 0.76 ns slew against 0.595 ns).
* The flow extracts once and scales the capacitance per corner as sign-off does. The routed database then
  reads setup -0.015 ns and one load over its limit, close to sign-off's own figures, and the ECO stage
  repairs those last violations on the extracted wires and routes the changed nets again.

==============================  ==============  ==============  ==============  ==============  ==============
Sign-off figure                 First route     LEF vias, scan  Load margin     Repair after    Final, ECO
                                                mode                            hold
==============================  ==============  ==============  ==============  ==============  ==============
Setup (ns)                      -0.018          0.291           0.356           0.327           0.399
Hold (ns)                       -0.183          0.046           0.006           0.030           0.139
Capacitance over limit (pins)   1               2               0               0               0
Slew over limit (pins)          0               0               2               0               0
Flow's own setup / hold (ns)    0.257 / 0.082   0.564 / 0.068   0.486 / 0.032   0.476 / 0.062   0.356 / 0.140
==============================  ==============  ==============  ==============  ==============  ==============

The final check reads::

    PASS  slack        63 of 63 items passed, 59 s
    PASS  electrical   28 of 28 items passed, 59 s
    figures: period_ns=7.299 setup_slack_ns=0.39945 hold_slack_ns=0.13944

The ECO changed 716 cells and routed 1,184 nets again. Hold buffers take 2.4% of the standard cell area
(18,997 of 786,141 um2). The ECO's own check was seen to fail on the routed database with its repairs left
out (setup -0.015 ns, one limit violation). Only slack and electrical were run. The other groups of sign-off,
the decks among them, were not run on this database.

The first whole sign-off run, on the first routed database, found two faults of the flow besides timing. The
scan stitching named the lockup latches' tie cell and its net alike (``scan_tie_high``), which stopped every
check that reads the layout netlist, so the net is now ``scan_tie_high_out``. IOVDD and IOVSS had no block
pin, so the pad ring's I/O supply was not fed. The power grid stage now gives both a pin on the bond side of
each I/O supply pad, as VDD and VSS have on the core supply pads.
