Hand-off views
==============

The hand-off views are built by ``make views`` from the final layout
(``build/flow/final``) into ``build/flow/views``. They are never committed.
The timing views are written by the router's timer with one corner loaded in
each session, so that every view keeps its own delays, and from the functional
constraints with the board's driving cell left out. A driving cell at a clock
port would be counted into every arc, and the user of a view adds its own
driver. The target stops when the GDS is older than the final database.

Views
-----

=====================================  ==========================================================
File                                   Content
=====================================  ==========================================================
``hinnoya_chip.gds``                   final layout with seal ring and fill, copied
``hinnoya_chip.v``                     final netlist, copied
``hinnoya_chip.lef``                   abstract: die size, every pin's shapes, obstructions
``hinnoya_chip_slow_1p08V_125C.spef``  extracted wires, capacitance scaled by 1.12
``hinnoya_chip_typ_1p20V_25C.spef``    extracted wires at nominal capacitance
``hinnoya_chip_fast_1p32V_m40C.spef``  extracted wires, capacitance scaled by 0.88
``hinnoya_chip_slow_1p08V_125C.lib``   timing view, slow cells, pads and memories
``hinnoya_chip_typ_1p20V_25C.lib``     timing view, typical cells, pads and memories
``hinnoya_chip_fast_1p32V_m40C.lib``   timing view, fast cells and pads, memories at -55 C
``hinnoya_chip_func.sdc``              functional mode
``hinnoya_chip_scan.sdc``              scan shift mode
``hinnoya_chip_mbist.sdc``             memory self-test mode
``hinnoya_chip_capture.sdc``           scan capture cycle (``test_mode`` 1, ``scan_en`` 0)
=====================================  ==========================================================

Each mode's SDC is the signed-off constraint file of that mode with the files
that it sources written in place, followed by ``set_propagated_clock
[all_clocks]`` for the routed clock trees. Its driving cells name the pad
cell only, so that the same file serves every corner. The timing views hold
the 5% derates in their setup and hold arcs, and leave them out of their
delay arcs, to which the user applies its own derates. Clock uncertainty is
in none of them. Each pin's capacitance in a timing view is the load of its
port's net, which is the pad's own pin and the bond pad's plate on an input,
and the plate alone on an output (0.43 and 0.18 pF at the slow corner). A user
adds it to the board load.

Port nets
---------

A port's pin lies on its pad's pin shape, so a port net has no wire. Its pins
are the port, the pad's pin and the bond pad's pin. The flow writes every port
net into its SPEF files by rule, with the three pins joined through 0.001 ohm
and the bond pad's plate as one capacitance at the pad's pin. Sign-off's
extraction writes no port net, because it extracts routed wires only, and its
timer sees the pad's Liberty capacitance alone (0.19 to 0.24 pF on an input
pad at the slow corner, none on an output pad). The flow's port nets thus equal
sign-off's but for the plate, which is a real load that sign-off's extraction
leaves out.

The bond pad is a stack of 70 x 70 um plates on Metal2 to TopMetal2, joined by
vias. Only the Metal2 plate faces the substrate, because every plate above it
faces a plate of its own net. With the technology LEF's values its area gives
4,900 um² x 1.81e-5 pF/um² = 0.089 pF. The rims of the six plates add at most
280 um x 2.71e-4 pF/um = 0.076 pF, the perimeter times the sum of the six
layers' edge capacitances. The flow takes the sum, 0.165 pF
(``bond_pad_capacitance`` in the layout settings), which the corners scale as
they scale the wires, to 0.185 pF at the slow corner and 0.145 pF at the fast
one.

Checks
------

``make view-checks`` runs the four checks below on the final layout and the
built views. Each takes the layout through ``VIEW_FINAL`` and the views
through ``VIEWS``, and writes its files into ``VIEW_CHECKS``.

====================  ================================================================  ===========
Target                Compared against the layout                                       Run time
====================  ================================================================  ===========
``view-lef``          die size, and every pin's name, direction, use, layers and        0.3 s
                      shapes against the DEF, exactly
