Mask comparison of release 1.3
==============================

Release 1.3 may change only Metal1 to Metal5, TopMetal1, TopMetal2 and their vias (Via1 to Via4, TopVia1,
TopVia2), with their fill. Every other layer of the revision's GDS must equal release 1.2's. The revision's
GDS is written by ``scripts/finish_gds.py`` with ``-rd keep_front_fill=build/base/final/hinnoya_chip.gds``,
which copies the Activ (1/22) and GatPoly (5/22) fill from the base GDS instead of placing it again, and
stops if a copied shape is not wholly inside the area that the revision's own cell outlines leave open. The
metal and top metal fill are computed again on the revision's wires. ``make mask-xor`` then compares the two
files with ``scripts/mask_xor.py``.

The comparison takes every layer and datatype found in either file, except every datatype of the layer
numbers 8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126, 133 and 134. The script reads these numbers by name from
the kit's layer table (``sg13g2.lyp``) and fails if a name is missing. Each layer is XORed flat in 500 um
tiles on four threads, and its texts are compared one by one. The top cells must have the same name, and every
cell that draws a base layer, anywhere in the hierarchy, must have the same placements in the top's
coordinates. Cells that draw only metal and vias (the router's via cells) are counted but not compared. The
check fails on any XOR area, text or placement that differs, on a file that can't be read, on a GDS older than
its DEF, and when no layer is left to compare.

Runs
----

All runs were on 2026-12-24, in build/base and build/flow.

=============================================  ==============  ===========  ==================================
Run                                            Time            Took         Result
=============================================  ==============  ===========  ==================================
``make base-gds``, script before the change    07:41 to 07:54  767 s        reference base GDS
``make gds``, revision stage held with ``-o``  07:56 to 08:23  26 min 56 s  base GDS 813 s, revision GDS
``make views`` (same GDS rule)                 08:30 to 08:43  792 s        revision GDS of the 08:30 DEF
``make gds``                                   08:46           0 s          nothing to be done
``make mask-xor``                              08:46 to 08:49  182 s        mask_xor PASS
``make mask-xor`` on a moved cell              08:49 to 08:53  202 s        mask_xor FAIL
=============================================  ==============  ===========  ==================================

The first ``make gds`` was run with ``-o`` on the revision stamp, because that stamp did not yet exist for the
RTL committed at 07:47, and it took the revision DEF written at 07:44. Writing the base GDS again was due to
the script change. The revision stage ran again at 08:30 (DEF sha256 858d676c39972f0f...), and ``make views``
remade the revision GDS from it with the same rule. That GDS equals the one of 08:23 once the header dates are
zeroed (``python3 scripts/gds_digest.py``, 574ace48ef9f18e3...). The results below are for the 08:30 DEF.

Revision against base
---------------------

``make mask-xor`` compared build/flow/final/hinnoya_chip.gds with build/base/final/hinnoya_chip.gds (base
DEF sha256 f83f250e1fbe75fc..., release 1.2's). Its peak memory was 2.2 GB::

       3.7 s  read both files
      67.3 s  XOR of 20 layers on 500 um tiles with 4 threads
     111.3 s  layers
    placements: 181 cells with base layers, 2959527 placements in the base and 2959527 in the revision
    placements of metal and via cells, not compared: 703680 in the base and 703878 in the revision
     176.5 s  placements
    mask_xor PASS: 20 base layers equal, placements equal

Both top cells are hinnoya_chip. Shape counts are flat, over the whole hierarchy.

========================  ============  ============  ========
Layer                     Base          Revision      XOR um2
========================  ============  ============  ========
1/0 Activ                 3,640,976     3,640,976     0
1/22 Activ fill           18,145        18,145        0
5/0 GatPoly               2,892,552     2,892,552     0
5/22 GatPoly fill         18,148        18,148        0
6/0 Cont                  16,529,504    16,529,504    0
9/0 Passiv                89            89            0
14/0 pSD                  821,259       821,259       0
16/0 DigiBnd              242,051       242,051       0
25/0 SRAM                 211,176       211,176       0
28/0 SalBlock             56            56            0
31/0 NWell                597,545       597,545       0
39/0 EdgeSeal             24            24            0
39/4 EdgeSeal boundary    1             1             0
40/0 Substrate            1,342         1,342         0
41/0 dfpad                81            81            0
44/0 ThickGateOx          136           136           0
63/0 TEXT                 2,251,235     2,251,235     0
99/31 Recog diode         644           644           0
111/0 EXTBlock            56            56            0
189/4 prBoundary          160,461       160,461       0
========================  ============  ============  ========

The 37 layer and datatype pairs left out were 8/0, 8/2, 8/22, 8/25, 8/29, 10/0, 10/2, 10/22, 10/25, 10/29,
19/0, 29/0, 30/0, 30/2, 30/22, 30/25, 30/29, 49/0, 50/0, 50/2, 50/22, 50/25, 66/0, 67/0, 67/2, 67/22, 67/25,
125/0, 126/0, 126/2, 126/22, 126/25, 133/0, 134/0, 134/2, 134/22 and 134/25. The revision holds 198 more via
placements than the base.

Metal densities
---------------

From the two GDS logs (build/base/logs/gds.log of 08:09 and build/flow/logs/gds.log of 08:43), over the
whole die with drawn shapes and fill together:

==========  ========  ========  =================  =================
Layer       Base      Revision  Base fill shapes   Revision fill
==========  ========  ========  =================  =================
Activ       36.7%     36.7%     18,145             18,145 (kept)
GatPoly     16.2%     16.2%     18,148             18,148 (kept)
Metal1      41.6%     41.6%     64,603             64,603
Metal2      37.6%     37.6%     260,002            259,971
Metal3      49.5%     49.5%     108,999            108,930
Metal4      51.4%     51.4%     126,481            126,333
Metal5      54.7%     54.7%     189,549            189,450
TopMetal1   51.5%     51.5%     18,676             18,676
TopMetal2   46.9%     46.9%     20,950             20,950
==========  ========  ========  =================  =================

The new wires of the revision displace 31 to 148 fill shapes on Metal2 to Metal5, which does not move any
density at the log's resolution of 0.1%.

The base GDS after the script change
------------------------------------

The base GDS written by the script before the change (07:54) was copied aside and compared with the one that
``make gds`` wrote through the changed script without the new option (08:09):

==============================  ==================  ==================
GDS                             sha256              dates zeroed
==============================  ==================  ==================
base, script before the change  16aef9b2b591bc54    b7f765162cdd79f5
base, changed script            915ba565e574302a    b7f765162cdd79f5
build/flow/final of 04:24       5b2806caea299000    b7f765162cdd79f5
==============================  ==================  ==================

The raw files differ in 1,692 bytes, all of them in the dates that every write puts into the library and
structure headers. With those zeroed the three files are equal. The third is the GDS written at 04:24 ahead
of the whole sign-off run of release 1.2. The logs of both base builds give the same densities and fill shape
counts.

Failing inputs
--------------

``tests/faults/move_cell.py`` moved the lowest logic cell of the revision's GDS, an sg13g2_buf_2 at
(1062.24, 370.44) um, one 0.48 um site east into a copy, and ``make mask-xor MASK_REVISION=...`` failed::

    1/0 Activ.drawing             3640976      3640976          1.673
                             XOR within (1062.240 370.290) (1064.995 373.620) um
    5/0 GatPoly.drawing           2892552      2892552          1.446
    6/0 Cont.drawing             16529504     16529504          0.646
    14/0 pSD.drawing               821259       821259          0.748
    cell sg13g2_buf_2: 745 placements in the base, 745 in the revision, 1 only in the base, 1 only in the revision
        only in the base at (1062.240 370.440) r0
        only in the revision at (1062.720 370.440) r0
    mask_xor FAIL: 4 of 20 base layers differ; the placements of 1 cells differ

NWell and prBoundary show no XOR there, because the XOR is of merged shapes and the row's NWell and the die's
own prBoundary box cover the old and the new place alike. Only the placement check sees such a move. The same
move is entered as the fault mask_cell_moved. A missing GDS and a file that is not a GDS also failed::

    mask_xor FAIL: /var/cache/hinnoya/masks/none.gds is missing or older than build/flow/final/hinnoya_chip.def
    mask_xor FAIL: cannot read /var/cache/hinnoya/masks/broken.gds: Stream has unknown format: ...

With a base GDS that had one extra Activ fill box over that sg13g2_buf_2, the revision's GDS stopped after
10 s::

    RuntimeError: 1 fill shapes on 1/22 from /var/cache/hinnoya/masks/badfill/base_fill_on_cell.gds reach the cells

``scripts/gds_digest.py`` stopped on a GDS cut short (``broken record at byte 999960``).

Not run
-------

Sign-off's faults group, which would plant mask_cell_moved in a copy, was not run, since it runs every fault
of the project and a whole sign-off run held the machine at the time. Its build command was run by hand on a
copy of the revision's GDS and gave the same file as the moved-cell run above (dates zeroed, c5216644...).
DRC, LVS and the kit's density windows were not run on the revision's GDS. The metal layers themselves are
outside this comparison.
