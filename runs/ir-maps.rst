IR maps of the virus and the sustained workload
===============================================

The static drop of VDD and VSS was mapped for the power virus and for the sustained workload, each
over its steady window (see *Virus and workload power over their steady windows*), on the routed
layout of commit a68a579, whose ECO stage closed with 0.280 ns of setup slack, 0.144 ns of hold slack
and no limit violation. ``make -j2 ir-maps IR_LAYOUT=DIR`` ran sign-off's power and IR checks once for
each run, on a copy of that layout's final DEF (sha256 d5c58aa76f7b11e3), in 8 minutes on four threads
each, and ``scripts/ir_map.py`` then drew the maps from the IR check's voltage tables in 12 seconds.
Each pin of the voltage table falls into a 10 um bin, each bin shows its worst pin, and all four maps
share one colour scale.

Results
-------

The specification's limit of 2% holds at 1.25 times the virus power, so at the virus power itself a
rail may drop 1.6% of 1.2 V, 19.2 mV. Both runs are judged against that figure.

==========  ====  =========  =========  ======  =================  ===========  =========================
Run         Net   Power      Worst      Worst   Worst point (um)   Margin       Map
                  (mW)       (mV)       (%)                        (mV)
==========  ====  =========  =========  ======  =================  ===========  =========================
virus       VDD   92.13      7.66       0.638   1970, 2075         11.54        doc/ir_vdd_virus.png
virus       VSS   92.13      4.51       0.376   1889, 1338         14.69        doc/ir_vss_virus.png
workload    VDD   78.14      7.07       0.589   1942, 2075         12.13        doc/ir_vdd_workload.png
workload    VSS   78.14      4.05       0.337   1222, 1965         15.15        doc/ir_vss_workload.png
==========  ====  =========  =========  ======  =================  ===========  =========================

The worst drop, on VDD in the virus window, uses 40% of the limit. Scaled to 1.25 times the virus
power it would be 9.6 mV (0.80%) against the specification's 2%. The check's own items in the virus
run give the same worst figures::

    PASS  ir           2 of 2 items passed, 478 s
    VDD  0.63825 % (at most 1.6), 7.66 mV at rebuffer11831 (1963.17, 2075.39)
    VSS  0.37617 % (at most 1.6), 4.51 mV at clkbuf_7_52__f__00792_ (1884.44, 1337.82)

In both runs the VDD drop is worst just outside the south-west corner of the reserved north-east
corner. The keep-out is clear of Metal1 to Metal5, so the grid cannot come down inside it, and the
rows that end at its west edge draw their current from one side only. The VSS drop stays below
4.6 mV everywhere.

.. image:: ../doc/ir_vdd_virus.png

Pad currents at virus power
---------------------------

A pad's current is the sum of the currents in the grid segments that cross the outline of its pad cell
extended out to the die edge, so that the bond pad is inside it. The six pads of each net agree within
0.5% with the load current that the IR check feeds, 66.58 mA (79.9 mW of core power at 1.2 V). The
pads' own 12.1 mW is left out by the check.

================  ===========  ================  ===========
VDD pad           Current      VSS pad           Current
                  (mA)                           (mA)
================  ===========  ================  ===========
u_pad_vdd_west0   25.38        u_pad_vss_west0   25.24
u_pad_vdd_east0   11.83        u_pad_vss_east0   18.88
u_pad_vdd_east1   18.94        u_pad_vss_east1   16.89
u_pad_vdd_north0  4.72         u_pad_vss_north0  3.26
u_pad_vdd_south0  4.34         u_pad_vss_south0  2.52
u_pad_vdd_south1  1.45         u_pad_vss_south1  0.07
Sum               66.65        Sum               66.86
================  ===========  ================  ===========

The west pair carries 38% of the current, because the merge stands against the west edge, which has
only one supply pair. The second south pair carries the least, 1.45 mA on VDD and 0.07 mA on VSS.

Checks of the script
--------------------

``scripts/ir_map.py`` was seen to fail on each of these inputs, with exit code 1, all taken from the
virus run on the layout of commit 47b5389:

