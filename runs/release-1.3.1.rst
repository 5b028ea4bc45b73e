Release 1.3.1
=============

Release 1.3.1 is commit 87fdca2. It has release 1.3's masks, built as an ECO of the frozen design, release
1.2, and judged by two sign-off configurations: signoff/hinnoya.toml for the frozen design and
signoff/hinnoya_drop_alert.toml for the revision (record The drop alert as an ECO). It was built from a clean
clone of that commit, with an empty build folder and the locked files beside it, on 2026-12-24.

``make signoff`` rebuilt the frozen design into build/flow, made the revision with ``make eco`` in
build/eco/drop_alert, merged both GDS files and wrote the hand-off views of both. It then ran the two
configurations side by side and the own checks of each.

==============================================  ==========================  ==================================
Run                                             Date                        Verdict
==============================================  ==========================  ==================================
``make signoff``, both layouts, GDS, views      2026-12-24, 16:26 to 17:03  built
``make signoff``, hinnoya                       2026-12-24, 17:03 to 18:15  SIGNOFF PASS, 31 checks
``make signoff``, hinnoya_drop_alert            2026-12-24, 17:03 to 18:20  SIGNOFF PASS, 32 checks
``make signoff``, own checks of both            2026-12-24, 18:20 to 18:47  every own check passes
``signoff run signoff/hinnoya.toml --release``  2026-12-24, 18:51 to 19:37  SIGNOFF PASS, 31 checks
``signoff run signoff/hinnoya_drop_alert.toml   2026-12-24, 18:51 to 19:42  SIGNOFF PASS, 32 checks
--release``
==============================================  ==========================  ==================================

The sign-off part of ``make signoff`` passed every check of both configurations. The frozen design had no
frozen table to judge, and its record check compared release 1.2's figures (21 of 21). The revision's
frozen check passed 5 of 5 against the frozen design's final DEF, its goals 8 of 8 (cells added, removed,
resized and moved each 0), its faults 7 of 7 and its record 21 of 21::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       11 of 11 items passed, 144 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS hinnoya: 31 passed; not applicable: frozen, rebuilt, levels

    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       7 of 7 items passed, 445 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS hinnoya_drop_alert: 32 passed; not applicable: rebuilt, levels

The own checks of the revision include the digests and the base layers::

    eco_masks PASS: the final DEF and GDS are release 1.2's and 1.3's
    mask_xor PASS: 20 base layers equal, placements equal
    drop alert cases passed on build/eco/drop_alert/files.f
    drop alert netlist cases passed on build/eco/drop_alert/final/hinnoya_chip.v
    alert_off: patched against frozen: EQUIVALENT (exit 0) in 16 s, 11 outputs and 3432 memory pins, register bits 6719 and 6717

so the clean build gave release 1.2's final DEF (f83f250e1fbe75fc) and GDS (b7f765162cdd79f5, dates zeroed)
and release 1.3's final DEF (858d676c39972f0f) and GDS (574ace48ef9f18e3). Scan capture on the revision
masked rdata_q[2] and trigger_request[7] and on the frozen design nothing. The spare check gave 136.4 um on
the frozen design and 210.6 um on the revision, which stays a listed weakness.

The two release runs, side by side at -j 6 each, passed the same checks under the release bars, with faults
11 of 11 and 7 of 7 and record 21 of 21 each. signoff/pending holds no row, and the chip is signed off at this
release. The annotated tag v1.3.1 marks commit 87fdca2.

Releases 1.3 (commit 4cd991b), 1.2 (commit 80edc28), 1.1 (commit 574c9b7), 1.0.1 (commit 4a71115) and 1.0
(commit 7291b4f) stay buildable from their own commits.
