The drop alert as an ECO
========================

Release 1.3 kept the revision's RTL in rtl/, with release 1.2's three changed files in rtl/release-1.2, and
judged it by the one sign-off configuration with a frozen table. Release 1.3.1 brings the same revision into
the form of an ECO: the frozen design, release 1.2, stays in rtl/, constraints/ and flow/, and the revision
is a patch, a metal-only script and its cases in eco/drop_alert, with a sign-off configuration of its own.
No mask changes. The runs below were made in the working tree on 2026-12-24, with the commits named.

What moved
----------

==========================================  ==============================================================
Release 1.3                                 Release 1.3.1
==========================================  ==============================================================
rtl/ (the revision's RTL)                   rtl/ (release 1.2's RTL, git diff 80edc28 empty)
rtl/release-1.2 (release 1.2's three files) removed; the change is eco/drop_alert/rtl.patch
flow/revision.tcl                           eco/drop_alert/revision.tcl, unchanged
tests/benches/drop_alert_tb.sv, the cases'  eco/drop_alert/tests, with paths to the patched copy
args and the four fault patches
scripts/masks.mk                            eco/drop_alert/eco.mk, which also holds make eco and the cases
build/base (the rebuilt release 1.2)        build/flow, as at release 1.2
build/flow (the revision)                   build/eco/drop_alert
signoff/hinnoya.toml with a frozen table    signoff/hinnoya.toml as at release 1.2, and
                                            signoff/hinnoya_drop_alert.toml for the revision
==========================================  ==============================================================

``git diff 80edc28 -- rtl constraints flow`` is empty. The shared files that still differ from release 1.2
are the Makefile (the include of eco.mk, the views of a given layout, make signoff over both
configurations), the case and check includes (the cases' RTL as a variable, the capture-paths check in the
own checks, scan capture with the unscanned flops' masks), the scan, spare, digest and mask comparison
scripts, and the GDS merge's option to keep a base GDS's Activ and GatPoly fill. In tools/, synthesis and
equivalence take the RTL's file list, and the simulation wrapper a file list as its design. Only the GDS
merge and synthesis feed the frozen layout, and the rebuild shows that neither changes it.

The rebuild
-----------

``make gds`` rebuilt the frozen design from a removed build/flow, then ``make eco`` made the patched copy,
its synthesis, the revision and its GDS. The digests are those of the release runs of 1.2 and 1.3:

===========================================  ==================  ==================  =====
File                                         Release             sha256              Equal
===========================================  ==================  ==================  =====
build/flow/final/hinnoya_chip.def            1.2 (80edc28)       f83f250e1fbe75fc    yes
build/flow/final/hinnoya_chip.gds, dates 0   1.2 (80edc28)       b7f765162cdd79f5    yes
build/flow/final/hinnoya_chip.v              1.3's base          e6c82862685243d1   yes
build/eco/drop_alert/final/hinnoya_chip.def  1.3 (4cd991b)       858d676c39972f0f    yes
build/eco/drop_alert/final/hinnoya_chip.gds  1.3 (4cd991b)       574ace48ef9f18e3    yes
build/eco/drop_alert/final/hinnoya_chip.v    1.3 (4cd991b)       f3db70cb5fad8df2    yes
===========================================  ==================  ==================  =====

The revision stage printed the same figures as at release 1.3::

    router markers after the revision route: 0, antenna violations: 0
    revision: cells added 0, removed 0, moved 0, resized 0; nets whose wire changed: 52
    after the revision: setup 0.638 ns, hold 0.116 ns, 0 limit violations

``make eco-masks`` checks the four digests of the DEF and GDS files, and ``make mask-xor`` compares every
base layer of the revision's GDS with the frozen design's.

The patch and the copy
----------------------

``make eco-copy`` copies rtl/ and applies eco/drop_alert/rtl.patch with ``patch -p1 --fuzz=0``, and fails when
a hunk is rejected, or applied at an offset or with fuzz. It keeps the sha256 of every file of the copy, and
the synthesis and revision stages fail when the copy was changed after it was made. Both were seen to fail
in a scratch clone of commit 8d7253b. A space added to one line of rtl/reg_block.sv inside a hunk's context
gave::

    patching file rtl/reg_block.sv
    Hunk #4 FAILED at 284.
    1 out of 5 hunks FAILED -- saving rejects to file rtl/reg_block.sv.rej
    eco FAIL: eco/drop_alert/rtl.patch does not apply to rtl/ as written

and a line appended to the copy's trigger_unit.sv gave::

    sha256sum: WARNING: 1 computed checksum did NOT match
    eco FAIL: the copy in build/eco/drop_alert/src is stale; make eco-copy after removing build/eco/drop_alert/stamps

A one-line change outside every hunk's context applies cleanly, and is then a change of the frozen design,
which the revision stage's sha256 check of the frozen DEF stops if it changes the layout. That case was not
run, since it needs a rebuild of the frozen design.

The alert held off
------------------

``make eco-alert-off`` proves the patched RTL, with the CTRL write of bit 2 tied off in a derived copy,
equal to release 1.2's RTL from reset at every output, memory pin and clock gate pin (record Equivalence
with the drop alert held off). It passed in 25 s and 35 s, and without the hold it failed with no proof,
naming trigger_request[7] and rdata_q[2]. CI runs it.

Two new cases
-------------

``make case-drop-alert-write`` places a CTRL write's clk edge at every edge from two before the drop pulse to
two after it, setting and clearing drop_alert and trigger_enable, and checks each outcome against the
interface's sampling rule. ``make case-drop-alert-saturated`` drives DROPS and DROPS_CORE3 from a deposited
0xFFFF_FFF0 to the top and checks that the counters stay and every drop still pulses trig_out[7]. Both pass
on the patched copy and on release 1.3's final netlist, and each fails on its planted fault (record Drop
alert cases, sections Write against a drop and Counters at the top). The six planted faults of the drop
alert are now changes of rtl.patch, which make copies again with the fault in it, because the patch tool
does not write through build/, a link in the working tree. Each failed its case in a scratch clone of
commit 2462a69, and the clean copy passed.

