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
=====================================  ==========================================================

Each mode's SDC is the signed-off constraint file of that mode with the files
that it sources written in place, followed by ``set_propagated_clock
[all_clocks]`` for the routed clock trees. Its driving cells name the pad
cell only, so that the same file serves every corner. The timing views hold
the 5% derates in their setup and hold arcs, and leave them out of their
delay arcs, to which the user applies its own derates. Clock uncertainty is
in none of them. The view puts the wire and bond pad of each port's net into
the pin's capacitance (2.08 pF on inputs and 1.84 pF on outputs on this
layout), so a user adds it to the board load.

Checks
------

``make view-checks`` runs the three checks below on the final layout and the
built views, with the router's timer. Each takes the layout through
``VIEW_FINAL`` and the views through ``VIEWS``.

============  ================================================================  ==========
Target        Compared against the layout                                       Run time
============  ================================================================  ==========
``view-lef``  die size, and every pin's name, direction, use, layers and        0.3 s
              shapes against the DEF, exactly
``view-lib``  every setup, hold and clock-to-output arc of each corner's view   about 2 min
              against the timer on the final DEF with that corner's
              extracted wires, both ways (no arc without a timed path and no
              path without an arc), and each value within 0.5% or 5 ps
``view-sdc``  each mode's view and the signed-off file, both read by the timer  6 s
              on the final database and written back, compared line by line in
              groups: clocks and periods, port delays, loads and drivers, case
              analysis, exceptions, derates
============  ================================================================  ==========

The timing check sets each port's delay to zero at the edge of one clock, so
that a setup value is the period less the slack and a hold value is the
negated slack, and reads a clock-to-output delay as the arrival at the port.
It reads the values at two conditions: the board's (no input slew, the
constraints' 10 pF) and a driven one (0.3 ns of slew at every input and 4 pF,
both between table points). On the table points the view and the timer agree
to 0.01 ps. Linear interpolation between the points of a curved constraint
table was seen to cost up to 4 ps at 0.3 ns, which the 5 ps bound covers,
while the faults that a view can carry (a wrong corner, a missing derate, a
lost bond pad load) move values by 100 ps and more. The forwarded ``trig_clk``
output, minimum period, pulse width and clock tree arcs are not compared.
Delay bounds on ports (``set_max_delay`` from ``rst_n`` and to ``scan_out``)
and the multicycle paths to ``trig_out`` are taken out before timing, because
a Liberty arc can carry no such bound and the view gives the clocked check in
its place.

Results
-------

Run on the layout routed from commit a68a579, with each bond pad on its pad's
net, ``make views`` in 10 s, then ``make view-checks`` in about 2 minutes:

========  =======  ========================  ==========================  ===============
Check     Corner   Worst at the board        Worst driven                Result
========  =======  ========================  ==========================  ===============
view-lef  all      65 pins, 81 shapes equal                              pass
view-lib  slow     2.2 ps (delay)            29.4 ps (setup, ``rst_n``)  fail, 74 of 404
view-lib  typical  0.9 ps (delay)            27.5 ps (setup)             fail, 74 of 404
view-lib  fast     1.9 ps (delay)            25.2 ps (setup)             fail, 74 of 404
view-sdc  func     203 lines equal                                       pass
view-sdc  scan     184 lines equal                                       pass
view-sdc  mbist    189 lines equal                                       pass
========  =======  ========================  ==========================  ===============

Every failing value is a setup arc at the driven condition, where the view
asks less setup than the timer. Hold, the clock-to-output delays and every arc
at the board's condition agree within 11 ps. The timer on the extracted
database shows the cause. With the bond pads, each input's net carries about 2
pF behind the wire's resistance, and on late paths the timer lets that wire's
delay grow with the slew at the port: 0.24 ns of slew at ``ring_in`` adds 27
ps between the port and the pad's output (0.2265 to 0.2537 ns at the slow
corner), while the pad cell's own delay moves by 2 ps over its whole slew
range. The view's setup table does not follow: for ``ring_in`` it gives 0.8425
ns both at no slew and at 0.24 ns on clock and data, where the timer gives
0.8425 and 0.8696 ns, so the view writer leaves that growth out. This stays
open: against the router's timer the setup arcs of the views are up to 29 ps
optimistic for a driver with 0.3 ns of slew, and exact for an ideal one.

The same check was run once more with OpenSTA, which sign-off uses, on the
final DEF and the same SPEF (``make view-lib VIEW_TIMER='$(CHECK_STA)'``).
OpenSTA does not let the port wire's delay grow with the slew (0.2266 and
0.2267 ns at ``ring_in``), and agrees with the views' setup arcs, but its
clock tree latencies differ from the router's timer by up to 21 ps, which
shows in the views' hold and delay arcs. The views thus follow the router's
timer on hold and delays and OpenSTA on setup, and stand within 30 ps of
either.

====================  =======  =======  =======  =======
View against          Corner   Setup    Hold     Delay
====================  =======  =======  =======  =======
router's timer        slow     29.4 ps  0.0 ps   8.5 ps
router's timer        typical  27.5 ps  2.3 ps   10.6 ps
router's timer        fast     25.2 ps  0.1 ps   9.6 ps
OpenSTA on the DEF    slow     2.2 ps   20.7 ps  26.6 ps
OpenSTA on the DEF    typical  2.0 ps   17.4 ps  24.1 ps
OpenSTA on the DEF    fast     0.8 ps   7.7 ps   15.0 ps
====================  =======  =======  =======  =======

====================================  =======  =======  =======
Worst driven setup difference         slow     typical  fast
====================================  =======  =======  =======
port nets without bond pads           0.7 ps   4.3 ps   1.0 ps
bond pads on the port nets (a68a579)  29.4 ps  27.5 ps  25.2 ps
====================================  =======  =======  =======

Two faults of the earlier views script were mended on the way. It timed the
slow view with the nominal parasitics rather than the slow corner's, and it
wrote the views from the MBIST constraints with the slow pad library named in
every driving cell. It also wrote no typical view, mode constraints or
copies of the layout. The first run of the delay check, on the layout with
bond pads, read each delay at the board load alone and was 130 to 380 ps off,
until the check added the pin capacitance that the view moves out of the
layout (1.84 pF on each output), as any user of the view does.

Faults
------

Each check was seen to fail on a damaged view, through the ``[[fault]]``
entries of the sign-off configuration
(``signoff run signoff/hinnoya.toml --only faults``, 8 of 8 passed in 91 s):

============================  ========================================  ================================================
Fault                         Damage                                    What the check printed
============================  ========================================  ================================================
``view_lef_pin_moved``        first ``clk`` shape starts at x = 1.0 um  ``FAIL pin clk: Metal5 [1237.0, 140.0, ...]``
``view_lib_fast_from_slow``   slow view copied over the fast one        ``ring_out ... view 6.7987 ns, timer 2.8439 ns``
``view_sdc_multicycle_lost``  ``set_multicycle_path 2 -setup`` removed  ``exceptions: missing from the view``
============================  ========================================  ================================================

The timing fault is judged with no input slew (``VIEW_SLEW=0``), where the
clean views pass.

Not checked
-----------

The GDS, netlist and SPEF files are copies and are not compared with their
sources. The LEF's obstructions and antenna figures, the Liberty's pin
capacitances, limits, transition tables and clock arcs, and the timing views
of the scan and MBIST modes were not checked.
