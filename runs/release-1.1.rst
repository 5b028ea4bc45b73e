Release 1.1
===========

Release 1.1 is commit 574c9b7. It was built from a clean clone of that commit, with an empty build
folder, on 2026-12-24. ``make signoff`` rebuilt every stage from synthesis to the ECO in 4 minutes, the
GDS and the hand-off views by 14 minutes, then ran the whole sign-off and the own checks. Its final DEF
has the same sha256 (b541512b5006...) as the layout of commit dee64d9 that the whole sign-off run of
runs/signoff-1.1.rst judged.

=============================================  ==========================  ============================
Run                                            Date                        Verdict
=============================================  ==========================  ============================
``make signoff``, layout, GDS and views       2026-12-24, 00:36 to 00:50  built
``make signoff``, sign-off part                2026-12-24, 00:50 to 01:37  SIGNOFF PASS, 30 checks
``make signoff``, own checks                   2026-12-24, 01:37 to 01:45  every own check passes
``signoff run ... --release``                  2026-12-24, 02:23 to 02:50  SIGNOFF PASS, 31 checks
=============================================  ==========================  ============================

The clone of ``make signoff`` had no locked files beside it, so its lock check had nothing to compare
(N/A). The release run was made in the same clone with the locked files placed beside it, and its lock
check passed (3 of 3 items). Both runs passed every other check, with frozen, rebuilt and levels having
nothing to judge on a flat top, and record compared the figures of runs/signoff.csv (21 of 21). The
figures of both runs equal those of the whole run on dee64d9: setup +0.147 ns, hold +0.110 ns, virus
power 72.80 mW, no DRC marker::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1240 s
    PASS  lvs          26 of 26 items passed, 1516 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS hinnoya: 31 passed; not applicable: frozen, rebuilt, levels

``make own-checks`` in the same clone passed every check, view-lib included, and signoff/pending holds no
row. The chip is signed off at this release, with the workload at 59.70 mW against the target of at most
66.4 mW. Releases 1.0.1 (commit 4a71115) and 1.0 (commit 7291b4f) stay buildable from their own commits.
