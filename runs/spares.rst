Spare groups
============

``place_spares`` in ``flow/spares.tcl`` was run in the router on a copy of the pdn stage of the release 1.1
build, whose final DEF has the release's sha256 (b541512b5006...), in a build folder of its own. A short
script sourced ``flow/settings.tcl``, read the copy, ran the proc, wrote the database and DEF, then ran
``global_placement -density 0.62`` and ``detailed_placement`` and compared every spare cell's location,
status and dont-touch flag with those written before placement. The same placement was run once without
spares for the comparison below. Neither placement had the flow's clock channel blockage, timing-driven
weights or detached gated clock pins, so the figures show the effect of the groups and not the flow's
placement. The proc reported::

    spare groups: 99, 1386 cells, 15986.7 um2

Every spare supply pin was on VDD or VSS after ``global_connect``, every spare cell and net carried
dont-touch, no spare output was on a net, and with the functional constraints read no spare pin was an
unconstrained endpoint. Global and detailed placement moved none of the 1,386 cells and changed no status,
and ``check_placement -verbose`` passed after detailed placement. Run before global placement, the same check
fails on the 28,292 logic cells that are still unplaced (DPL-0006, site aligned), and no spare cell is in its
list.

=====================================  ===============  ===============
Detailed placement of the pdn stage    Without spares   With spares
=====================================  ===============  ===============
Fixed area in the core (um2)           1,105,401        1,121,388
Utilization by the placer              47.5%            48.0%
Legalized HPWL (um)                    2,150,376        2,177,272
Largest displacement (um)              79.8             79.4
=====================================  ===============  ===============

The fixed area grows by exactly the groups' 15,987 um2. The wire length grows by 1.3%, of which the
297 tie nets take a small part and the logic's way around the groups the rest.

``make spares``, with SPARES_DEF set to the DEF written after detailed placement, gave::

    band        x from um    x to um  groups
    west              0.0      240.0      10
    stack 1         240.0      836.5      36
    channel         836.5      926.9       4
    stack 2         926.9     1711.3      40
    east           1711.3     1905.1       9
    groups 99, complete 99, cells 1386, area 15986.7 um2 (2.58% of 620042 um2 of logic)
    registers 6544, farthest 138.2 um from a group (u_core.u_reg_block.g_monitor\[38\].slot_q\[2\]$_DFF_PN0_), bound 150 um
    spares PASS

The share is of the logic at the pdn stage, before repairs, the clock tree and hold buffers. The four groups
of the channel band stand above the table stack. The check fails on the release 1.1 final DEF, which holds no
spares, on a copy of the test DEF with the flop and one tielo of group 7 removed, and on a copy with every
cell of group 12 removed::

    spares FAIL: no spare groups in build/flow/final/hinnoya_chip.def

    group 7 lacks flop tielo1, has extra nothing
    register u_core.u_trigger_unit.u_bounds.rdata\[42\]$_DFF_P_ is 155.4 um from the nearest group, over 150 um
    spares FAIL: 2 problems, such as group 7 lacks flop tielo1, has extra nothing

    group 12 is missing
    register u_core.u_merge.gen_core\[7\].u_window.g_slot\[0\].slot_q\[40\]$_DFF_P_ is 187.2 um from the nearest group, over 150 um
    spares FAIL: 2 problems, such as group 12 is missing

A copy with one input taken off its tie net and an output put on a net failed with ``is not tied by`` and
``is not open`` lines, and a missing DEF fails as well.

The flow itself was not run with spares, since ``flow/place.tcl`` does not call the proc yet. The clock tree,
routing of the tie nets, the ECO, equivalence, the scan checks and sign-off are therefore unchecked with
spares in the layout.