``view-lib``          every setup, hold and clock-to-output arc of each corner's view   about 2 min
                      against the router's timer on the final DEF with that corner's
                      extracted wires, both ways (no arc without a timed path and no
                      path without an arc), and each value within 0.5% or 5 ps
``view-lib-signoff``  the same in sign-off's timer, on the view's parasitics and on     about 10 min
                      those of sign-off's timing step, with the bound given below
``view-sdc``          each mode's view and the signed-off file, both read by the timer  3 s
                      on the final database and written back, compared line by line in
                      groups: clocks and periods, port delays, loads and drivers, case
                      analysis, exceptions, derates
====================  ================================================================  ===========

The timing check sets each port's delay to zero at the edge of one clock, so
that a setup value is the period less the slack and a hold value is the
negated slack, and reads a clock-to-output delay as the arrival at the port.
It reads the values at two conditions: the board's (no input slew, the
constraints' 10 pF) and a driven one (0.3 ns of slew at every input and 4 pF,
both between table points). A delay is read at that load plus the pin's
capacitance in the view, as a user of the view adds it. On the table points the
view and the timer agree to 0.01 ps. Between them the view's linear
interpolation costs up to 4.3 ps on a curved constraint table at 0.3 ns of
slew, which the 5 ps bound covers, and up to 7.8 ps on a delay of about 9 ns,
which the 0.5% bound covers (see Results). The faults that a view can carry (a
wrong corner, a missing derate) move values by 100 ps and more. The forwarded
``trig_clk`` output, minimum period, pulse width and clock tree arcs are not
compared. Delay bounds on ports (``set_max_delay`` from ``rst_n`` and to
``scan_out``) and the multicycle paths to ``trig_out`` are taken out before
timing, because a Liberty arc can carry no such bound and the view gives the
clocked check in its place.

``view-lib-signoff`` runs the timing check in the timer of sign-off's timing
step, with recovery, removal and clock gating checks turned on as sign-off
turns them on. Each corner is timed twice in one timer run. The first time is on
the view's own parasitics, the flow's SPEF of that corner. The second is on
the parasitics that sign-off's timing step reads, which a whole sign-off run
leaves in ``build/signoff/hinnoya/parasitics`` (``VIEW_SIGNOFF_PARASITICS``).
They are one extraction with the kit's rules and sign-off's via resistances,
written once a corner with a capacitance unit of 1.12, 1 and 0.88 pF.
Sign-off's extraction writes no port net, so on its parasitics the bond pad's
plate (0.185, 0.165 and 0.145 pF) is added to the board's load of every
output, as the user of a view adds the pin's capacitance. The check fails
where sign-off's parasitics of a corner are missing or older than the final
DEF.

The bound follows from the two differences that are not faults of a view. On
the view's own parasitics both timers see the same wires, and the only
difference allowed for is the writer's interpolation, so the bound is that of
``view-lib``, 0.5% or 5 ps. Any difference between the timers must fit beside
it. Sign-off's extraction differs from the flow's,
from which the views are written. On sign-off's parasitics the bound of each
value therefore grows by the shift between its two timings in the same
run, which the check prints as the extraction shift. A value can only fail
where it also fails on the view's own parasitics, and every value outside its
bound is printed with its pin, arc, edge and condition.

Results
-------

The current figures come from a trial of the port nets' extraction on the
layout routed from commit 74ecccf. Its final database was copied from the
flow, extracted in a session of its own with the changed procedure, and the
views were built from the trial's SPEF files. For the figures before the
change, the same views were built from the SPEF files that the flow had written
for that layout. ``make view-checks`` passed on the trial views: view-lef with
65 pins and 81 shapes equal, view-lib at all three corners, and view-sdc with
203, 184 and 189 lines equal in the func, scan and mbist modes.

The flow then built the layout of commit b2ac399 with the changed extraction,
and ``make views`` and ``make view-checks`` on it passed every check: view-lef
with 65 pins and 81 shapes equal, view-sdc with 203, 184 and 189 lines equal,
and view-lib with no value outside its bound. The worst differences of
view-lib against the router's timer, in picoseconds, were:

