Clock tree with a placed trunk
==============================

The clock stage places a trunk of buffers from the clk pad up the vertical channel between the queue and table
stacks. The channel is found from the macro positions (queue stack right edge 1,206.56 um, table stack left
edge 1,296.96 um in die coordinates) and the tap sits at its centre line, level with the middle of the core
(core x 881.7 um, y 952.6 um). The tree is then built from the tap to every register and all 28 SRAM clock
pins, with clusters of at most 8 sinks for the kit's fanout limit and a skew bound of 0.2 ns. The trees behind
the test clock muxes and the 64 clock gates of the monitor table get trees of their own. Figures are at the
slow corner on placement parasitics, with the derates of the constraints.

The first run built all trees in one call. The gated branches were then not balanced against the main tree,
and the nine registers behind each monitor gate arrived 0.35 to 0.42 ns after the rest::

    1.845   2.934 latency
            1.089 skew

Building the gated and muxed trees first and the main tree in a second call lets the main tree count their
delay, which brought the skew to 0.49 ns. The trunk was first six buffers 167 um apart. After routing, the
falling edge of clk at the trig_clk divider flop reached 3.56 ns from the pad, over the 3.5 ns limit, because
the single flop behind the divider's inverter had been given a buffer of its own. Nets within the fanout limit
now keep their own driver, and the trunk has three buffers 334 um apart, which took 0.17 ns off every sink.

The SRAM clock pins come out earliest, so DOUT launches early into the read registers and the write data
from the demux arrives late enough for the SRAMs' hold. The hold miss at the histogram SRAM inputs seen with
the default tree does not return. The scan_en check after the stage finds a tree of 1,166 buffers and
inverters with no net above 8 loads that reaches all 6,608 enable pins. The same check fails on the scan
database before placement, where one net drives every enable pin.

=====================================  ====================  ===============  ===============
Figure                                 Default tree (trial)  One-call tree    Trunk, final
=====================================  ====================  ===============  ===============
Insertion from the clk pad, max (ns)   2.61 after its root   2.934            2.656
Skew with derates (ns)                 0.834                 1.089            0.491
Hold before repair (ns)                -0.660                not repaired     -0.527
Setup after repair (ns)                0.220, no repair      not repaired     0.534
Hold after repair (ns)                 not repaired          not repaired     0.100
Hold repair area (um2)                 none                  none             11,106
=====================================  ====================  ===============  ===============

On the routed and extracted layout the own clock report reads 2.341 to 2.779 ns for the rising edge of clk
(skew 0.437 ns), 3.367 ns at the divider flop on the falling edge, 1.142 to 1.185 ns for trace_clk and 1.511
to 1.622 ns for ring_clk. The tree builder does not see that a clock net cannot cross an SRAM from north to
south on Metal4 and Metal5. In one run a level-7 net drove leaves on both sides of the jitter SRAM and was
routed 2,561 um round it, which put nine registers 0.15 ns after all others. The final tree has no such net,
but nothing in the stage prevents it.
