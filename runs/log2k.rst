Derivative hinnoya_log2k, first full pass
=========================================

The derivative hinnoya_log2k is the 137 MHz chip with a 2,048-word violation log in one
RM_IHPSG13_1P_2048x64_c2_bm_bist, on new masks. Its RTL is rtl/ with the drop alert's patch and the derivative's
own (derivative/log2k/rtl.patch), applied to a copy and synthesized in full. Its layout is built by the flow of the
137 MHz chip with the derivative's settings (derivative/log2k/settings.tcl), and signoff/hinnoya_log2k.toml judges
it against the locked limits. Every run below was made on 2026-12-25 in the working tree, at 8 threads for the
layout stages. The RTL, bench and directed cases have their own records: runs/log2k-rtl.rst, runs/log2k-bench.rst
and runs/log2k-cases.rst.

Outline
-------

Measured on the final layout of commit 206bdff (``make log2k-gds``) with the kit's LEF sizes. Standard cells are
counted with the clock tree, repair and hold buffers and without filler and decap.

==================================  ==============================================================
Item                                Figure
==================================  ==============================================================
Macro area                          1,481,644 um2 (the log 784.48 x 626.70 um and 13 others)
Standard cell area, routed          830,716 um2 (44,241 cells); placed 777,432 um2 with the spares
Rule                                (1.4816 + 0.8307) / 0.53 + 0.09 = 4.453 mm2, side 2,110.2 um
Core side                           2,116.8 um (70 x 30.24 um), 4,480,842 um2
Die side                            2,856.8 um, 8,161,306 um2
Utilization                         52.7% of the core less the reserved corner routed, 51.4% placed
==================================  ==============================================================

The sign-off tools' die_area_um2 is given with the verdict below. The rule's core is 27,900 um2 short of the rounded
one, so the outline holds until the cells grow by about 14,800 um2.

Shared files
------------

The flow, the constraints and the checks read the derivative's values where its settings file or the make include
names them, and keep the 137 MHz values otherwise. No flow script or constraint is copied: ``duplicates --change
--base 00b0731`` lists 38 pairs, all between testbenches, their port lists and memory models, none in flow/,
constraints/ or the settings.

==================================  ========================================================================
File                                Change
==================================  ========================================================================
constraints/functional.sdc          the log's multicycle of 2 (hold 1) through its A_DOUT pins, only where
                                    the settings set log_read_multicycle
flow/settings.tcl                   the table stack's order and first channel, an edge's share of its pad
                                    row, the macros' clock join, the clock gates' spread bound, the spare
                                    grid and regions without spares; each as before by default
flow/floorplan.tcl                  reads the table order, the first channel and the pad row share
flow/cts.tcl                        the clock join without a lead; the scan_en tree's check follows delay
                                    cells
flow/eco.tcl                        delays clock gates that lead the latest register by more than the bound
flow/spares.tcl                     the grid and the regions from the settings
Makefile, tools/synth.tcl,          the memories' sizes as a list that the derivative extends; the
tools/sim_run.sh, scripts/          pictures, the GDS merge and the simulator take it; the power
                                    comparison takes the bench's file list; the derivative's make include
==================================  ========================================================================

A clean clone of commit f973020, whose shared files equal those of every later commit of this record, rebuilt the
137 MHz chip and the grade (``make -j 2 gds grade-gds``, ``make eco-gds``, ``make eco-masks``, 06:28 to 06:56).
``make eco-masks`` passed with the four digests of releases 1.2 and 1.3 (frozen DEF f83f250e1fbe75fc, GDS
b7f765162cdd79f5, revision DEF 858d676c39972f0f, GDS 574ace48ef9f18e3), and the grade's final DEF is 068c5a3f811a9df3
and its GDS d313083e3548989f (gds_digest.py), as at release 1.4. A clean clone of commit aebddbb had shown the same.
rtl/, eco/drop_alert and grade/156 are unchanged.

Layouts
-------

Overflow is the count of gcell edges over the global router's adjusted capacity after the first global route and
after the stage's repair. Setup and hold are the flow's figures after the eco. Skew is ``make clock-report`` over
every sink of clk at the slow corner. T runs used a trial netlist (the drop alert's RTL with the 256x64 log swapped
for the 2048x64, no multicycle), L runs the derivative's RTL.

