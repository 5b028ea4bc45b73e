Power by group and by unit in the workload and the virus
========================================================

The power of the sustained workload and of the power virus was split by kind of cell and by unit, each
over its steady window, on the final layout built from commit 74ecccf. That layout was copied to
``build/power/breakdown/layout`` when its GDS was written, and sign-off's power check ran on the copy
once for each run::

    signoff run signoff/hinnoya.toml --only power -j 4 -D layout=build/power/breakdown/layout \
        -D workload=test=workload --out build/power/breakdown/signoff-workload
    signoff run signoff/hinnoya.toml --only power -j 4 -D layout=build/power/breakdown/layout \
        --out build/power/breakdown/signoff-virus

    PASS  power        5 of 5 items passed, 134 s
            note: activity is counted from 187763 to 245686 ns of the run's 685043
    figures: power_mw=77.618
    PASS  power        5 of 5 items passed, 169 s
            note: activity is counted from 582283 to 607806 ns of the run's 973043
    figures: power_mw=91.555

On the layout of commit a68a579 the same runs gave 78.14 and 92.13 mW (*Virus and workload power over
their steady windows*). ``make power-breakdown BREAKDOWN_LAYOUT=build/power/breakdown/layout`` then
ran ``scripts/power_breakdown.tcl`` in the router's timer on each run, in about 5 s. It reads the final
database, the kit's typical Liberty, the typical SPEF that sign-off extracted and the activity file that
sign-off's run wrote, which annotates 157,436 of 157,535 pins. The 99 others are pins of bond pads and
output ports, which draw no power.

Method
------

Registers, memories, clock gates, clock multiplexers, tie cells and pads keep their RTL instance
names, so their unit follows from the name. The 23,836 cells of flattened logic and the 11,564 buffers
added by the layout have no hierarchy in their names. Each is given the unit that most of its loads
belong to, or where its loads have none, the unit of its drivers. Cells with an output in a clock
network form the clock tree group. By unit, the clock multiplexers of ``clock_reset`` stay in clock and
reset, and all other such cells form the clock tree. Unit shares of combinational logic are therefore
approximate, while the registers, memories and clock tree are assigned exactly.

The clock pin of a register is separated from its other pins in the timer itself. After the whole
design is computed, the activity of every other pin of every register is cleared with its duty kept,
so the internal power that remains is that of the clock pin under the same state weights. The same is
done for the memories, whose remaining internal power is their clock and access power.

Comparison with sign-off
------------------------

Both timers agree on every group but the register clock pins within 0.03 mW, and sign-off's instance
powers add up to its power_mw exactly. The register clock pins account for the whole difference:

=========  ===============  =================  ===========  ==========================
Run        Sign-off (mW)    Breakdown (mW)     Difference   In register clock pins
=========  ===============  =================  ===========  ==========================
workload   77.618           63.086             -18.7%       14.526 of 14.533 mW
virus      91.555           76.949             -16.0%       14.587 of 14.606 mW
=========  ===============  =================  ===========  ==========================

The clock pin of the scan flop (``sg13g2_sdfrbpq_1``) has seven tables, each with a condition on D,
Q, SCD, SCE and RESET_B, and an eighth table with no condition. The router's timer uses the eighth
table only in the states that no condition names. Sign-off's timer adds it on every clock edge. For
``u_core.g_queue[0].u_core_queue.count[0]``, with every pin but the clock cleared, the conditioned
tables give 2.30 µW at their state weights and the unconditioned one 2.97 µW, and the conditions
cover 78.7% of the time. The router's timer reports 2.94 µW (2.30 + 0.213 x 2.97), and sign-off's
timer 5.28 µW (2.30 + 2.97). In every state the tables give about 0.021 pJ for a rise and a fall of
the clock together, so the router's figure is the one that the library's energies support. The limits and the 15% target are set against sign-off's
figure, so the savings below are given in sign-off's terms, with the router's in parentheses. The
sign-off column of each table sums sign-off's own instance powers, with the difference of each
register placed on its clock pin.

Workload
--------