Whole sign-off runs
-------------------

Each configuration was run whole, in func, scan, capture and mbist at the three corners, with --record, on
the layouts above (commit 2462a69 for the configurations, side by side at -j 6 each on 2026-12-24):

========================================================  ==============  ==================================
Run                                                       Time            Verdict
========================================================  ==============  ==================================
``signoff run signoff/hinnoya.toml -j 6 --record``        16:11 to 17:21  SIGNOFF PASS, 30 checks
``signoff run signoff/hinnoya_drop_alert.toml -j 6        16:15 to 17:33  SIGNOFF PASS, 31 checks
--record``
========================================================  ==============  ==================================

The frozen design's run has no frozen table (not applicable) and passed its 11 faults. The revision's run
passed the frozen check (5 of 5: base layers, pins, pin order, outline, ports), the goals (8 of 8, the four
of the locked limits and the revision's cells added, removed, resized and moved, each 0) and its 7 faults.
The record check wrote the same figures that runs/signoff.csv held, so the file did not change:

=========================  ====================  ====================  =====================
Figure                     hinnoya (1.2)         hinnoya_drop_alert    release 1.3's run
=========================  ====================  ====================  =====================
setup slack                +0.816 ns             +0.705 ns             +0.705 ns
hold slack                 +0.117 ns             +0.117 ns             +0.117 ns
clock skew (sign-off)      0.407 ns              0.416 ns              0.416 ns
virus power                73.02 mW              73.05 mW              73.05 mW
IR drop                    0.491%                0.491%                0.491%
synthesis cells            28,353                28,328                28,328
nets rerouted              not applicable        68                    68
=========================  ====================  ====================  =====================

Not run
-------

A one-line change of a frozen file outside the patch's hunks, which needs a rebuild of the frozen design, was
not run. The alert-off proof covers RTL only, from reset and with scan_en at 0; the netlists are covered by
sign-off's equivalence of each configuration.