=======  =====  =====  =====  ======  =====  =====  =======
Corner   Board                Driven
-------  -------------------  --------------------  -------
\        Setup  Hold   Delay  Setup   Hold   Delay  Failing
=======  =====  =====  =====  ======  =====  =====  =======
slow     0.0    0.0    7.8    0.7     0.7    5.4    0
typ      0.0    0.0    3.1    4.3     3.9    2.7    0
fast     0.0    0.0    2.2    1.0     0.9    2.2    0
=======  =====  =====  =====  ======  =====  =====  =======

The figures below, before and after the change, are those of the trial.

Before the change the flow's extractor gave each port net 1.64 pF at nominal
capacitance, where sign-off's extraction gives none. It priced each of the
bond pad's six stacked pin plates as a wide wire, 1.62 pF in all, and joined the
port's Metal5 pin to the bond pad through 60 ohms where the two shapes meet
edge to edge. Taken apart in the router, the bond pad alone gave 1.62 pF, the
port's pin alone 0.021 pF and the pad's pin nothing. The net of ``clk`` in the
flow's nominal SPEF, with the names of the name map written out, read:

.. code-block:: text

   *D_NET clk 1.63857
   *CAP
   1 clk 0.0458957
   2 clk:1 0.361964
   3 IO_BOND_u_pad_clk:pad 0.625451
   4 u_pad_clk:pad 0.605262
   *RES
   1 clk clk:1 2.39939
   2 clk:1 IO_BOND_u_pad_clk:pad 60
   3 IO_BOND_u_pad_clk:pad u_pad_clk:pad 0.0609956

With 1.6 pF behind 60 ohms, the router's timer let the port wire's delay grow
with the slew at the port, from 74 ps with no slew to 101 ps with 0.24 ns on
``ring_in`` at the slow corner, and the view writer leaves that growth out.
That was the 25 to 29 ps by which the setup arcs fell short at the driven
condition. After the change the port wire has no delay, and the same net
reads:

.. code-block:: text

   *D_NET clk 0.165
   *CONN
   *P clk I
   *I u_pad_clk:pad B *D sg13g2_IOPadIn
   *I IO_BOND_u_pad_clk:pad I *D bondpad_70x70
   *CAP
   1 u_pad_clk:pad 0.165
   *RES
   1 clk u_pad_clk:pad 0.001
   2 IO_BOND_u_pad_clk:pad u_pad_clk:pad 0.001

The load of each port net at the slow corner, pins and wire as OpenSTA's
``report_net`` gives it on the final DEF, is the same on every net of a kind:

=========================================  ===========  ======  =====  ===========
Port nets                                  Sign-off's   Before  After  After less
                                           extraction                  the plate
=========================================  ===========  ======  =====  ===========
46 inputs (``clk``, ``ring_in``,           0.244 pF     2.079   0.429  0.244
``trace_data[0]`` and the others)
15 outputs (``trig_out[0]``, ``ring_out``  0 pF         1.835   0.185  0.000
and the others)
=========================================  ===========  ======  =====  ===========

Less the plate, every port net equals sign-off's to 0.1 fF. The 44,657 other
nets are the same, node by node, in the flow's SPEF before and after the
change. They stand 7.7% above sign-off's extraction at the median (from 0.91
to 2.38 times its capacitance), which the change does not touch.

The worst difference of the views from each timer, in picoseconds, with the
number of values outside 0.5% or 5 ps of 404:

=======  ======  =====  =====  =====  ======  =====  =====  =======
Run      Corner  Board                Driven
-------  ------  -------------------  --------------------  -------
\                Setup  Hold   Delay  Setup   Hold   Delay  Failing
=======  ======  =====  =====  =====  ======  =====  =====  =======
before   slow    0.0    0.0    2.4    29.4    0.0    8.7    74
after    slow    0.0    0.0    7.8    0.7     0.7    5.4    0
before   typ     0.0    0.0    0.8    27.5    2.4    10.5   74
after    typ     0.0    0.0    3.1    4.3     3.9    2.7    0
before   fast    0.0    0.0    2.0    25.2    0.1    9.5    74
after    fast    0.0    0.0    2.2    1.0     0.9    2.2    0
=======  ======  =====  =====  =====  ======  =====  =====  =======

