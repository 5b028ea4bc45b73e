First placement of the full chip
================================

The WINDOW = 4 netlist was placed in the first floorplan: a 1,905.12 um core on a 2,645.12 um die, the
eight queue SRAMs and the six table SRAMs in their bands, the pad ring from the pad lists, the grid and the
north-east keep-out. Global placement was timing driven, the four scan chains were stitched by location and
the design was repaired and legalized. Timing is at the slow corner with the functional constraints, ideal
clocks and wires estimated from placement.

Four faults were found and fixed on the way:

* The floorplan check found 80 rows inside the keep-out, because cutting rows only clears macros. The
  floorplan now ends every row short of the reserved corner, and the check passes.
* The placement stage listed the first scan data pin of each chain and the trig_clk port as unconstrained.
  Scan data pins are checked only while scan_en is high, which the scan mode times, and trig_clk carries a
  generated clock. The stage leaves both kinds out and still fails on any other endpoint.
* Equivalence of the placed netlist failed with every register differing, because the scan_en port reached
  the scan multiplexers only through a pad that the check read as a black box, so holding the port low did
  not hold the multiplexers. The signal pads are now read as wires on both sides, and the check passes.
* The floorplan check was also run on a copy of the placed DEF with the bounds SRAM turned to S. It failed
  on that macro, as it should::

      FAIL  macro orientation: 14 macros, 1 not N or FS {u_core.u_trigger_unit.u_bounds.u_macro R180}

The first placement missed setup inside the core clock domain at the monitor lookup of the task tracker::

    u_core.u_task_tracker.slot_s2[1]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    6.72    7.32   -0.60 (VIOLATED)

The path ran through chains of single-strength buffers and a nand4_1 driving 80 fF with a 1.45 ns slew.
Setup repair after legalization sized and buffered it, and the stage now runs it.

==================================  ==============  =================
Figure                              Before repair   After repair
==================================  ==============  =================
Worst setup slack, all groups (ns)  -1.769          -0.727
Total negative slack (ns)           -12.622         -5.696
Worst setup slack, clk (ns)         -0.600          0.300
Worst hold slack, ideal (ns)        -0.623          -0.611
Standard cell area (um2)            766,236         761,484
Utilization, plan definition        52.3%           52.1%
Utilization, whole core             51.0%           50.8%
==================================  ==============  =================

The remaining misses are the eight trig_out ports (-0.73 ns). They are timed against trig_clk with no
latency, so the output pad delay on the data counts while the same delay on the forwarded clock does not.
A trial clock tree with default settings, built on the placed database outside the flow and timed with
propagated clocks on placement parasitics, confirmed this::

    trig_out[0] (output)                    7.77    2.97    4.80 (MET)

The tree reached the registers of clk between 1.77 and 2.61 ns after its root, a skew of 834 ps.
Setup then met everywhere (worst 0.22 ns), and hold missed by 0.66 ns at the data inputs of the histogram
SRAMs with no hold repair. The default tree's 834 ps of skew is over the 0.6 ns limit, so the clock stage
needs the planned trunk. Routing congestion was not judged.
The flow through placement takes about one minute on eight threads, and ``signoff run --early`` passes on
the placed DEF.
