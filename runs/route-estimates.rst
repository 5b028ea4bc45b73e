Estimates on global routes
==========================

In the layout of release 1.0 (commit 7291b4f) setup read +0.272 ns after the repair on global routes and
-0.707 ns after the detailed route, and the ECO stage then had to win back a nanosecond. Two histogram
write-data paths took the loss::

    u_core.u_histogram.write_response_data[56]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    9.90   10.61   -0.71 (VIOLATED)
    u_core.u_histogram.write_response_data[40]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    9.93   10.34   -0.41 (VIOLATED)

Both start at ``bypass_response_hit`` and run through single-strength gates whose nets cross the table
stack from x 1,474 to 2,120 um near y 950 um, on Metal5 over the SRAM strips. The two routers agree on
these nets. The detailed routes are no longer than the global ones, take the same layers and about the same
number of vias, and make no detour round the strips:

============  ==========  ==========  ==============  ==============  ====================  ===========
Net           Global (um)  Routed (um) Metal5, global  Metal5, routed  Vias, global / routed  Driver
============  ==========  ==========  ==============  ==============  ====================  ===========
``_19640_``   352.8       324.5       180.0           286.8           12 / 22               inv_4
``_19781_``   396.0       351.4       316.8           257.7           17 / 15               a22oi_1
``_19920_``   446.4       434.9       446.4           376.0           16 / 18               o21ai_1
``_20088_``   230.4       198.1       201.6           0 (Metal3)      12 / 9                inv_1
============  ==========  ==========  ==============  ==============  ====================  ===========

The difference lies in the capacitance per length. The estimates took the platform's layer values, which
give Metal5 0.086 fF/um, half of Metal2 to Metal4 and less than half of what extraction finds on Metal5
between the SRAM straps. On the routed database of that layout, the same nets gave:

============  =========================  =======================  ==================
Net           Estimate, platform values  Estimate, slow rules     Extracted, slow
============  =========================  =======================  ==================
``_19640_``   0.068 pF                   0.093 pF                 0.084 pF
``_19781_``   0.062 pF                   0.108 pF                 0.100 pF
``_19920_``   0.059 pF                   0.115 pF                 0.120 pF
``_20088_``   0.035 pF                   0.065 pF                 0.061 pF
Slack [56]    +1.225 ns                  -0.693 ns                -0.707 ns
Slack [40]    +1.303 ns                  -0.384 ns                -0.410 ns
============  =========================  =======================  ==================

The repair on global routes therefore saw these paths with a nanosecond to spare and left the weak gates in
place. Since then every layout stage draws its estimates from the extraction rules, in a run-time copy
whose capacitances carry the slow corner's factor of 1.12, so that the estimates foretell the slow SPEF.
The copy serves the fast corner too, which makes hold on global routes about 0.05 ns optimistic; the ECO
stage repairs hold on extracted wires of both corners.

Worst slack by stage
--------------------

All three layouts were built from the same RTL and floorplan. Placement is timed before the clock tree, the
clock tree stage on placement estimates, global route before and after its repair, the detailed route and
the ECO on the flow's extraction, and sign-off on its own.

==============================  ===============  ===============  ===============
Stage                           Release 1.0      Rule estimates   Release 1.0.1
==============================  ===============  ===============  ===============
Placement, setup / hold         -0.728 / -0.623  -0.719 / -0.654  -0.719 / -0.654
Clock tree                      +0.700 / +0.100  +0.894 / +0.100  +0.894 / +0.100
Global route, before repair     +0.002 / -0.075  -1.342 / -0.126  -1.342 / -0.126
Global route, after repair      +0.272 / +0.101  +0.170 / +0.100  +0.170 / +0.100
Detailed route                  -0.707 / +0.043  +0.218 / +0.048  +0.420 / +0.048
ECO                             +0.280 / +0.144  +0.218 / +0.133  +0.416 / +0.133
Sign-off                        +0.347 / +0.142  +0.518 / +0.121  +0.518 / +0.122
==============================  ===============  ===============  ===============

The middle column is the layout of commit 74ecccf and the right one that of commit b2ac399, which adds
the port nets as sign-off extracts them (runs/views.rst) and went through the fourth whole sign-off run.
The stages up to global route are the same in both, because the port nets' extraction first acts in the
routed stages. With rule estimates the detailed route lands 0.05 to 0.25 ns above the global route's worst
setup slack, where it fell 0.98 ns before, and the ECO stage repairs no setup path. The 0.25 ns of release
1.0.1 lie on a merge path (``winner_entry_q[9]``), whose long Metal4 and Metal5 nets the estimate put 20
to 50% above their extraction (0.127 pF estimated against 0.085 pF extracted on the worst) with the same lengths and layers in
both routes. Why the rules overestimate these nets was not traced further. The error lies on the safe
side and costs only the repair's extra buffers. The ECO stage still adds hold buffers up to the 0.1 ns
margin of the flow (603 in the ECO, against 397 before), since hold falls by 0.05 ns from the global to the detailed
route. The clock tree stage reads 1 to 2 ns better than the global route before repair, because placement
estimates take straight wires. The sign-off figures of the middle column come from ``signoff run
--only slack,electrical,clocks`` on that layout, and those of the right one from the fourth whole
sign-off run (runs/signoff-fourth.rst).