These are the figures of ``make view-lib``, with the router's timer. Run with
OpenSTA, which sign-off uses, on the same DEF and SPEF files
(``make view-lib VIEW_TIMER='$(CHECK_STA)'``), the check gives:

=======  ======  =====  =====  =====  ======  =====  =====  =======
Run      Corner  Board                Driven
-------  ------  -------------------  --------------------  -------
\                Setup  Hold   Delay  Setup   Hold   Delay  Failing
=======  ======  =====  =====  =====  ======  =====  =====  =======
before   slow    0.8    21.2   16.2   0.7     21.2   26.6   100
after    slow    0.6    21.2   15.3   0.8     21.2   18.8   125
before   typ     0.8    15.4   9.6    1.9     17.9   24.5   48
after    typ     0.7    15.5   14.2   4.7     15.4   14.6   10
before   fast    0.6    7.7    6.0    0.5     7.6    14.9   14
after    fast    0.4    7.6    6.6    1.3     8.5    6.9    8
=======  ======  =====  =====  =====  ======  =====  =====  =======

OpenSTA never let the port wire's delay grow with the slew, and it agreed with
the setup arcs before the change as well. Every value that fails against it
after the change is a hold value at a ``ring_clk`` or ``trace_clk`` input, but
for two ``ring_clk`` delays at the typical corner. The two timers, each on the
trial's SPEF, differ as follows (OpenSTA less the router's timer, both
conditions, in picoseconds):

==============================  =====  =======  =====  ==============
Values                          Slow   Typical  Fast   Slow, before
==============================  =====  =======  =====  ==============
setup, every clock              0.8    0.7      0.6    30.1
hold, ``ring_clk`` inputs       21.2   15.5     7.6    21.2
hold, ``trace_clk`` inputs      6.0    4.2      2.8    6.1
delay, ``ring_clk`` outputs     20.0   14.8     7.3    20.5
delay, ``clk`` outputs          2.2    1.4      0.5    5.6
==============================  =====  =======  =====  ==============

