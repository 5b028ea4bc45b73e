Release 1.2
===========

Release 1.2 is commit 80edc28. It was built from a clean clone of that commit, with an empty build
folder and the locked files beside it, on 2026-12-24. ``make signoff`` rebuilt every stage from synthesis
to the ECO in 2 minutes, the GDS and the hand-off views by 05:47, then ran the whole sign-off and the own
checks. Its final DEF has the same sha256 (f83f250e1fbe75fc...) as the layout of commit 928b0ee that the
whole sign-off run of runs/signoff-1.2.rst judged. The GDS differs from that run's in its header only,
since the merge writes the time into it.

=============================================  ==========================  ============================
Run                                            Date                        Verdict
=============================================  ==========================  ============================
``make signoff``, layout, GDS and views        2026-12-24, 05:30 to 05:47  built
``make signoff``, sign-off part                2026-12-24, 05:47 to 06:33  SIGNOFF PASS, 31 checks
``make signoff``, own checks                   2026-12-24, 06:33 to 06:54  every own check passes
``signoff run ... --release``                  2026-12-24, 06:54 to 07:18  SIGNOFF PASS, 31 checks
=============================================  ==========================  ============================

Both runs passed every check, with frozen, rebuilt and levels having nothing to judge on a flat top. The
lock check passed in both (3 of 3 items), and record compared the figures of runs/signoff.csv (21 of 21).
The figures of both runs equal those of the whole run on 928b0ee: setup +0.816 ns, hold +0.117 ns, virus
power 73.02 mW, no DRC marker::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 962 s
    PASS  lvs          26 of 26 items passed, 1245 s
    PASS  drc          3 of 3 items passed, 1337 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS hinnoya: 31 passed; not applicable: frozen, rebuilt, levels

``make own-checks`` in the same clone passed every check of its list at that commit. ``make
capture-paths``, which that list did not yet hold, had passed on the identical layout in the working tree
(runs/capture-mode.rst), and the list holds it from commit 6b8a2be on. signoff/pending holds no row. The
chip is signed off at this release, with the workload at 60.40 mW against the target of at most 66.4 mW.
Releases 1.1 (commit 574c9b7), 1.0.1 (commit 4a71115) and 1.0 (commit 7291b4f) stay buildable from their
own commits.
