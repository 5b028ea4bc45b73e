Global route congestion
=======================

The release 1.1 layout (run 17 of runs/clock-gating-layout.rst) ended its global route with 8,112 gcell
edges over the router's adjusted capacity by 21,781 tracks, 7 of them beyond their physical tracks, and
1.9% of the die above what detailed routing can fill. Its setup at global route read -2.735 ns before the
stage's repair and -0.551 ns after it, against -0.398 ns routed, and runs that differed little landed more
than 1 ns apart. Every run below starts from the same RTL and synthesis and goes through the flow's own
stages, each at 8 threads. The congestion pictures (``make congestion``) draw each gcell edge over the
adjusted capacity on the placement that the router was given, shaded by the tracks it lacks.

.. image:: ../doc/congestion_release_1.1.png
   :width: 320

.. image:: ../doc/congestion.png
   :width: 320

Release 1.1 on the left, release 1.2 on the right.

Cause
-----

The SRAMs block Metal1 to Metal4, so no wire crosses a stack from north to south. Every such wire between
the logic in the stacks' channels and the logic above the tables used the 90 um clock channel or the east
band, and the congestion report of run 17 lists the overflow as vertical on Metal2 and Metal4 along the
whole clock channel beside the table macros (bins at x 1,200 to 1,300 um, y 400 to 1,500 um, up to 165
edges a 100 um bin). The tables' channels carry about 350 pins a macro (64 each of DIN, BM, DOUT,
BIST_DIN and BIST_BM, with the addresses and controls) spread over 784 um, and their nets leave at both
ends of an 80 um channel, where the horizontal Metal3 and Metal5 overflowed. The placer packed the cells at
its target density of 62% in about half of the free rows (the cells take 31% of them), north and west of
the stacks, and left the south and east bands empty.