The rest lies in the clock paths through the two test clock muxes,
``u_ring_clock_mux`` and ``u_trace_clock_mux`` in ``u_clock_reset``.
``test_mode`` holds their select pins at 0 by case analysis, and both timers
disable the arcs from the select pin. OpenSTA still takes those arcs into the
late slew at the mux's output, and the select pins' tie net has an edge of 2.0
to 2.2 ns there (1.05 ns in the router's timer). At the slow corner the late
rising slew at the output of the ``ring_clk`` mux is 0.150 ns in OpenSTA and
0.107 ns in the router's timer, and the buffer behind it is 20 ps slower, which
delays every ``ring_clk`` sink.
The early slews agree, and so do the setup values. With the select arcs
disabled by hand in OpenSTA, the late slew came to 0.107 ns and the hold slack
at ``ring_in`` to 0.8214 ns, against 0.8217 ns in the router's timer. This
stays open: against sign-off's timer the views ask up to 21 ps too little hold
at ``ring_in`` and ``ring_in_frame`` and give ``ring_out`` and
``ring_out_frame`` up to 20 ps early.

Against the router's timer, two differences of the view writer remain. The
writer thins the load points of an output's delay table to 0.18, 3, 7, 12 and
15 pF, or to 0.18, 3, 12 and 15 pF, where the pad's own table has 1, 3, 7, 9,
12 and 15 pF. At the board's 10 pF plus the pin's 0.18 pF a delay is then
interpolated between 7 and 12 pF, or 3 and 12 pF, and read up to 7.8 ps high
(``scan_out[2]`` rising at the slow corner, 8.838 ns in the view against
8.831 ns in the timer). With 1.84 pF of pin capacitance before the change the
load lay at 11.8 pF, next to the 12 pF point, which hid this. The setup and
hold arcs at 0.3 ns of slew are interpolated between the slew points 0.24 and
0.48 ns, which costs up to 4.3 ps (``trace_data[23]`` falling at the typical
corner).

``make clock-report`` reads the flow's slow SPEF beside the layout again. In
the func mode at the slow corner it gives ``clk`` an insertion of 2.527 to
2.996 ns with 0.469 ns of skew on the trial, against 2.485 to 2.953 ns and
0.468 ns on sign-off's extraction of the same layout, and 2.953 to 3.422 ns on
the flow's SPEF before the change. With the plate taken out of the trial's SPEF
it gives 2.486 to 2.955 ns, so the plate adds 0.041 ns to the insertion and
nothing to the skew. Under the board's driving cell, as in the clock report,
the ``ring_clk`` sinks come 11 ps later in OpenSTA than in the router's timer
(1.279 to 1.328 ns against 1.268 to 1.317 ns), from the mux above. Without a
driving cell and with the 5% late derate, as in the view check, they come 21 ps
later.

The trial ran neither the eco stage, whose repairs read the same extraction,
nor any other stage of the flow. Sign-off's extraction came from a run with
``--only slack`` on the copied layout.

Release 1.1 against both timers
-------------------------------

The layout of release 1.1 (final DEF b541512b5006...), its views and the
parasitics of the whole sign-off run of runs/signoff-1.1.rst were copied from
the build into a folder of their own. ``make view-checks`` ran on the copies
with ``VIEW_FINAL``, ``VIEWS``, ``VIEW_CHECKS`` and
``VIEW_SIGNOFF_PARASITICS`` pointing there. The release has no capture view,
so ``hinnoya_chip_capture.sdc`` was written into the copied set by
``flow/views.tcl`` from the capture constraints of commit abcbf3b. view-lef
passed with 65 pins and 81 shapes equal, view-lib passed at every corner with
the same values as the release run, and view-sdc passed in all four modes with
203, 184, 189 and 184 lines equal in func, scan, mbist and capture.
view-lib-signoff failed at the slow and typical corners on the hold values of
``ring_in`` and ``ring_in_frame``, and passed at the fast corner::

   FAIL board: ring_in hold fall from ring_clk: view -1.0974 ns, timer -1.0875 ns
   FAIL board: ring_in_frame hold fall from ring_clk: view -1.1046 ns, timer -1.0947 ns
   FAIL driven: ring_in hold fall from ring_clk: view -1.2022 ns, timer -1.1923 ns
   view_lib FAIL

The worst difference of the view from each timer, view less timer in
picoseconds, over both conditions and 404 values a corner, with the number of
values outside the bound:

=======  ==========  ===========  =====  =====  =========  =========  =======
Corner   Timer       Parasitics   Setup  Hold   Delay max  Delay min  Failing
=======  ==========  ===========  =====  =====  =========  =========  =======
slow     router's    view's       0.6    -0.6   8.0        -5.5       0
slow     sign-off's  view's       -1.8   -9.9   11.0       -4.5       8
slow     sign-off's  sign-off's   70.9   12.3   60.2       55.2       8
typ      router's    view's       -4.3   3.9    3.3        -2.9       0
typ      sign-off's  view's       -4.7   -6.1   -5.6       -3.0       6
typ      sign-off's  sign-off's   37.9   12.8   37.0       34.0       6
fast     router's    view's       1.0    -0.9   2.4        -2.2       0
fast     sign-off's  view's       -1.3   -2.9   2.5        -2.3       0
fast     sign-off's  sign-off's   19.5   10.9   23.2       22.2       0
=======  ==========  ===========  =====  =====  =========  =========  =======

The differences have three causes.

The view writer's interpolation is the whole difference against the router's
timer. A delay at the board's 10 pF and the pin's 0.185 pF is read between the
load points 7 and 12 pF, 8.0 ps high on ``scan_out[1]`` rising at the slow
corner, and a constraint at 0.3 ns of slew is read between the slew points
0.24 and 0.48 ns, 4.3 ps low on ``trace_data[24]`` at the typical corner.
Both lie inside 0.5% or 5 ps, as on the layout of release 1.0.1 (7.8 and
4.3 ps), and they show in sign-off's timer too.

On the view's parasitics the two timers differ by up to 3.0 ps, but for the
``ring_clk`` arcs. Sign-off's timer asks 9.9, 6.1 and 2.0 ps more hold at
``ring_in`` and ``ring_in_frame`` at the slow, typical and fast corners than
the router's, against 21.2, 15.5 and 7.6 ps on the layout of release 1.0.1.
It gives ``ring_out``, ``ring_out_frame`` and ``scan_out[3]`` up to 9.4, 5.9
and 1.9 ps later. Elsewhere the 3.0 ps fit beside the interpolation, and the
closest value is the setup of ``trace_data[9]`` at the typical corner, 4.7 ps
from sign-off's timer. The
cause is the one found there. ``test_mode`` holds the select pin of
``u_ring_clock_mux`` at 0, and both timers disable the arc from that pin, but
sign-off's timer still takes the arc into the late slew at the mux's output.
At the slow corner on sign-off's parasitics, taken apart in a timer run of its
own, the select pin's rising slew is 1.07 ns in sign-off's timer and 0.08 ns
in the router's, and the late rising slew at the mux's output is 0.133 ns
against 0.113 ns. With the select arc disabled by hand in sign-off's timer,
that slew came to 0.115 ns and the hold slack at ``ring_in`` to 0.4622 ns,
against 0.4637 ns in the router's timer and 0.4539 ns before.

The hold values fail their 5 ps bound at the slow and typical corners.
The delays pass, because 9.4 ps lies inside 0.5% of their 6.2 ns, but they
have the same cause. The view writer can't follow it, since the router's timer
writes the view and does not count the arc, so the hold values stay listed
failures of view-lib-signoff. Disabling the select arcs of the two test clock
muxes in the func and mbist constraints would give both timers the same slew,
and is a change to the constraints that has not been made.

Sign-off's extraction shifts every value against the flow's. On sign-off's
parasitics the views ask up to 71 ps more setup (``rst_n`` at the slow
corner) and give every output up to 56 ps later (``scan_out[2]``), and
``trace_data`` moves by up to 15 ps either way. The setup and output shifts
fall to 38 and 36 ps at the typical corner and to 20 and 22 ps at the fast
one. Taken apart in sign-off's timer
at the slow corner, the ``rst_n`` path crosses a delay cell whose net has
0.1775 pF in the flow's extraction and 0.1649 pF in sign-off's, with a slew of
1.1 ns, and arrives 80 ps earlier on sign-off's. ``scan_out[2]`` is driven
through a net of 0.3074 and 0.2899 pF, whose slew at the pad's input falls
from 0.485 to 0.458 ns, and the pad's delay falls by 37 ps with it. The shift
is the flow's extraction against sign-off's and not a fault of the views, so
the bound covers it. Note that it makes the views' early output delays up to
55 ps later than sign-off's at the slow corner, which a board's hold check on
those outputs would read as margin.

Release 1.2 against both timers
-------------------------------

The functional constraints of release 1.2 disable the select arcs of the two
test clock muxes (``set_disable_timing -from S -to X``), since ``test_mode``
holds the select in every mode and sign-off's timer had counted its slew into
the late clock edge. ``make views`` and then ``make view-checks`` ran on the
release 1.2 layout of commit 928b0ee (flow run R of runs/global-route.rst),
with the parasitics of the whole sign-off run of runs/signoff-1.2.rst, and
every check passed: view-lef with 65 pins and 81 shapes equal, view-lib and
view-lib-signoff at every corner with no value outside its bound, and view-sdc
in all four modes. The worst difference of the view from each timer, view less
timer in picoseconds, over both conditions:

=======  ==========  ===========  =====  =====  =========  =========  =======
Corner   Timer       Parasitics   Setup  Hold   Delay max  Delay min  Failing
=======  ==========  ===========  =====  =====  =========  =========  =======
slow     router's    view's       1.0    -0.9   7.3        -4.6       0
slow     sign-off's  view's       -1.1   -2.7   6.9        -4.1       0
slow     sign-off's  sign-off's   -60.7  56.4   25.4       -22.9      0
typ      router's    view's       -4.3   3.9    2.6        -2.5       0
typ      sign-off's  view's       -4.7   -4.5   2.4        -2.7       0
typ      sign-off's  sign-off's   -51.7  45.0   -19.9      -22.6      0
fast     router's    view's       1.1    -1.0   2.3        -2.1       0
fast     sign-off's  view's       1.3    -2.9   2.1        -2.3       0
fast     sign-off's  sign-off's   -42.2  37.5   -17.7      -18.7      0
=======  ==========  ===========  =====  =====  =========  =========  =======

On the view's parasitics the view differs from both timers by the same small
amounts, and the ``ring_in`` hold values, 9.9 ps apart from sign-off's timer on
release 1.1, no longer stand out (2.7 ps at most). The remaining differences
are the view writer's interpolation (7.3 ps on a
``scan_out`` delay at the slow corner, 4.7 ps on the setup of ``trace_data[3]``
at the typical corner), inside 0.5% or 5 ps. On sign-off's parasitics the
differences are sign-off's extraction against the flow's, as on release 1.1.
They are largest on ``trace_data[3]`` (61 ps of setup at the slow corner, with
an extraction shift of 62 ps on the same arc) and on the ``scan_out`` delays
(21 to 25 ps), and each lies within its own extraction shift plus the bound.

