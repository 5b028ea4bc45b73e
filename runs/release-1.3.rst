Release 1.3
===========

Release 1.3 is commit 4cd991b, the first metal revision of release 1.2. It was built from a clean clone of
that commit, with an empty build folder and the locked files beside it, on 2026-12-24. ``make signoff``
rebuilt release 1.2's layout from its RTL into build/base, whose final DEF has release 1.2's sha256
(f83f250e1fbe75fc...), which the revision stage checks. The stage then joined the spare cells and routed
the touched nets again. Its final DEF (858d676c39972f0f...) and netlist equal those that the whole sign-off
run of runs/signoff-1.3.rst judged. The GDS merge, the base-layer comparison, the hand-off views, the whole
sign-off and the own checks followed.

=============================================  ==========================  ============================
Run                                            Date                        Verdict
=============================================  ==========================  ============================
``make signoff``, base, revision, GDS, views   2026-12-24, 10:21 to 10:52  built
``make signoff``, sign-off part                2026-12-24, 10:52 to 11:52  SIGNOFF PASS, 32 checks
``make signoff``, own checks                   2026-12-24, 11:52 to 12:18  every own check passes
``signoff run ... --release``                  2026-12-24, 12:41 to 15:05  SIGNOFF PASS, 32 checks
=============================================  ==========================  ============================

The sign-off part of ``make signoff`` passed every check, with rebuilt and levels having nothing to
judge. The frozen check judged base layers, pins, pin order, outline and ports against release 1.2's
final DEF (cells added, removed, resized and moved 0), equiv compared the final netlist with the synthesis
of the changed RTL, and record compared the figures of runs/signoff.csv (21 of 21, so setup +0.705 ns,
hold +0.117 ns and virus power 73.05 mW as in the whole run)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 236 s
    PASS  lvs          26 of 26 items passed, 1718 s
    PASS  mutants      2 of 2 items passed, 2553 s
    PASS  drc          3 of 3 items passed, 3150 s
    PASS  faults       16 of 16 items passed, 458 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS hinnoya: 32 passed; not applicable: rebuilt, levels

The faults check ran the four planted errors of the drop alert and the moved-cell GDS of the mask
comparison among its 16 entries. ``make own-checks`` in the same clone passed every check of its list,
among them the drop alert's cases at RTL and on the final netlist, scan shift and capture with the two
masks, MBIST on the final netlist, the view checks and ``make mask-xor``. The release run passed the same 32 checks, faults 16 of 16 and record 21 of 21 among them. signoff/pending
holds no row, and the chip is signed off at this release.

What the revision changes: CTRL bit 2 (drop_alert) and the drop alert on trig_out[7], built from twelve
spare cells of six groups in the metal and via layers alone. Software detects it by writing CTRL bit 2 and
reading it back, 1 on release 1.3 and 0 on release 1.2 (Hinnoya-RTA interface, section Registers).
Releases 1.2 (commit 80edc28), 1.1 (commit 574c9b7), 1.0.1 (commit 4a71115) and 1.0 (commit 7291b4f) stay
buildable from their own commits.