* a VDD current table cut to its first 450,000 rows: the pads carried 0.00 mA against 67.08 mA
* one pin's voltage in the VDD table lowered to 1.15 V: the worst pin (50.0 mV) differed from the
  solver's report (7.51 mV), and the drop exceeded the limit
* a run folder without ``ir/VSS.log``
* a limit of 0.5% instead of 1.6%
* ``--highest workload``, since the workload draws less than the virus

On the first layout with placed bond pads, before the pad outline was extended to the die edge, the
current check failed with the pads carrying 75.0 mA against 66.6 mA, because the current that loops
through each bond pad crossed the pad's outline twice.

Not checked
-----------

The drop is static and rests on the SRAMs' typical Liberty only, so it is an estimate. Dynamic drop,
current density and the I/O supplies (IOVDD and IOVSS) were not analysed.

Layout of release 1.0.1
-----------------------

``make -j2 ir-maps`` ran again on the layout of commit b2ac399 (release 1.0.1), in 7 minutes, and
redrew the four maps in doc/. Power and drop fell a little with the changed layout:

==========  ====  =========  =========  ======  =================  ===========
Run         Net   Power      Worst      Worst   Worst point (um)   Margin
                  (mW)       (mV)       (%)                        (mV)
==========  ====  =========  =========  ======  =================  ===========
virus       VDD   91.55      6.66       0.555   1807, 1577         12.54
virus       VSS   91.55      4.65       0.388   1674, 1187         14.55
workload    VDD   77.62      5.94       0.495   1948, 2060         13.26
workload    VSS   77.62      4.08       0.340   1231, 1927         15.12
==========  ====  =========  =========  ======  =================  ===========

The worst drop, on VDD in the virus window, uses 35% of the limit.

Layout of dee64d9
-----------------

The maps in doc/ were drawn again with ``make -j2 ir-maps`` on the gated layout of commit dee64d9 (eco at
+0.040 ns setup, +0.111 ns hold), which the whole sign-off run of runs/signoff-1.1.rst judged. The
power fell with the clock gates, and the drop with it:

==========  ====  =========  =========  ======  =================  ===========
Run         Net   Power      Worst      Worst   Worst point (um)   Margin
                  (mW)       (mV)       (%)                        (mV)
==========  ====  =========  =========  ======  =================  ===========
virus       VDD   72.80      6.13       0.511   1921, 1153         13.07
virus       VSS   72.80      4.28       0.356   1721, 1338         14.92
workload    VDD   59.70      5.13       0.427   1912, 1152         14.07
workload    VSS   59.70      3.45       0.288   1721, 1338         15.75
==========  ====  =========  =========  ======  =================  ===========

The worst drop uses 32% of the 19.2 mV at the virus power. The maps above this section are of the
earlier layout and no longer stand in doc/.

Layout of release 1.2
---------------------

``make -j2 ir-maps`` ran again on the layout of commit 928b0ee (flow run R of runs/global-route.rst, eco at
+0.769 ns setup and +0.116 ns hold), with the cells spread at 45% and the spare groups placed, and redrew
the four maps in doc/:

==========  ====  =========  =========  ======  =================  ===========
Run         Net   Power      Worst      Worst   Worst point (um)   Margin
                  (mW)       (mV)       (%)                        (mV)
==========  ====  =========  =========  ======  =================  ===========
virus       VDD   73.02      5.89       0.491   1905, 1387         13.31
virus       VSS   73.02      3.68       0.307   1828, 1437         15.52
workload    VDD   60.40      5.21       0.435   1618, 2203         13.99
workload    VSS   60.40      3.17       0.265   1222, 1859         16.02
==========  ====  =========  =========  ======  =================  ===========

The worst drop uses 31% of the 19.2 mV at the virus power. The six pads of each net carry 51.40 mA (VDD)
and 51.55 mA (VSS) against the 51.33 mA of load that the IR check feeds at virus power, the west pair
19.66 and 19.20 mA of it.