Faults
------

Each check was seen to fail on a damaged view of the layout of commit a68a579,
through the ``[[fault]]`` entries of the sign-off configuration
(``signoff run signoff/hinnoya.toml --only faults``, 8 of 8 passed in 91 s).
The faults were not run again on the trial.

============================  ========================================  ================================================
Fault                         Damage                                    What the check printed
============================  ========================================  ================================================
``view_lef_pin_moved``        first ``clk`` shape starts at x = 1.0 um  ``FAIL pin clk: Metal5 [1237.0, 140.0, ...]``
``view_lib_fast_from_slow``   slow view copied over the fast one        ``ring_out ... view 6.7987 ns, timer 2.8439 ns``
``view_sdc_multicycle_lost``  ``set_multicycle_path 2 -setup`` removed  ``exceptions: missing from the view``
============================  ========================================  ================================================

The timing fault is judged with no input slew (``VIEW_SLEW=0``), because the
clean views of that layout failed at the driven condition.

The sign-off timer's check and the capture view were seen to fail on damaged
copies of the release 1.1 views, run by make on the copied set and not through
the sign-off configuration:

======================================  ==================================================================
Damage                                  What the check printed
======================================  ==================================================================
slow view, setup rise table of          ``FAIL board: trace_data[3] setup rise from trace_clk:``
``trace_data[3]`` raised by 30 ps       ``view 0.7687 ns, timer 0.7388 ns``, beside the eight ``ring_clk``
                                        failures