=================================  ========  =========  =======  ======  =====  ========
Group                              Internal  Switching  Leakage  Total   Share  Sign-off
                                   (mW)      (mW)       (mW)     (mW)           (mW)
=================================  ========  =========  =======  ======  =====  ========
clock tree buffers and inverters   8.252     8.642      0.001    16.896  26.8%  16.894
register clock pins                16.583    0          0        16.583  26.3%  31.109
register data and outputs          0.677     0.325      0.004    1.007   1.6%   1.007
combinational logic                0.794     2.744      0.082    3.621   5.7%   3.631
SRAM macros                        15.372    0.010      0.002    15.384  24.4%  15.383
pads                               1.156     8.307      0        9.463   15.0%  9.463
clock gates                        0.132     0          0        0.132   0.2%   0.132
total                              42.967    20.028     0.090    63.086  100%   77.618
=================================  ========  =========  =======  ======  =====  ========

=======================  ========  =========  =======  ======  =====  ========  =========
Unit                     Internal  Switching  Leakage  Total   Share  Sign-off  Registers
                         (mW)      (mW)       (mW)     (mW)           (mW)
=======================  ========  =========  =======  ======  =====  ========  =========
receiver and FIFO        1.396     0.277      0.001    1.674   2.7%   2.554     528
queues                   6.733     0.335      0.002    7.070   11.2%  8.508     625
demux                    1.368     0.268      0.001    1.637   2.6%   2.686     424
merge and head windows   5.472     0.776      0.003    6.251   9.9%   10.566    1751
tracker                  11.915    1.157      0.002    13.073  20.7%  14.868    686
histogram                2.075     0.056      0.001    2.132   3.4%   3.238     393
trigger unit             1.348     0.141      0.001    1.490   2.4%   2.386     326
register block and ring  3.057     0.018      0.002    3.077   4.9%   5.957     1751
MBIST                    0.148     0          0        0.148   0.2%   0.296     50
clock and reset          0.048     0.057      0        0.106   0.2%   0.134     12
pads                     1.156     8.307      0        9.463   15.0%  9.463     0
clock tree               8.250     8.636      0.001    16.887  26.8%  16.886    0
other                    0         0          0.078    0.078   0.1%   0.078     0
total                    42.967    20.028     0.090    63.086  100%   77.618    6546
=======================  ========  =========  =======  ======  =====  ========  =========

Queues, tracker, histogram and trigger unit include their SRAMs. "Other" is the leakage of the decap
cells.

Virus
-----

=================================  ========  =========  =======  ======  =====  ========
Group                              Internal  Switching  Leakage  Total   Share  Sign-off
                                   (mW)      (mW)       (mW)     (mW)           (mW)
=================================  ========  =========  =======  ======  =====  ========
clock tree buffers and inverters   8.253     8.642      0.001    16.896  22.0%  16.894
register clock pins                16.587    0          0        16.587  21.6%  31.174
register data and outputs          0.923     0.451      0.005    1.379   1.8%   1.379
combinational logic                1.131     3.928      0.082    5.141   6.7%   5.163
SRAM macros                        24.691    0.014      0.002    24.707  32.1%  24.705
pads                               1.472     10.635     0        12.106  15.7%  12.106
clock gates                        0.132     0          0        0.132   0.2%   0.132
total                              53.188    23.670     0.090    76.949  100%   91.555
=================================  ========  =========  =======  ======  =====  ========

=======================  ========  =========  =======  ======  =====  ========
Unit                     Internal  Switching  Leakage  Total   Share  Sign-off
                         (mW)      (mW)       (mW)     (mW)           (mW)
