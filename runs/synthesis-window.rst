First synthesis and the head window
===================================

The full chip was synthesized once for each head window depth from 3 to 6, at the slow corner with the
functional constraints, registers kept under their RTL names and no clock gates inferred. The counts below
are standard cells only. Every run also holds the 14 SRAM macros and the 81 pads. Logic cells leave out
buffers and tie cells.

======  ===========  ===========  =========  ==================
WINDOW  Cells        Logic cells  Registers  Cell area (um2)
======  ===========  ===========  =========  ==================
3       32,987       30,988       6,544      566,019
4       34,890       33,092       6,944      597,255
5       36,833       34,679       7,328      630,609
6       38,659       36,467       7,712      661,819
======  ===========  ===========  =========  ==================

Each step of the window adds about 1,900 cells and 384 registers (eight cores of 48 bits), as the plan
expected. WINDOW = 3 comes nearest the planned 32,000 cells. The RTL default of 4 stays in the Makefile
until the window is fixed, and ``make synth WINDOW=3`` builds the other.

Synthesis reported the trigger port as its worst path at every depth, missing the 14.60 ns trig_clk by
1.29 ns at WINDOW = 4 by its estimate of the layout. The path runs from a trig_out register through its output pad into 10 pF. Synthesis times it against an
ideal trig_clk, which leaves out the same pad delay on the forwarded clock, so the miss is not real. The
core clock paths were not reported as missed. Clock gates were not inferred and no retiming was tried.
