Release 1.4
===========

Release 1.4 is commit e2cbf4a. It adds the 156.25 MHz grade hinnoya_156 on new masks (record *Speed grade
156.25 MHz*) and keeps the 137 MHz chip of release 1.3.1: the frozen design, release 1.2, and its metal
revision with the drop alert. It was built from a clean clone of that commit in /var/cache/hinnoya/rel14,
with an empty build folder and the locked files beside it, from 22:56 on 2026-12-24.

``make signoff`` built the frozen design, the revision and the grade with their GDS files and hand-off
views, then started the three whole sign-off runs side by side. 13 minutes into them the revision's run was
killed by the kernel for memory (its Python process held 7.4 GB), while a fourth whole run of the grade in
the working tree was also running; 47 GB do not hold four runs at their design rule decks. The other two runs
went on and passed, and ``make signoff`` ended with the revision's target failed, so it did not reach the own
checks. In the same clone, with the build left as ``make signoff`` had made it, the remaining targets were
run one by one: ``make signoff-eco``, ``make own-checks``, ``make own-checks-grade`` and ``make
own-checks-eco``. The Makefile after this release runs at most two whole runs side by side (commit 3ffb55d).

=====================================================  ==============================  ==============================
Run                                                    Time (UTC)                      Verdict
=====================================================  ==============================  ==============================
``make signoff``, the three layouts, GDS and views     12-24 22:56 to 12-25 00:03      built
``make signoff``, hinnoya                              00:03 to 01:14                  SIGNOFF PASS, 31 checks
``make signoff``, hinnoya_156                          00:03 to 01:30                  SIGNOFF PASS, 31 checks
``make signoff``, hinnoya_drop_alert                   00:03 to 00:13                  killed for memory
``make signoff-eco``                                   00:41 to 01:49                  SIGNOFF PASS, 32 checks
``make own-checks``                                    01:16 to 01:43                  every own check passes
``make own-checks-grade``                              01:33 to 02:04                  every own check passes
``make own-checks-eco``                                01:55 to 02:28                  every own check passes
``signoff run signoff/hinnoya.toml --release``         01:23 to 02:19                  SIGNOFF PASS, 31 checks
``signoff run signoff/hinnoya_156.toml --release``     01:48 to 02:52                  SIGNOFF PASS, 31 checks
``signoff run signoff/hinnoya_drop_alert.toml          01:55 to 03:27                  SIGNOFF PASS, 32 checks
--release``
=====================================================  ==============================  ==============================

In each whole run the record check compared the run table's figures (21 of 21), the faults check caught every
planted fault (11 of 11 for hinnoya, 7 of 7 for hinnoya_drop_alert, 1 of 1 for hinnoya_156) and the goals
passed (the revision's 8 of 8 with no cell added, removed, resized or moved). The release runs were made in
their own output folders (build/signoff/release-NAME), so that the views' check kept the make runs'
parasitics. Memory, sampled every 30 s from 01:55, peaked at 29.3 GB with three runs overlapping.

The own checks of the revision gave, among the rest::

    eco_masks PASS: the final DEF and GDS are release 1.2's and 1.3's
    mask_xor PASS: 20 base layers equal, placements equal
    eco_alert_off PASS: release 1.3 with the drop alert held off equals release 1.2 from reset

and those of the grade passed the clock report (skew 0.580 ns, A_BIST_CLK equal to A_CLK on every macro),
scan shift and capture, MBIST and the eight drop alert cases on the netlist at 6.4 ns, the view checks, the
spare groups (farthest register 133.4 um) and the floorplan check. signoff/pending holds no row, so the
137 MHz chip is signed off again at this release and the 156.25 MHz grade is signed off here. The annotated
tag v1.4 marks commit e2cbf4a.

The release layouts:

=====================  ============================================  =============================================
Layout                 Final DEF sha256                              GDS digest (dates zeroed)
=====================  ============================================  =============================================
hinnoya (release 1.2)  f83f250e1fbe75fc..., as release 1.2           b7f765162cdd79f5..., as release 1.2
hinnoya_drop_alert     858d676c39972f0f..., as release 1.3           574ace48ef9f18e3..., as release 1.3
hinnoya_156            068c5a3f811a9df3..., as the working tree's    d313083e3548989f..., as the working tree's
=====================  ============================================  =============================================

``make eco-masks`` in the release clone printed ``eco_masks PASS: the final DEF and GDS are release 1.2's
and 1.3's``, so the 137 MHz chip keeps its masks with the grade's settings and parameters in the shared
files. The grade's layout equals the one that the working tree's whole run judged (record *Speed grade
156.25 MHz*): the flow repeats exactly at 8 threads.

Releases 1.3.1 (commit 87fdca2), 1.3 (commit 4cd991b), 1.2 (commit 80edc28), 1.1 (commit 574c9b7), 1.0.1
(commit 4a71115) and 1.0 (commit 7291b4f) stay buildable from their own commits, and the annotated tags
v1.0 to v1.3.1 mark them.