The timing swings came from the same place. At global route the worst paths were single-strength gates
driving 0.3 pF (a22oi_1 in reg_block's read multiplexer, 3.2 ns of delay), whose routes went round the
stacks and the overflowing channel mouths. The placement's estimate takes the straight line across a
stack, so neither the placement nor the clock tree stage saw these nets, and the global route's repair
had to rebuild them anew in every run.

Runs
----

Setup and hold in ns at the slow and fast corners, read by the flow. "Global route" is before and after
the stage's own repair.

======  ==============================================  ==============  ========  ================  ======  ============
Run     Change from the run above it                    Overflow        Above     Global route      Routed  After eco
                                                        (edges/tracks)  100%      setup             setup   setup/hold
======  ==============================================  ==============  ========  ================  ======  ============
1.1     release 1.1 flow (run 17)                       8,112/21,781    1.9%      -2.735/-0.551     -0.398  +0.040/+0.111
A       capture mode in the flow's timing               8,286/23,272    1.9%      -2.779/-0.218     +0.084  +0.091/+0.111
B       A, clock channel 142 um                         8,957/17,324    1.4%      -1.852/-1.397     stopped
C       A, adjustments 0.4/0.3/0.1/0.1                  3,731/8,206     2.1%      -1.825/-0.854     -0.541  -1.418/+0.109
D       B and C                                         1,813/3,046     1.5%      -2.595/-2.159     stopped
E       A, channels under the macros at 40% density     16,526/44,959   3.2%      stopped
F       E, clock channel 142 um                         no route (GRT-0116)
G       C, up to three repair rounds at global route    3,731/8,206     2.1%      -0.854, -2.048,   -0.339
                                                                                  -0.656
H       D, up to three repair rounds                    1,813/3,046     1.5%      -2.159, -2.301,   -1.033  -0.196/+0.044
                                                                                  +0.016
I       A, placement density 45%                        9,145/21,215    1.3%      -1.231/+0.019     +0.068  +0.106/+0.138
J       I, clock channel 142 um, adjustments of C       25/26           0.3%      -1.078/+0.267     +0.365  +0.363/+0.120
J1      J, spare groups                                 125/135         0.4%      -1.137/+0.059     +0.440  +0.453/+0.123
J2      J1, antenna diode in each group                 203/290                   -1.677/-0.028     +0.191  +0.197/+0.132
K       J2, adjustments 0.3/0.2/0.1/0.1                 64/64           0.4%      -1.640/+0.361     +0.387  +0.391/+0.110
N       K without the diode                             48/49           0.2%      -1.190/+0.221     +0.473  +0.473/+0.129
L       K, table channels 90 um                         20/20           0.2%      -1.056/+0.628     +0.745  +0.746/+0.134
O       L without the diode                             18/18           0.2%      -0.966/+0.646     +0.759  +0.753/+0.129
R       L, lockup latch ahead of its clock gate,        15/15           0.2%      -0.882/+0.545     +0.781  +0.769/+0.116
        scan_en free in the flow's capture mode
        (release 1.2)
======  ==============================================  ==============  ========  ================  ======  ============

Keeping cells out of the channels (E, F) moved them into the merge band and the east band, which then
overflowed worse than the channel had, so the channels' own logic belongs where it is. Widening the clock
channel (B, D) and lowering the adjustments (C) cut the overflow but not the swings. Further repair rounds
at global route (G, H) did not converge: each round's new buffers and legalized cells were routed only at
its end, and H read +0.016 ns at global route and -1.033 ns routed. Spreading the cells (I) brought the
global route within 0.05 ns of the detailed route, and with the channel and the adjustments (J) the
overflow fell to 26 tracks. The tables' channels at 90 um (L) took the last overflow off their ends. Run R
is L with two fixes of the clock and scan enable trees (runs/capture-mode.rst), which left the placement's
density and the channels as they were.

Release 1.2
-----------

The flow of release 1.2 is run R. Against the targets:

* Overflow: 15 gcell edges over the adjusted capacity by one track each, none beyond its physical tracks,
  0.2% of the die above 100%, and 9 edges after the repair (from 8,112 edges, 21,781 tracks and 7 beyond).
  The target of no edge over capacity is not met. In run L the 20 edges were vertical, at x 504 to 605 um
  and y 1,145 to 1,267 um, in the merge band by the west ends of two queue channels. Several of them have
  an adjusted capacity of only 2 or 3 tracks, and what takes the rest there (the supply straps' via stacks
  cross some of these gcells, not all) was not traced. No further run was made for them.
* Two placements that differ only by a small change: L and O differ by the 99 antenna diodes, and their
  global route setup is +0.628 and +0.646 ns (0.018 ns apart). K and N differ the same way and read
  +0.361 and +0.221 ns (0.14 ns apart).
* Global route against detailed route: +0.545 against +0.781 ns (0.236 ns) in R, +0.628 against
  +0.745 ns (0.117 ns) in L, +0.646 against +0.759 ns in O, +0.361 against +0.387 ns in K.

Per-stage setup and hold (ns) of the release layouts, from the flow's reports and the whole sign-off runs
(runs/signoff-1.1.rst, runs/signoff-1.2.rst):

==========================  ================  ================
Stage                       Release 1.1       Release 1.2
==========================  ================  ================
Placement (ideal clocks)    -0.721/-0.686     -0.720/-0.738
Clock tree                  +0.347/+0.100     +0.408/+0.101
Global route, before repair -2.735/-0.135     -0.882/+0.027
Global route, repaired      -0.551/+0.102     +0.545/+0.100
Detailed route              -0.398/+0.082     +0.781/+0.065
ECO                         +0.040/+0.111     +0.769/+0.116
Sign-off                    +0.147/+0.110     +0.816/+0.117
==========================  ================  ================

Not checked
-----------

The global route before its repair still reads about 1 to 1.7 ns below the clock tree stage, because the
placement's estimate does not see the detour round a stack. The repair at global route closes that gap
in every run from I on, but no run measured which nets it rebuilt. The stability figure rests on two pairs
of runs.