no parasitics of sign-off               ``view_lib FAIL: sign-off left no .../slow_1p08V_125C.spef``,
                                        once a corner
sign-off's slow parasitics older than   ``view_lib FAIL: .../slow_1p08V_125C.spef is older than``
the final DEF                           ``.../hinnoya_chip.def``
capture view with ``scan_en`` at 1      ``FAIL case analysis: missing from the view:``
                                        ``set_case_analysis 0 [get_ports {scan_en}]``
======================================  ==================================================================

On sign-off's parasitics alone the raised arc stood only 19.6 ps from the
timer's value, because the extraction moves that value by 10.3 ps the other
way. A fixed bound wide enough for the 71 ps that the extraction moves
``rst_n`` would have passed it, which is why each value is bounded on the
view's own parasitics.

Not checked
-----------

The GDS, netlist and SPEF files are copies and are not compared with their
sources. The LEF's obstructions and antenna figures, the Liberty's pin
capacitances, limits, transition tables and clock arcs, and the timing views
of the scan, MBIST and capture modes were not checked. The extraction shift
is printed by view-lib-signoff but held to no bound of its own, and the
check knows sign-off's parasitics to be of the final layout only by their date.
No ``[[fault]]`` entry of the sign-off configuration covers view-lib-signoff
or the capture view yet.
