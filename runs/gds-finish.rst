GDS, seal ring and fill
=======================

``scripts/finish_gds.py`` reads the final DEF with the kit's LEF views, replaces every cell by its own layout
from the kit's GDS files (standard cells, I/O cells and the three SRAMs) and fails if any master has none. The
kit's I/O cells carry no passivation opening, so a 70 um bond pad of the kit is placed on the outer edge of
each of the 81 pads, 5 um in from its side, and flattened into the top cell. The kit's seal ring script draws
the ring for the 2,645.12 um die, which is flattened into the top cell as well, and library cells that the
design does not use are removed, so that the file has one top cell.

Fill stays inside the seal ring, off the reserved north-east corner (found from the DEF's routing blockages)
and off the pads. Activ and GatPoly fill take alternate 4 um squares on a 6 um raster, 1.1 um from every cell
outline. Metal fill keeps 1 um from drawn metal, except on Metal2, which carries the densest vertical routing.
There, 4 um squares fill the open areas and 1 x 4 um bars at a 1.5 um pitch fill the gaps between wires, 0.45
um from them. Metal1 fill stays out of the rows and Metal1 to Metal4 fill out of the SRAMs. TopMetal fill
keeps 4.9 um from the grid.

The first fill used 3 um squares on every metal and left Metal2 at 28.5%, under the kit's 35%. Its layer
queries also took eight minutes. With the Metal2 patterns above and the fill laid by raster in KLayout's own
region fill, the step takes about four minutes, most of it in the density count and the write.

==========  ============  =====================  ============  ===========
Layer       Kit's range   First fill             Final         Fill shapes
==========  ============  =====================  ============  ===========
Activ       35 to 55%     37.6%                  37.6%         20,283
GatPoly     15% or more   17.2%                  17.2%         20,287
Metal1      35 to 60%     43.4%                  43.6%         76,624
Metal2      35 to 60%     28.5%                  39.6%         132,017
Metal3      35 to 60%     45.3%                  45.2%         79,197
Metal4      35 to 60%     45.7%                  45.9%         87,999
Metal5      35 to 60%     44.7%                  45.2%         99,557
TopMetal1   25 to 70%     53.3%                  52.9%         20,094
TopMetal2   25 to 70%     47.9%                  48.3%         22,492
==========  ============  =====================  ============  ===========

The densities are the script's own count over the whole die, drawn and fill together. The kit's density deck,
its window rules for Activ (25 to 65% in any 800 um square), DRC and LVS were not run on this GDS. The fill is
not in the database, so the extracted timing does not include its coupling. With the SRAM layouts left out,
the script stops on the missing masters, as it should::

    RuntimeError: no layout for 3 cells, such as RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist

``doc/layout.png`` is drawn from the final DEF by ``make picture`` with ``scripts/layout_image.py``, showing
the Metal3 and Metal4 wires and the SRAMs' obstructions.
