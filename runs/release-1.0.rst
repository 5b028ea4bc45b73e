Release 1.0
===========

Release 1.0 is commit 7291b4f. It was built from a clean checkout of that commit, with an empty build folder, on
2026-12-23. ``make signoff`` rebuilt every stage from synthesis to the ECO in 2.5 minutes and the GDS and
the hand-off views by 14 minutes. Its final DEF has the same sha256 (d5c58aa7...) as the layout of
the third whole run, built from commit a68a579, whose flow scripts it shares. It then ran the whole sign-off and the own checks,
69 minutes in all on eight cores.

=============================================  ==========================  ============================
Run                                            Date                        Verdict
=============================================  ==========================  ============================
``make signoff``, layout, GDS and views       2026-12-23, 06:03 to 06:17  built
``make signoff``, sign-off part                2026-12-23, 06:17 to 07:04  SIGNOFF PASS, 31 checks
``make signoff``, own checks                   2026-12-23, 07:04 to 07:12  all but view-lib pass
``signoff run ... --release``                  2026-12-23, 07:13 to 07:50  SIGNOFF PASS, 31 checks
=============================================  ==========================  ============================

Both sign-off runs passed every check (frozen, rebuilt and levels have nothing to judge on a flat top
without an ECO). The release run left out the kit's extra DRC rules, as it does above 10,000 cells;
the run of ``make signoff`` ran them, and they passed. The figures of both runs equal the recorded
ones: setup +0.347 ns, hold +0.142 ns, clock skew 0.434 ns, virus power 92.1 mW, IR drop 0.638%, no
DRC marker::

    PASS  drc          3 of 3 items passed, 2658 s
    PASS  faults       8 of 8 items passed, 132 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS hinnoya: 31 passed; not applicable: frozen, rebuilt, levels

Every own check passed except view-lib, which stands in the pending list: with 0.3 ns of slew at an
input the timing views' setup arcs ask 25 to 29 ps less than the router's timer (74 of 404 values at each
corner), while hold, delays and every arc with no input slew agree within 11 ps (runs/views.rst)::

    FAIL driven: ring_in setup rise from ring_clk: view 0.3040 ns, timer 0.3292 ns
    view_lib FAIL
    own checks failed: view-checks

The chip is therefore not signed off: sign-off passes, and one own check of the hand-off views is open.
Its cause is the flow's extraction, which hangs the pad's and the bond pad's pin plates on each port net
behind a resistance, so that the router's timer lets the port wire's delay grow with the input slew and
the view writer does not. The next step is to extract the port nets as sign-off does and write the
views again. The views are shipped from this layout as they are.