=======================  ========  =========  =======  ======  =====  ========
receiver and FIFO        1.396     0.279      0.001    1.675   2.2%   2.560
queues                   7.464     0.388      0.002    7.855   10.2%  9.252
demux                    1.369     0.267      0.001    1.637   2.1%   2.692
merge and head windows   5.574     0.968      0.003    6.545   8.5%   10.923
tracker                  15.813    1.633      0.002    17.447  22.7%  19.266
histogram                5.364     0.282      0.001    5.647   7.3%   6.766
trigger unit             3.224     0.502      0.001    3.727   4.8%   4.624
register block and ring  3.065     0.022      0.002    3.089   4.0%   5.968
MBIST                    0.148     0.001      0        0.149   0.2%   0.298
clock and reset          0.049     0.058      0        0.106   0.1%   0.135
pads                     1.472     10.635     0        12.106  15.7%  12.106
clock tree               8.250     8.636      0.001    16.888  21.9%  16.886
other                    0         0          0.078    0.078   0.1%   0.078
total                    53.188    23.670     0.090    76.949  100%   91.555
=======================  ========  =========  =======  ======  =====  ========

The virus differs from the workload in the SRAMs (+9.3 mW, in the tracker, the histogram and the
trigger unit), the pads (+2.6 mW, 2.4 mW of it in trig_out) and logic, while the clock tree and the register
clock pins draw the same in both. More than half of either run is clock: tree, register clock pins and
gates together draw 48.1 mW of the workload's 77.6 mW in sign-off's terms (33.6 of 63.1 mW in the
router's).

Registers
---------

Of the 6,546 registers, 4,510 were synthesized with a load enable and hold their value in the cycles
that it is low. The toggle rate is the mean number of output changes of a register in a cycle of its
own clock.

=======================  =========  ===========  ===============  ===================
Unit                     Registers  With enable  Toggle rate      Clock pins (mW),
                                                 workload, virus  workload
=======================  =========  ===========  ===============  ===================
receiver and FIFO        528        475          0.141, 0.142     2.036 (1.156)
queues                   625        208          0.040, 0.052     3.279 (1.841)
demux                    424        385          0.067, 0.069     2.294 (1.247)
merge and head windows   1751       1388         0.046, 0.062     9.461 (5.150)
tracker                  686        493          0.121, 0.167     3.806 (2.013)
histogram                393        212          0.013, 0.067     2.258 (1.151)
trigger unit             326        170          0.008, 0.044     1.854 (0.958)
register block and ring  1751       1136         0.032, 0.037     5.771 (2.892)
MBIST                    50         43           0, 0             0.295 (0.146)
clock and reset          12         0            0.250, 0.250     0.057 (0.029)
=======================  =========  ===========  ===============  ===================

The 576 monitor registers of the register block already sit behind their own 64 clock gates and draw
almost nothing at their clock pins. ``registers.tsv`` of each run lists every register by name, with
the bits of a bus and the copies of a generate loop taken together.

Savings on the workload
-----------------------

The target is 66.4 mW, 15% under 78.1 mW, so 11.2 mW must go from this layout's 77.6 mW.

**Clock gating.** A gated register saves its clock-pin power in the cycles that its gate is closed,
and its share of the leaf clock cells, provided that the gate drives the leaf buffers. The 1,179 leaf
cells draw 10.92 mW and drive 6,610 clock pins, of which 6,034 are not behind a gate, so 1.81 µW a
pin. Each gate costs
about 2.06 µW, the mean of the 64 gates now in place. The fraction of cycles in which a bus loads a new
value is at least the toggle rate of its busiest bit, and in a data word at most about twice that,
since a random bit changes on half the loads. For the counters the busiest bit is the lowest, which
toggles exactly once a load. The ranges below span those bounds:

==============================================  ====  =====  ==========  ============  ===============
Register group                                  Bits  Gates  Loads a     Clock pins    Saving (mW)
                                                             cycle       (mW)
==============================================  ====  =====  ==========  ============  ===============
``u_merge.gen_core[*].u_window.slot[*]``        1152  24     0.021       6.19 (3.39)   7.9-8.1 (5.2)
``u_reg_block.g_counter[*].count_q``            640   20     see below   3.71 (1.87)   4.4 (2.7)
``g_queue[*].u_core_queue.u_sram.rdata``        384   8      0.025       2.07 (1.13)   2.6-2.7 (1.7)
``u_event_cdc.storage[*]``                      392   8      0.035       1.49 (0.85)   2.0-2.1 (1.4)
``u_event_demux.last_seen``                     256   8      0.027       1.38 (0.75)   1.7-1.8 (1.2)
``u_merge.last_seen_q[*]``                      256   8      0.025       1.38 (0.75)   1.7-1.8 (1.1)
the six groups                                  2880  76                 16.2 (8.7)    20.4-20.8 (13.4)
59 other enabled groups of 8 bits or more       1842  87     below 0.25                11.1-11.9 (7.2)
==============================================  ====  =====  ==========  ============  ===============

Of the 20 counters, four count in the window: messages and retired events in 0.365 of the cycles,
the busy counter in every cycle and violations in 0.008. The other 16 never load. The SRAM read
registers and ``last_seen_q`` were synthesized without an enable, because they load on every cycle.
The read registers need one from the read issued a cycle before, which would also let them hold the
last word read. The merge windows and the counters alone would take the workload to 65.3 mW in
sign-off's terms, and all six groups to about 57.2 mW.

**SRAM inputs held when idle.** Each memory's enable is already low in every cycle without an
access (the queues' enables are high in 8 to 10% of the cycles, the tracker's in 72.9%). The
internal power of all SRAM pins other than the clocks, outputs included, is 0.58 mW, of which 0.39 mW
is in the queues. The nets that feed only SRAM pins draw 0.11 mW. The queues share their write data,
which changes 2.8 bits a cycle at every queue, although each queue writes in 4 to 5% of the cycles.
Holding address and data when idle can therefore save at most 0.69 mW (0.9%). The SRAMs' 14.8 mW of access power is spent by the accesses
themselves, while an idle cycle costs about 0.3 pJ.

**Tracker tables.** Every event reads and writes both tracker tables, 9.35 mW or 12% of the
workload. An access costs 45.9 pJ on average, so each 1% of cycles in which one table is left idle
saves 0.063 mW. The activity does not show how many accesses could be skipped, such as the read of a
word that the event then overwrites, so no figure is given.

**Pads.** The trig_clk pad draws 8.47 mW in both runs, 10.9% of the workload, because the forwarded
clock toggles its 10 pF board load at 68.5 MHz from the 3.3 V supply. *Hinnoya-RTA interface*,
section Trigger port, has trig_clk run from the release of rst_n, so stopping it while no trigger can
change would need a change of that interface. The scan_out[0] pad draws 0.745 mW (1.03 mW in the
virus), because the last register of chain 0 toggles in functional mode and drives it. The other three
chains end in quiet registers. Holding scan_out low while scan_en is low, with one gate at each chain's
end, would save this.

=================================================  ===============  ===================
Change                                             Saving (mW)      Workload after (mW)
=================================================  ===============  ===================
gating the merge windows and the counters          12.3 (7.9)       65.3
gating all six groups                              20.4 (13.4)      57.2
gating the six and the other enabled groups        31.5 (20.5)      46.1
SRAM inputs held when idle                         at most 0.69     
scan_out held low outside scan                     0.75             
stopping trig_clk between triggers                 up to 8.47       needs an interface change
=================================================  ===============  ===================

The clock tree above the leaf cells draws 5.98 mW, which gating does not reduce.

Not checked
-----------

The savings are estimates from one layout and one seed of each run. No gated netlist was built, so the
timing of the gate enables (the merge's select-and-pop loop closes in two cycles), the tree that the
router would build under the new gates, and sign-off's figure for it are not known. The load fractions
are bounds from the toggle rates, because the activity holds no enables. Glitch power is left out by
both timers. Memory power rests on the SRAMs' typical Liberty only, so every figure is an estimate.
Sign-off reads copies of the memory views with one DOUT arc changed to combinational, while the
breakdown reads the kit's, and the memories agree within 0.002 mW.

The same breakdown on the layout of release 1.0.1 (commit b2ac399, ``make power-breakdown
BREAKDOWN_OUT=build/power/breakdown101``) gave the same totals to 0.001 mW: 63.086 mW against sign-off's
77.618 mW for the workload, with every group unchanged, since the two layouts differ only in the port
nets' extraction.
