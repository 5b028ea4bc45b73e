GDS, seal ring and fill
=======================

``scripts/finish_gds.py`` reads the final DEF with the kit's LEF views, replaces every cell by its own layout
from the kit's GDS files (standard cells, I/O cells and the three SRAMs) and fails if any master has none. The
kit's I/O cells carry no passivation opening, so a 70 um bond pad of the kit is placed on the outer edge of
each of the 81 pads, 5 um in from its side, and flattened into the top cell. The kit's seal ring script draws
the ring for the 2,645.12 um die, which is flattened into the top cell as well, and library cells that the
design does not use are removed, so that the file has one top cell.

Fill stays inside the seal ring and 3 um clear of each of its shapes, off the reserved north-east corner
(found from the DEF's routing blockages) and 1 um or more off the pads. Activ and GatPoly fill take alternate
4 um squares on a 6 um raster, 1.1 um from every cell outline. Metal fill keeps clear of drawn metal, stays
out of the rows on Metal1 and out of the SRAMs on Metal1 to Metal4. Above Metal1 the open areas take 4 um
squares on a 4.6 um raster and the gaps between wires take 1 x 4 um bars along the layer's direction, 0.45 um
from the wires. Metal2 also takes 1 um squares in what is left. TopMetal fill keeps 4.9 um from the grid.

The first fill used 3 um squares on every metal and left Metal2 at 28.5%, under the kit's 35%. The first whole
sign-off run, on that fill, also found these markers, now fixed:

* AFil.c and GFil.d at the north-east corner of the seal ring, whose corners reach further in than its sides.
  Fill now keeps clear of the ring's own shapes.
* 22 M2Fil.c markers 0.25 um from the east pads, because fill reached the pad outlines.
* M3Fil.h and M5Fil.h, under 25% in the 800 um window at x 1,200 to 2,000 um and y 1,200 to 2,000 um, over
  tracker tables A and B. The denser patterns bring that window to 28.5% on Metal2, 29.1% on Metal3, 34.5% on
  Metal4 and 43.3% on Metal5, by the script's own count.
* 11,664 Pad.kR markers, TopVia2 cuts of the kit's bond pad under its passivation opening. The cuts are left
  out, since the bond pad's TopMetal2 meets the pad's own pin.

The step takes about twelve minutes, most of it in the short Metal2 squares, whose area is the most broken up.

==========  ============  =====================  ============  ===========
Layer       Kit's range   First fill             Final         Fill shapes
==========  ============  =====================  ============  ===========
Activ       35 to 55%     37.6%                  37.0%         17,326
GatPoly     15% or more   17.2%                  16.5%         17,329
Metal1      35 to 60%     43.4%                  42.0%         64,419
Metal2      35 to 60%     28.5%                  38.7%         246,575
Metal3      35 to 60%     45.3%                  50.7%         110,225
Metal4      35 to 60%     45.7%                  52.2%         124,816
Metal5      35 to 60%     44.7%                  55.3%         191,401
TopMetal1   25 to 70%     53.3%                  51.5%         18,552
TopMetal2   25 to 70%     47.9%                  46.9%         20,950
==========  ============  =====================  ============  ===========

The densities are the script's own count over the whole die, drawn and fill together. ``signoff run --only
slack,electrical,grid,routing,antenna,drc`` on this GDS passed all but drc, where only the kit's recommended
exit-metal rule remains, at the joints of the flattened bond pads and the pads::

    fail rule/Pad.fR_M2: 508 of '6.9. Pad.fR_M2 : Min. recommended M2 exit length is 7.0 um'
    fail rule/Pad.fR_TM2: 111 of '6.9. Pad.fR_TM2 : Min. recommended TM2 exit length is 7.0 um'

and 81 on each of Metal3 to TopMetal1. Sign-off notes these markers without counting them where it sees the
kit's own bond pad cell, which a flattened copy is not. Placing the bond pads as cells in the database would
let it do so. LVS, the Activ window rules and the whole sign-off were not run on this GDS. The fill is
not in the database, so the extracted timing does not include its coupling. With the SRAM layouts left out,
the script stops on the missing masters, as it should::

    RuntimeError: no layout for 3 cells, such as RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist

``doc/layout.png`` is drawn from the final DEF by ``make picture`` with ``scripts/layout_image.py``, showing
the Metal3 and Metal4 wires and the SRAMs' obstructions.
