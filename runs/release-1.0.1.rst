Release 1.0.1
=============

Release 1.0.1 is commit 4a71115. It was built from a clean checkout of that commit, with an empty build
folder, on 2026-12-23. ``make signoff`` rebuilt every stage from synthesis to the ECO in 2 minutes and the
GDS and the hand-off views by 14 minutes. Its final DEF has the same sha256 (b6c620ea37e3...) as the
layout of the fourth whole sign-off run, built from commit b2ac399, whose flow scripts it shares. It then
ran the whole sign-off and the own checks.

=============================================  ==========================  ============================
Run                                            Date                        Verdict
=============================================  ==========================  ============================
``make signoff``, layout, GDS and views       2026-12-23, 11:35 to 11:49  built
``make signoff``, sign-off part                2026-12-23, 11:49 to 12:24  SIGNOFF PASS, 31 checks
``make signoff``, own checks                   2026-12-23, 12:24 to 12:30  every own check passes
``signoff run ... --release``                  2026-12-23, 12:30 to 12:56  SIGNOFF PASS, 31 checks
=============================================  ==========================  ============================

Both sign-off runs passed every check (frozen, rebuilt and levels have nothing to judge on a flat top
without an ECO), with record comparing the figures of runs/signoff.csv. The release run left out the
kit's extra DRC rules, as it does above 10,000 cells; the run of ``make signoff`` ran them, and they
passed. The figures of both runs equal those of the fourth whole run: setup +0.518 ns, hold +0.122 ns,
clock skew 0.488 ns, virus power 91.6 mW, IR drop 0.555%, no DRC marker::

    PASS  slack        63 of 63 items passed, 115 s
    PASS  drc          3 of 3 items passed, 920 s
    PASS  lvs          26 of 26 items passed, 1493 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS hinnoya: 31 passed; not applicable: frozen, rebuilt, levels

``make own-checks`` in the same checkout passed every check, view-lib included, and signoff/pending
holds no row. The chip is signed off at this release. Release 1.0 (commit 7291b4f) stays buildable from
its own commit.