====  ======================================================  =========  ===============  =====  ==================
Run   Change from the run above it                            Overflow   Setup/hold (ns)  Skew   Spares
====  ======================================================  =========  ===============  =====  ==================
T1    the 137 MHz settings on the 2,116.8 um core, table      143 after  stopped at
      stack from a 178 um channel (top 23 um under the        repair     global route
      corner)
T2    stack 67 um lower, rail via stacks four cuts wide       9 / 7      +0.544/+0.044
                                                                         routed
T3    T2, TopMetal1 straps shifted 110 um                     0 / 0      +0.437/+0.066
                                                                         routed
L1    derivative RTL 9f36c1b, T3's settings                   1 / 0      +0.509/+0.134    0.539
L2    RTL 7006920, A_BIST_CLK joined to A_CLK                 2 / 2      +0.381/+0.128    0.684
L3    L2, clock gates 0.58 ns ahead delayed by the eco        2 / 2      +0.383/+0.128    0.550
L4    RTL 3bb47d8 (the log's BIST check with its enable)      0 / 0      +0.798/+0.104    0.552  112, 2.27%, 159.7 um
L5    L4, spare grid 211.68 x 192.44 um, none over the log    21 / 22    +0.503/+0.108    0.556  96, 1.99%, 141.6 um
L6    L5, table channels 100 um, log channel 61 um            0 / 0      +0.641/+0.131    0.552  96, 1.96%, 240.0 um
L7    L6, no spares inside table_b, none beside the log       0 / 0      +0.652/+0.132           95, 1.96%, 153.9 um
L8    L7, the spares beside the log's lower half kept         12 / 15    +0.581/+0.115    0.509  96, 1.97%, 140.9 um
====  ======================================================  =========  ===============  =====  ==================

L8 is the layout of commit 206bdff and the one judged below. Every L run's detailed route and eco route ended with
no router marker, and every clock report gave A_BIST_CLK within 0.000 ns of A_CLK from L2 on.

Causes and fixes
----------------

T1 overflowed in three places. Under the reserved corner the table stack's top stood 23 um below it, and the wires
from the north band to the east band squeezed between them. The merge band overflowed under its TopMetal1 straps,
whose full-width via stacks block the vertical tracks, as on the grade. The last edges sat under the strap 53 um
inside the tables' east end, which spans the same x as on the 137 MHz chip. The stack was lowered, the via stacks cut
to four columns and the straps shifted by 110 um (T2, T3), the grade's fixes for the same causes.

L2's tree split the log's A_BIST_CLK from its A_CLK by 0.038 ns and spread clk over 0.684 ns, from clock gates near
the root at 2.303 ns to registers at 2.987 ns. The clock stage now joins the two pins at every macro, and the eco
buffers each clock gate that leads the latest register by more than 0.58 ns of late arrival (L3: 62 gates, 0.550 ns;
L8 needed none).

L4 brought the log's self-test fix. Its spares, on the 137 MHz grid, were 112 groups and 2.27% of the logic, with a
trace receiver register 159.7 um from a group. A grid of ten columns and eleven rows with no group over the log
(L5) gave 96 groups and 141.6 um. L5's global route then overflowed at the east mouth of the channel under the
jitter table, which the grade had cured with 100 um channels (L6). The stack's top was kept about a channel under
the corner by a 61 um log channel. Lowering the stack moved the excluded region of spares over the tracker's
channel (L6, 240 um), and L7's region beside the log removed the group of the log's rdata registers (153.9 um on
the final layout, 140.5 um placed). L8 keeps that group.

L8's global route has 12 edges over at the jitter channel's east mouth again (15 after the repair), each by one or
two tracks, where L6 and L7, with the same channels, had none. The spares' grid changes the placement of the
histogram logic that feeds this channel. The overflow is left open for closure.

Placed and routed timing
------------------------

``make budgets`` with the derivative's settings on L8's placed layout (placement estimate with the platform's wire
values, ideal clocks) and final layout (slow extraction, propagated clocks), func mode, slow corner:

======================================  ========  ========  ==============================================
Row                                     Placed    Routed    Worst endpoint, routed
======================================  ========  ========  ==============================================
Log read, multicycle of 2               +3.905    +3.913    u_log.rdata
Log inputs                              +2.049    +1.750    u_log.u_macro A_MEN
Other SRAM reads                        +0.829    +0.582    queue 3's rdata
Other SRAM inputs                       +1.782    +0.794    the bounds table
Register read                           +0.303    +0.889    cmd_addr_q to rdata_q
Tracker to trigger                      +1.279    +1.022
Merge slot to winner                    -0.226    +0.614    winner_entry_q
scan_out                                -0.734    +1.020
trig_out                                -0.717    +4.946
Crossings and rst_n                     +3.185    +3.906
======================================  ========  ========  ==============================================

The placed port rows leave out the tree (trig_clk's latency through its divider and pad, scan_out's bound from the
clock's source). The flow's placement report gives +0.29 ns for clk, within 5% of the period, and -0.72 ns on
trig_out, as the 137 MHz chip's does. The flow's figures after the eco are +0.581 ns of setup and +0.115 ns of hold.
Hold buffers take 2.15% of the cell area (``make hold-buffers``, 1,624 cells).

Sign-off
--------

``signoff run signoff/hinnoya_log2k.toml -j 4`` on L8 (layout of commit 206bdff, run from commit 0dd3510), 07:18 to
08:33 on 2026-12-25, with the other runs of this record beside it: SIGNOFF FAIL, 28 checks passed, 2 failed,
4 not applicable.

============  ======  ========================================================================================
Check         Result  Excerpt
============  ======  ========================================================================================
lock, design  PASS    3 and 14 items
size          PASS    28,692 cells synthesized, 27,541 of the 64,000 planned
structure     PASS    7 items; two listed latches
placement     PASS    die_area_um2 8,161,306.24 (2,856.8 um square), core 4,480,842.24 um2, 44,241 cells,
                      830,716 um2 of cells, 1,481,644 um2 of macros, 51.6% of the whole core
antenna       PASS
rtl, equiv    PASS    6 and 6 items, scan_en at 0, scan_out not compared
lvs           PASS    27 items, the kit's macros and pads as black boxes
routing       PASS    5 items, 0 router violations, 4,316,278 um of wire
grid          PASS    11 items
crossings     PASS    15 items
bench         PASS    15 items: 1.999 cycles an event, 0 dropped, trigger latency 155.03 ns
parasitics,   PASS    3, 37 and 18 items
electrical,
corners
slack         PASS    84 items: setup +0.582 ns (func and mbist, slow), hold +0.114 ns (fast)
coverage      PASS    97.5% lines, 97.0% branches
constrained,  PASS    33, 32 and 44 items; clock latency 2.688 ns, clock_skew 0.317 ns
clocks, sdc
exceptions    FAIL    "2 of 27 exceptions match no path in any mode: set_multicycle_path at
                      constraints/functional.sdc:71, set_multicycle_path at constraints/functional.sdc:72"
power, ir     PASS    74.39 mW with the virus run, 0.60% (7.22 mV) of VDD
drc           PASS    3 items, 0 violations; 943 markers inside black boxes where a bond pad meets its pad cell,
                      not counted
macros        PASS    19 items
gatesim       PASS    20 items, on the synthesized and the final netlist
mutants       PASS    27 of 30 (90%), 16 of 20 in control logic (80%)
goals         PASS    bench_merge_cycles_per_event 1.999 (at most 2.01), bench_workload_dropped 0
record        ERROR   "runs/signoff.csv has no row for hinnoya_log2k: run once with --record, and commit it"
============  ======  ========================================================================================

The exceptions check found no path for the log's multicycle written as ``-from [get_clocks clk] -through
A_DOUT -to`` the rdata registers, although the slack check timed the read with it (the setup report's worst path
is elsewhere). Commit 994d088 writes it with ``-through`` the 64 A_DOUT pins alone, which reach only the rdata
registers, and ``signoff run ... --only exceptions`` then passed (3 of 3, 224 s, 08:20 to 08:24, 27 exceptions, 900
excepted endpoints). The record check asks for the run table's row, which the run below adds.

L8 was built again from commit 994d088 (``make log2k-gds``, 08:33 to 08:57): the synthesized netlist (sha256
c154160f539609fa), the final DEF (f0f947ef59a75456) and the GDS (13c4f0d2d382d621 with dates zeroed) equal those of
the whole run. ``signoff run signoff/hinnoya_log2k.toml --only
bench,size,placement,slack,sdc,constrained,exceptions,power,routing,record --record`` on it (08:41 to 08:59) passed
its nine checks, exceptions among them (3 of 3), and wrote the derivative's 19 figures to runs/signoff.csv.

Project checks
--------------

``make own-checks-log2k`` without the view checks, on L8's final layout, netlist and slow, typical and fast
extraction, 07:24 to 07:44 (``make log2k-views`` first, 07:23). All eleven passed:

==========================  ====================================================================================
Check                       Result
==========================  ====================================================================================
clock-report                clk 2.365 to 2.874 ns, skew 0.509 ns at the slow corner (0.232 ns fast) in func, mbist,
                            scan and capture; A_BIST_CLK 0.000 ns from A_CLK at all 14 macros; A_CLK leads its
                            A_DOUT registers by at least +0.079 ns (slow) and +0.027 ns (fast)
hold-buffers                1,624 cells, 17,859 um2, 2.15% of the cell area (limit 10%)
scan-shift, scan-capture    four chains of 1,649 to 1,650 flops shift at 40 ns; 8 capture patterns equal the
                            synthesized netlist's
xprop-reset                 every output known after rst_n, from an unknown state
power-compare               typical corner on the flow's extraction: workload 62.45 mW (steady window), virus
                            74.89 mW, +19.9%
spares                      96 groups, 1.97% of 814,669 um2 of logic, every register within 140.9 um
capture-paths               capture hold at least +0.119 ns (fast), +0.395 ns (slow)
log2k-floorplan-check       square core, 51.4% placed, reserved corner clear and blocked, 81 pads on their edges
                            with none in the north edge's east quarter, 14 macros upright, chains, Metal5 signals
log2k-mbist-netlist         fault-free 0x0000_0002 with the kit's log model and with the project's late-DOUT
                            model; log word 1337 bit 41 stuck gives 0x1000_0006, the log's bit alone; tracker B
                            stuck gives 0x0200_0006; done 323.12 us after the start; the log took 20,480 accesses
                            over 2,048 words in its own pass, with no access on consecutive edges
log2k-cases-netlist         the wrap, slot and resets cases on the final netlist
==========================  ====================================================================================

The netlist runs have no cell or wire delays. The floorplan check was seen to fail on the placed layout of the
planted settings derivative/log2k/tests/faults/north_pads_spread.tcl, with trace_data_27 to 31 in the north edge's
east quarter (commit 5f6b154).

``make log2k-ir-maps`` (sign-off's power and ir checks on L8 with each workload, 07:34 to 08:02) passed both:
the virus run takes 74.39 mW and drops 0.60% (7.22 mV) on VDD and 0.46% on VSS, the sustained workload 62.22 mW
(target 66.4 mW) and 0.51% on VDD, against 1.6% at the virus power. The maps are doc/log2k/ir_*.png. Power and IR
rest on the SRAMs' typical Liberty, so they are estimates, as for the 137 MHz chip. The virus run's supply pad
currents (ir_maps.json) are, in mA, VDD west0 22.38, east1 11.02, east0 10.91, north0 4.02, south0 3.29, south1
0.93, and VSS west0 22.18, east0 14.04, east1 11.29, north0 3.15, south0 1.98, south1 0.05.

``make log2k-views`` on the rebuilt L8 and ``make view-checks`` with the derivative's views and the parasitics of
``signoff run ... --only parasitics`` (08:59) passed: the abstract against the DEF, each corner's timing view
against both timers, and the four modes' constraints views. On the views written before commit 994d088 the
constraints view check had failed on the multicycle's old form, as it must.

Pictures
--------

doc/log2k/floorplan.png and doc/log2k/layout.png (``make log2k-picture``) and doc/log2k/layout_placed.png (``make
log2k-image``) are L8's.

Not run or open
---------------

* The global route of L8 has 12 gcell edges over the adjusted capacity at the east mouth of the channel under the
  jitter table, 15 after the repair, each by one or two tracks with free tracks left; the detailed routes end
  clean. L6 and L7, with the same channels, had none. Left for closure.
* The whole sign-off ran once on L8. Its exceptions failure is mended by commit 994d088 (checked with ``--only
  exceptions``), and L8 rebuilt from that commit gave the same final DEF (sha256 f0f947ef59a75456) and synthesized
  netlist (c154160f539609fa); its drc, lvs, gatesim, mutants and the rest were not run again.
* The derivative's locked limits hold no die goal yet; the outline above is its measured first pass.
* Netlist runs carry no cell or wire delays; power and IR are estimates on the SRAMs' typical Liberty.
* The first trace beat after rst_n (30.0 us) is derived in the specification, not measured at the pins.
* Not run: ``signoff run --release``, ``make log2k`` from a clean clone (the layout stages of this record ran in
  the working tree's build folder).
